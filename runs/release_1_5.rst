Release 1.5
===========

Release 1.5 is release 1.2's RTL with ECO 1 (eco/lane_choice.patch, the lane
choice by load of release 1.3), ECO 2 (eco/tap_update.patch, the TAP's
instruction update on the falling edge of jtag_tck) and ECO 3
(eco/build_queue.patch, a queued frame build starts at its turn while cell
writes are checked, eco_3.rst), laid out afresh with the main flow. Its
sign-off configuration is signoff/trch_mux_eco3.toml, with release 1.4's
limits, frozen check and power window.

Build and command lines
-----------------------

In the development checkout, with the content of commit 8eeb7b6 (the
commit was made while the run went on; no tracked input of the flow changed
after it), and build/ a link to a folder that held release 1.2's layout from
earlier runs::

   make THREADS=8 eco3-gds
   make THREADS=8 signoff
   signoff run signoff/trch_mux_eco3.toml --release -j 8 --out build/signoff/trch_mux_eco3_release

``make eco3-gds`` built release 1.5's layout from 04:35 to 04:57 UTC:
synthesis to 04:39, the routed and ECO'd database at 04:42, the GDS with fill
at 04:57. It ran on a draft of eco/build_queue.patch with the same
rtl/tm_mux.sv; only the bench's part of the patch changed after, which no
layout stage reads. ``make signoff`` started at 04:57: it found release 1.2's
final DEF (sha256 8af15041..., the same as release 1.2's own release build)
and release 1.5's layout and GDS up to date, wrote the picture and the
views, and ran the whole sign-off of trch_mux_eco3 with ``--record`` (04:59
to 06:33), the power and ir checks with BIST running and over the sustained
workload, the drop maps, the clock latency, the views readback and the own
checks. Release 1.5's final DEF has sha256 36bf78c2.... No clean clone ran
``make signoff`` for this release. ``make signoff`` ended at about 07:31
with an error from the BIST fault run (below). The release run started at
06:35, while ``make signoff`` went on with its later steps, and read the same
build.

Whole sign-off of trch_mux_eco3 with ``--record``::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 16 s
   PASS  structure    6 of 6 items passed, 82 s
   PASS  equiv        6 of 6 items passed, 264 s
   PASS  frozen       4 of 4 items passed, 399 s
   PASS  placement    3 of 3 items passed, 399 s
   PASS  grid         7 of 7 items passed, 509 s
   PASS  antenna      1 of 1 items passed, 561 s
   PASS  bench        16 of 16 items passed, 574 s
   PASS  parasitics   3 of 3 items passed, 590 s
   PASS  electrical   19 of 19 items passed, 591 s
   PASS  slack        39 of 39 items passed, 594 s
   PASS  corners      12 of 12 items passed, 595 s
   PASS  crossings    9 of 9 items passed, 607 s
   PASS  exceptions   3 of 3 items passed, 965 s
   PASS  constrained  19 of 19 items passed, 965 s
   PASS  clocks       16 of 16 items passed, 966 s
   PASS  sdc          21 of 21 items passed, 970 s
   PASS  power        4 of 4 items passed, 1014 s
   PASS  coverage     3 of 3 items passed, 1092 s
   PASS  ir           2 of 2 items passed, 1670 s
   PASS  routing      6 of 6 items passed, 1832 s
   PASS  macros       19 of 19 items passed, 1843 s
   PASS  gatesim      24 of 24 items passed, 2077 s
   PASS  lvs          13 of 13 items passed, 2220 s
   PASS  rtl          7 of 7 items passed, 2677 s
   PASS  mutants      2 of 2 items passed, 2706 s
   PASS  drc          3 of 3 items passed, 5217 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       2 of 2 items passed, 483 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS trch_mux_eco3: 31 passed; not applicable: rebuilt, levels, record

Figures of the whole sign-off (report.json): power 68.32 mW over the first
build of peak.hex, drop 4.49 mV (0.374%), setup +0.379 ns (func, slow; shift
+1.995 ns), hold +0.094 ns (shift, fast; func +0.118 ns), clk skew 0.210 ns,
66,228 cells from synthesis (63,421 logic cells), 12,516 registers, coded
bits a cycle 5.50 over the sustained workload and 5.70 for whole TTIs back to
back, egress latency 3 cycles (the figure of the first run that printed it,
the tap run; the largest over the runs is 7, bench_max_egress_latency_cycles),
lines 97.28% and branches 95.12%, mutants 26 of 30 and 17 of 20 in control
logic (mutants.rst), 25 of 40,361 rtl compare points on random cycles, frozen
ports, pins, pin order and outline unchanged.

Shift-mode setup, +0.141 ns in release 1.4 on the 8 ns bound from rst_n to
the egress registers' resets, is +1.995 ns here; that bound's worst path
(u_egress.tfci_q reset pins) reads +2.10 ns in the flow's ECO report. Func
setup fell from +0.590 to +0.379 ns; its worst paths end on the enables of
ingress clock gates, as the flow's report shows.

Release run of trch_mux_eco3 (``--release``, 06:35 to 07:38), the record
check comparing the build's figures with runs/signoff.csv::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 19 s
   PASS  structure    6 of 6 items passed, 84 s
   PASS  equiv        6 of 6 items passed, 262 s
   PASS  frozen       4 of 4 items passed, 448 s
   PASS  placement    3 of 3 items passed, 633 s
   PASS  crossings    9 of 9 items passed, 703 s
   PASS  antenna      1 of 1 items passed, 746 s
   PASS  bench        16 of 16 items passed, 958 s
   PASS  grid         7 of 7 items passed, 1159 s
   PASS  parasitics   3 of 3 items passed, 1296 s
   PASS  electrical   19 of 19 items passed, 1297 s
   PASS  slack        39 of 39 items passed, 1300 s
   PASS  corners      12 of 12 items passed, 1301 s
   PASS  coverage     3 of 3 items passed, 1376 s
   PASS  constrained  19 of 19 items passed, 1707 s
   PASS  exceptions   3 of 3 items passed, 1707 s
   PASS  clocks       16 of 16 items passed, 1707 s
   PASS  sdc          21 of 21 items passed, 1707 s
   PASS  power        4 of 4 items passed, 1822 s
   PASS  lvs          13 of 13 items passed, 2036 s
   PASS  macros       19 of 19 items passed, 2279 s
   PASS  gatesim      24 of 24 items passed, 2448 s
   PASS  ir           2 of 2 items passed, 2468 s
   PASS  drc          3 of 3 items passed, 2719 s
   PASS  routing      6 of 6 items passed, 2780 s
   PASS  mutants      2 of 2 items passed, 2920 s
   PASS  rtl          7 of 7 items passed, 3104 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       2 of 2 items passed, 460 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS trch_mux_eco3: 32 passed; not applicable: rebuilt, levels

The rest of ``make signoff``
----------------------------

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - power and ir over the sustained workload (workload.hex, 10,905 to
       91,171 ns)
     - PASS, 51.71 mW against at most 64; drop 4.16 mV (0.347%) VDD, 3.73 mV
       (0.311%) VSS
   * - power and ir with BIST running (26,651 to 394,451 ns)
     - PASS, 23.21 mW against at most 47.8; drop 1.48 mV (0.123%) VDD,
       1.42 mV (0.119%) VSS
   * - drop maps (peak, workload, BIST)
     - written; worst over the peak workload 4.49 mV (0.374%) VDD, at a pin
       of lane 0's permutation memory, and 4.15 mV (0.346%) VSS
   * - clock latency
     - written; clk's flip-flops 2.241 to 2.770 ns slow, 0.973 to 1.192 ns
       fast; jtag_tck's seven falling-edge flip-flops 0.883 to 1.016 ns
       slow, 0.389 to 0.451 ns fast
   * - views readback
     - 9 passed; func slow setup 0.4371 ns against the flow's 0.4363 ns
   * - scan shift, nine chains
     - SCAN PASS
   * - four-state, netlist and patched RTL
     - XPROP PASS twice, 20 control outputs
   * - BIST with a faulty memory
     - FAILED: the run used the tree's bench (release 1.2's, named by
       tests/bist_fault/netlist.f), whose bring-up requests the build one
       edge after the cell write, which ECO 3 no longer applies to that
       build. BIST_RESULT showed fail bits 7e00, and the bench ended BENCH
       FAIL with that one check. Mended in commit cbe1770 (the copy's list
       names the copy's bench); ``make eco3-bist-fault-sim`` at cbe1770 on
       the same netlist: fail bits 9 to 14 and no others, BENCH PASS
   * - layout checks
     - 5 passed: utilization 51.85% at the floorplan; spares 1.73%, farthest
       cell 141.8 um; decap 70.5%; clk skew 0.224 ns slow and 0.090 ns fast;
       memory clock lead 0.405 to 0.551 ns slow, 0.170 to 0.245 ns fast

make ended with an error from that one step; no other step printed FAILED.
``make signoff`` was not run again after the mend, which changes only the
list of sources of that simulation, not the design, its layout or any
input of the sign-off.

Outside make
------------

- CI (.ci/run in a clean clone of 4f57a66, with build/ an empty folder of
  the clone and an empty HOME) passed 10 of 10 steps in about 22 minutes of
  steps, among them the bench, coverage and mutants checks of trch_mux_eco3
  (26 of 30 and 17 of 20). The clone had no lock folder beside it, so its
  lock check read N/A there; the development checkout's runs passed it.
  Again in a clean clone of 2cf30be (the records), beside the lock folder,
  with CI=true: 10 of 10 in 1,156 s, the lock check passing.
- The kit's antenna deck, with a diode counted only on its own net as 'signoff
  help closing' gives it, read release 1.5's GDS (build/trch_mux_eco3/final.gds)
  from 06:13 to 07:08: 31 rules, 0 markers.
- The bench, coverage and mutants checks alone on the patched copy
  (``signoff run signoff/trch_mux_eco3.toml --only
  lock,design,bench,coverage,mutants``, run beside ``make signoff``): all
  passed, with the same figures as the whole sign-off. Its first attempt,
  with the build turn checks as a thirteenth bench run, failed the design
  check (at most 12 runs), so the checks moved into both reset runs.
