Release 1.0
===========

Release 1.0 is commit 40da035. Its RTL, constraints, flow and sign-off
configuration are those of commit 10d9da4, and the two commits between
change only documents and the pending list, so the build below is the build
of both. The release is **not signed off**, because the whole sign-off fails
the rtl check (see below and ``closure_signoff.rst``).

Build
-----

``make signoff`` ran in a clean clone of commit 10d9da4, with build/ a link
to an empty folder, at THREADS = 8. It built the synthesis, layout, GDS with
fill and views, then ran the whole sign-off with
``--record``, the sign-off's power and ir checks with the BIST run's
activity, the drop maps, the views readback and the project's own checks.
The release run then ran in the same clone, updated to commit 40da035, with
``signoff run signoff/trch_mux.toml --release -j 8 --out
build/signoff/trch_mux_release``.

Verdicts
--------

Whole sign-off (95 minutes)::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 21 s
   PASS  structure    6 of 6 items passed, 61 s
   PASS  equiv        6 of 6 items passed, 185 s
   PASS  placement    3 of 3 items passed, 193 s
   PASS  antenna      1 of 1 items passed, 274 s
   PASS  crossings    9 of 9 items passed, 284 s
   PASS  grid         7 of 7 items passed, 397 s
   PASS  bench        16 of 16 items passed, 578 s
   PASS  parasitics   3 of 3 items passed, 1056 s
   PASS  electrical   19 of 19 items passed, 1057 s
   PASS  slack        39 of 39 items passed, 1059 s
   PASS  corners      12 of 12 items passed, 1062 s
   PASS  coverage     3 of 3 items passed, 1070 s
   PASS  power        4 of 4 items passed, 1138 s
   PASS  gatesim      24 of 24 items passed, 1355 s
   PASS  macros       19 of 19 items passed, 1657 s
   PASS  lvs          13 of 13 items passed, 1700 s
   PASS  routing      6 of 6 items passed, 1933 s
   PASS  ir           2 of 2 items passed, 1974 s
   PASS  exceptions   3 of 3 items passed, 2123 s
   PASS  constrained  19 of 19 items passed, 2124 s
   PASS  clocks       16 of 16 items passed, 2124 s
   PASS  sdc          21 of 21 items passed, 2124 s
   FAIL  rtl          5 of 6 items passed, 2694 s
           fail registers: 801 of 12183 registers' next states differ from the RTL: g_lane[0].u_lane.cd_active, g_lane[0].u_lane.cd_idx[0], g_lane[0].u_l ...
   PASS  mutants      2 of 2 items passed, 2780 s
   PASS  drc          3 of 3 items passed, 5462 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       2 of 2 items passed, 192 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL trch_mux (not signed off): 29 passed; failed: rtl; not applicable: frozen, rebuilt, levels, record

Release run (49 minutes)::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 24 s
   PASS  structure    6 of 6 items passed, 69 s
   PASS  placement    3 of 3 items passed, 204 s
   PASS  crossings    9 of 9 items passed, 236 s
   PASS  antenna      1 of 1 items passed, 271 s
   PASS  grid         7 of 7 items passed, 526 s
   PASS  bench        16 of 16 items passed, 778 s
   PASS  equiv        6 of 6 items passed, 790 s
   PASS  parasitics   3 of 3 items passed, 1032 s
   PASS  electrical   19 of 19 items passed, 1036 s
   PASS  slack        39 of 39 items passed, 1048 s
   PASS  corners      12 of 12 items passed, 1104 s
   PASS  coverage     3 of 3 items passed, 1171 s
   PASS  constrained  19 of 19 items passed, 1291 s
   PASS  exceptions   3 of 3 items passed, 1291 s
   PASS  clocks       16 of 16 items passed, 1292 s
   PASS  sdc          21 of 21 items passed, 1292 s
   PASS  power        4 of 4 items passed, 1312 s
   PASS  gatesim      24 of 24 items passed, 1750 s
   PASS  lvs          13 of 13 items passed, 1799 s
   PASS  routing      6 of 6 items passed, 1979 s
   PASS  macros       19 of 19 items passed, 1994 s
   PASS  ir           2 of 2 items passed, 2222 s
   PASS  mutants      2 of 2 items passed, 2351 s
   FAIL  rtl          5 of 6 items passed, 2388 s
           fail registers: 801 of 12183 registers' next states differ from the RTL: g_lane[0].u_lane.cd_active, g_lane[0].u_lane.cd_idx[0], g_lane[0].u_l ...
   PASS  drc          3 of 3 items passed, 2793 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       2 of 2 items passed, 144 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL trch_mux (not signed off): 30 passed; failed: rtl; not applicable: frozen, rebuilt, levels

