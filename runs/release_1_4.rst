Release 1.4
===========

Release 1.4 is release 1.2's RTL with ECO 1 (eco/lane_choice.patch, the lane
choice by load of release 1.3) and ECO 2 (eco/tap_update.patch, the TAP's
instruction update on the falling edge of jtag_tck, eco_2.rst), laid out
afresh with the main flow. Its sign-off configuration is
signoff/trch_mux_eco2.toml, and its power window is the peak workload's
(power_window.rst).

Build and command lines
-----------------------

In the development checkout at commit 3a6872f, with no change to a tracked
input of the flow, and build/ a link to a folder that held the layouts built
earlier from the same content (the stages are redone when the content of
their inputs changes, and none was)::

   make THREADS=8 signoff
   signoff run signoff/trch_mux_eco2.toml --release -j 8 --out build/signoff/trch_mux_eco2_release

``make signoff`` ran from 00:50 to 02:48 UTC. It found release 1.2's final DEF
(sha256 8af15041..., the same as release 1.2's own release build) and release
1.4's layout, GDS and picture up to date, wrote the views, and ran the whole
sign-off of trch_mux_eco2 with ``--record`` (00:53 to 02:19), the power and
ir checks with BIST running and over the sustained workload, the drop maps,
the clock latency, the views readback and the own checks. Release 1.4's final
DEF has sha256 0c08ea2c.... No clean clone ran ``make signoff`` for this
release. The release run started at 02:20, while ``make signoff`` went on
with its later steps, and read the same build.

Whole sign-off of trch_mux_eco2 with ``--record``::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 15 s
   PASS  structure    6 of 6 items passed, 72 s
   PASS  antenna      1 of 1 items passed, 238 s
   PASS  equiv        6 of 6 items passed, 242 s
   PASS  crossings    9 of 9 items passed, 245 s
   PASS  placement    3 of 3 items passed, 246 s
   PASS  bench        16 of 16 items passed, 252 s
   PASS  parasitics   3 of 3 items passed, 358 s
   PASS  electrical   19 of 19 items passed, 360 s
   PASS  slack        39 of 39 items passed, 364 s
   PASS  corners      12 of 12 items passed, 365 s
   PASS  grid         7 of 7 items passed, 404 s
   PASS  frozen       4 of 4 items passed, 407 s
   PASS  coverage     3 of 3 items passed, 637 s
   PASS  constrained  19 of 19 items passed, 709 s
   PASS  exceptions   3 of 3 items passed, 709 s
   PASS  clocks       16 of 16 items passed, 710 s
   PASS  sdc          21 of 21 items passed, 756 s
   PASS  power        4 of 4 items passed, 1208 s
   PASS  macros       19 of 19 items passed, 1839 s
   PASS  lvs          13 of 13 items passed, 1999 s
   PASS  gatesim      24 of 24 items passed, 2190 s
   PASS  routing      6 of 6 items passed, 2320 s
   PASS  ir           2 of 2 items passed, 2630 s
   PASS  rtl          7 of 7 items passed, 2689 s
   PASS  mutants      2 of 2 items passed, 2947 s
   PASS  drc          3 of 3 items passed, 4713 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       2 of 2 items passed, 265 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS trch_mux_eco2: 31 passed; not applicable: rebuilt, levels, record

Figures of the whole sign-off (report.json): power 68.43 mW over the first
build of peak.hex, drop 4.27 mV (0.356%), setup +0.141 ns (shift, slow; func
+0.590 ns), hold +0.089 ns (shift, fast; func +0.097 ns), clk skew 0.205 ns,
66,104 cells from synthesis (63,352 logic cells), 12,516 registers, coded
bits a cycle 5.50 over the sustained workload and 5.70 for whole TTIs back to
back, egress latency 3 cycles (the figure of the first run that printed it,
the tap run; the largest over the runs is 7, bench_max_egress_latency_cycles),
lines 97.20% and branches 95.04%, mutants 26 of 30 and 16 of 20 in control
logic, 29 of 40,361 rtl compare points on random cycles, frozen ports, pins,
pin order and outline unchanged.

Mutant 90 (tm_tintlv.sv line 692, lane 1's pm_men without reset) counts as a
survivor in this run and in the release run. In release 1.3's runs the
sign-off set one mutant aside, as a change of a memory's pins while idle; why
this one is no longer set aside was not looked into. The other seven
survivors are release 1.3's (mutants.rst).

Release run of trch_mux_eco2 (``--release``, 02:20 to 03:02), the record
check comparing the build's figures with runs/signoff.csv::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 17 s
   PASS  structure    6 of 6 items passed, 68 s
   PASS  placement    3 of 3 items passed, 165 s
   PASS  equiv        6 of 6 items passed, 238 s
   PASS  crossings    9 of 9 items passed, 282 s
   PASS  parasitics   3 of 3 items passed, 360 s
   PASS  electrical   19 of 19 items passed, 362 s
   PASS  slack        39 of 39 items passed, 366 s
   PASS  corners      12 of 12 items passed, 380 s
   PASS  frozen       4 of 4 items passed, 401 s
   PASS  grid         7 of 7 items passed, 489 s
   PASS  bench        16 of 16 items passed, 650 s
   PASS  antenna      1 of 1 items passed, 882 s
   PASS  exceptions   3 of 3 items passed, 885 s
   PASS  constrained  19 of 19 items passed, 885 s
   PASS  clocks       16 of 16 items passed, 887 s
   PASS  sdc          21 of 21 items passed, 889 s
   PASS  power        4 of 4 items passed, 1005 s
   PASS  coverage     3 of 3 items passed, 1458 s
   PASS  gatesim      24 of 24 items passed, 1506 s
   PASS  lvs          13 of 13 items passed, 1678 s
   PASS  macros       19 of 19 items passed, 1692 s
   PASS  ir           2 of 2 items passed, 1721 s
   PASS  routing      6 of 6 items passed, 2141 s
   PASS  mutants      2 of 2 items passed, 2176 s
   PASS  drc          3 of 3 items passed, 2219 s
   PASS  rtl          7 of 7 items passed, 2292 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       2 of 2 items passed, 291 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS trch_mux_eco2: 32 passed; not applicable: rebuilt, levels


The rest of ``make signoff``
----------------------------

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - power and ir over the sustained workload (workload.hex, 10,905 to
       91,171 ns)
     - PASS, 51.59 mW against at most 64; drop 3.96 mV (0.330%) VDD, 3.68 mV
       (0.307%) VSS
   * - power and ir with BIST running (26,651 to 394,451 ns)
     - PASS, 22.86 mW against at most 47.8; drop 1.44 mV (0.120%) VDD,
       1.85 mV (0.154%) VSS
   * - drop maps (peak, workload, BIST)
     - written; worst over the peak workload 4.19 mV (0.349%) VDD and 4.27 mV
       (0.356%) VSS
   * - clock latency
     - written; jtag_tck's seven falling-edge flip-flops 0.836 to 0.987 ns
       slow, 0.370 to 0.438 ns fast
   * - views readback
     - 9 passed; func slow setup 0.8679 ns against the flow's 0.8676 ns
   * - scan shift, nine chains
     - SCAN PASS
   * - four-state, netlist and patched RTL
     - XPROP PASS twice, 20 control outputs
   * - BIST with a faulty memory
     - fail bits 9 to 14 and no others, BENCH PASS
   * - layout checks
     - 5 passed: utilization 51.82% at the floorplan; spares 1.73%, farthest
       cell 141.3 um; decap 70.5%; clk skew 0.215 ns slow and 0.096 ns fast;
       memory clock lead 0.435 to 0.556 ns slow, 0.175 to 0.230 ns fast

make reported no error, and no step printed FAILED.

Outside make
------------

- CI (.ci/run in a clean clone of a4e4dc6, with build/ a link to an empty
  folder and an empty HOME) passed 10 of 10 steps in 19 minutes, the bench,
  coverage and mutants checks of trch_mux_eco2 among them, and again in a
  clean clone of 8d08248 in 17 minutes.
- The kit's antenna deck, with a diode counted only on its own net as 'signoff
  help closing' gives it, read release 1.4's GDS (build/trch_mux_eco2/final.gds)
  from 02:22 to 02:59: 31 rules, 0 markers.
- The power and ir checks alone on release 1.3's layout (build/trch_mux_eco1,
  rebuilt with ``make eco1`` at commit 702826b, whose flow is release 1.3's,
  with the same final DEF as release 1.3, sha256 074f8227...), over peak.hex's
  first build and its whole window, gave the figures of release 1.3 in
  power_window.rst.