The release run failed only on the same rtl check. Its record check found
every main figure within 2% of runs/signoff.csv, which the whole sign-off had
just written. At a release the kit's extra DRC rules are left out, and the
whole sign-off ran them and passed.

The rest of ``make signoff``: the power and ir checks with the BIST run's
activity (``--only power,ir``), the drop maps of both runs, the clock latency,
the views readback, and the project's own checks::

   PASS  power        4 of 4 items passed, 417 s
   PASS  ir           2 of 2 items passed, 1223 s
   SIGNOFF PARTIAL trch_mux (not signed off): 2 passed; not run: ...
   ir views: VDD worst 6.20 mV (0.516% of 1.2 V) at FILL_ECO_249_1709 (830.9, 952.6), ...
   ir views: VDD worst 5.82 mV (0.485% of 1.2 V) at FILL_ECO_249_1709 (830.9, 952.6), ...
   readback: FAIL func fast setup    2.9045 ns, flow    2.916 ns
   views readback: 8 passed, 1 failed
   SCAN PASS
   XPROP PASS: 20 control outputs known in 1200 clk cycles and 246 jtag_tck cycles after reset
   XPROP PASS: 20 control outputs known in 1200 clk cycles and 246 jtag_tck cycles after reset
   bist-fault-sim: PASS, fail bits 9 to 14 and no others on build/trch_mux/final.v
   layout checks: 5 passed, 0 failed

``make signoff`` took 128 minutes and failed (exit status 2), on the whole
sign-off's rtl check and on the views readback. The readback's miss is func
setup at the fast corner: the open timer reads the views 11.5 ps below the
flow's own report of the ECO stage, where the readback allows 2 ps. The other
seven slack figures, the abstract, the six models and the GDS read back as
they should. The cause of the difference has not been found. One
suspect was ruled out: the flow's session, with both corners loaded, applies
the constraints' set_disable_timing on the scan cells only to the slow
library (warning STA-3526 in its log), while the views' SDC names the cells
in any library. A copy of the views' SDC that names the slow library read
the same 2.9045 ns.

Main figures against the targets
--------------------------------

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - result
   * - setup, slow corner, both modes
     - at least 0
     - +0.583 ns
   * - hold, slow and fast corners, both modes
     - at least 0
     - +0.085 ns
   * - coded bits a cycle, sustained workload
     - at least 5.4
     - 5.50
   * - egress latency
     - at most 7 cycles
     - 7
   * - die area
     - at most 5,167,600 um2
     - 5,167,593 um2
   * - logic cells
     - at most 93,000
     - 78,385
   * - static drop at the workload's power
     - at most 1.6% a rail
     - 0.52% (6.2 mV, VDD) at 82.84 mW
   * - static drop with BIST running
     - at most 1.6% a rail
     - BIST-IR
   * - mutants caught, all and control
     - at least 85% and 70%
     - 90% (27 of 30) and 80% (16 of 20)
   * - line and branch coverage
     - at least 90%
     - 96.95% and 94.57%
   * - DRC, LVS, antennas, routing
     - no violation
     - passed, fill merged, TopMetal2 fill 52% of the die

Not run
-------

* A whole sign-off of an RTL whose record arrays the rtl check can pair.
* The strict antenna deck of the kit, and timing of the block inside the
  chip.
* TopMetal2 density over the whole chip, which depends on the chip's own
  TopMetal2.
* The throughput of traffic other than the specification's workload
  (design review S8 and S9), on the RTL.
