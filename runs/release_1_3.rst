Release 1.3
===========

Release 1.3 is commit 89349b9, and it is **signed off**: release 1.2 with metal-only ECO 1, the lane
choice by load (eco_1.rst). ``make signoff`` from a clean checkout of that
commit rebuilt release 1.2's layout and signed it off again, built the ECO on
it and signed that off, with every one of the project's own checks passing on
both layouts. The release run of trch_mux_eco1 on the same build then ended
in SIGNOFF PASS under the release bars. The commits after 89349b9 change only documents
and records (runs/signoff.csv among them, written by this build's two
``--record`` runs).

Build and command lines
-----------------------

A clean clone of commit 89349b9, with build/ a link to an empty folder::

   make THREADS=8 signoff
   signoff run signoff/trch_mux_eco1.toml --release -j 8 --out build/signoff/trch_mux_eco1_release

``make signoff`` ran from 09:03 to 13:00 UTC (3 hours 57 minutes) and make
reported no error. It first built release 1.2's layout (``signoff-trch_mux``)
with the same final DEF as release 1.2's own release build (sha256
8af15041...), ran its whole sign-off with ``--record``, the power and ir
checks with the BIST run's activity and the own checks. Then
(``signoff-eco1``) it built the patched copy, its synthesis, the ECO on
release 1.2's database and its GDS (final DEF sha256 074f8227..., the same as
a development build of the same commit in another folder), the views, ran
the whole sign-off of trch_mux_eco1 with ``--record``, its BIST run, the
drop maps, the masks compare, the clock latency, the views readback and the
own checks on the ECO's layout. The release run started at 13:04, once
``make signoff`` had ended, read the same build and ended at 13:45 (41
minutes).

Verdicts
--------

Whole sign-off of trch_mux, release 1.2's layout, with ``--record``::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 17 s
   PASS  structure    6 of 6 items passed, 63 s
   PASS  equiv        6 of 6 items passed, 206 s
   PASS  antenna      1 of 1 items passed, 245 s
   PASS  placement    3 of 3 items passed, 260 s
   PASS  crossings    9 of 9 items passed, 314 s
   PASS  parasitics   3 of 3 items passed, 348 s
   PASS  electrical   19 of 19 items passed, 349 s
   PASS  slack        39 of 39 items passed, 352 s
   PASS  corners      12 of 12 items passed, 355 s
   PASS  grid         7 of 7 items passed, 384 s
   PASS  bench        16 of 16 items passed, 409 s
   PASS  coverage     3 of 3 items passed, 464 s
   PASS  constrained  19 of 19 items passed, 566 s
   PASS  exceptions   3 of 3 items passed, 567 s
   PASS  clocks       16 of 16 items passed, 656 s
   PASS  sdc          21 of 21 items passed, 732 s
   PASS  power        4 of 4 items passed, 1089 s
   PASS  macros       19 of 19 items passed, 1464 s
   PASS  gatesim      24 of 24 items passed, 1774 s
   PASS  ir           2 of 2 items passed, 1856 s
   PASS  lvs          13 of 13 items passed, 1964 s
   PASS  routing      6 of 6 items passed, 2108 s
   PASS  mutants      2 of 2 items passed, 2593 s
   PASS  rtl          7 of 7 items passed, 2756 s
   PASS  drc          3 of 3 items passed, 4337 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       2 of 2 items passed, 148 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS trch_mux: 30 passed; not applicable: frozen, rebuilt, levels, record

Its figures are release 1.2's: power 52.00 mW, setup +0.760 ns, hold
+0.102 ns, BIST run 23.60 mW.

Whole sign-off of trch_mux_eco1, the ECO's layout, with ``--record``::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 16 s
   PASS  structure    6 of 6 items passed, 48 s
   PASS  equiv        6 of 6 items passed, 245 s
   PASS  bench        16 of 16 items passed, 261 s
   PASS  antenna      1 of 1 items passed, 270 s
   PASS  crossings    9 of 9 items passed, 296 s
   PASS  placement    3 of 3 items passed, 349 s
   PASS  frozen       10 of 10 items passed, 551 s
   PASS  grid         7 of 7 items passed, 694 s
   PASS  parasitics   3 of 3 items passed, 960 s
   PASS  electrical   19 of 19 items passed, 965 s
   PASS  slack        39 of 39 items passed, 983 s
   PASS  corners      12 of 12 items passed, 1056 s
   PASS  exceptions   3 of 3 items passed, 1148 s
   PASS  constrained  19 of 19 items passed, 1148 s
   PASS  clocks       16 of 16 items passed, 1149 s
   PASS  sdc          21 of 21 items passed, 1149 s
   PASS  coverage     3 of 3 items passed, 1160 s
   PASS  power        4 of 4 items passed, 1714 s
   PASS  lvs          13 of 13 items passed, 1817 s
   PASS  gatesim      24 of 24 items passed, 2096 s
   PASS  macros       19 of 19 items passed, 2124 s
   PASS  ir           2 of 2 items passed, 2226 s
   PASS  routing      6 of 6 items passed, 2415 s
   PASS  rtl          7 of 7 items passed, 2462 s
   PASS  mutants      2 of 2 items passed, 2964 s
   PASS  drc          3 of 3 items passed, 5204 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       2 of 2 items passed, 256 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   figures: ... bench_back_to_back_coded_bits_per_cycle=5.7 synth_cells=66152 ... power_mw=52.03
            period_ns=8.138 setup_slack_ns=0.23924 hold_slack_ns=0.1013 ...
   SIGNOFF PASS trch_mux_eco1: 31 passed; not applicable: rebuilt, levels, record

The frozen check's figures: cells_added=0 cells_removed=0 cells_resized=0
cells_moved=0 nets_rerouted=409.

Release run of trch_mux_eco1 (``--release``), the record check comparing the
build's figures with runs/signoff.csv::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 14 s
   PASS  structure    6 of 6 items passed, 44 s
   PASS  bench        16 of 16 items passed, 166 s
   PASS  equiv        6 of 6 items passed, 204 s
   PASS  crossings    9 of 9 items passed, 248 s
   PASS  frozen       10 of 10 items passed, 389 s
   PASS  antenna      1 of 1 items passed, 396 s
   PASS  coverage     3 of 3 items passed, 503 s
   PASS  grid         7 of 7 items passed, 537 s
   PASS  placement    3 of 3 items passed, 554 s
   PASS  parasitics   3 of 3 items passed, 721 s
   PASS  electrical   19 of 19 items passed, 779 s
   PASS  slack        39 of 39 items passed, 791 s
   PASS  corners      12 of 12 items passed, 828 s
   PASS  constrained  19 of 19 items passed, 870 s
   PASS  exceptions   3 of 3 items passed, 874 s
   PASS  clocks       16 of 16 items passed, 874 s
   PASS  sdc          21 of 21 items passed, 874 s
   PASS  power        4 of 4 items passed, 941 s
   PASS  gatesim      24 of 24 items passed, 980 s
   PASS  lvs          13 of 13 items passed, 1377 s
   PASS  macros       19 of 19 items passed, 1552 s
   PASS  ir           2 of 2 items passed, 1679 s
   PASS  routing      6 of 6 items passed, 1939 s
   PASS  mutants      2 of 2 items passed, 2052 s
   PASS  rtl          7 of 7 items passed, 2148 s
   PASS  drc          3 of 3 items passed, 2185 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       2 of 2 items passed, 237 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS trch_mux_eco1: 32 passed; not applicable: rebuilt, levels

The rest of ``make signoff``
----------------------------

.. list-table::
   :header-rows: 1

   * - step
     - release 1.2's layout
     - the ECO's layout
   * - power and ir with the BIST run's activity
     - PASS, 23.60 mW, at most 47.8
     - PASS, 23.62 mW, at most 47.8
   * - drop maps (workload, BIST), worst VDD
     - 3.79 mV (0.316%), 1.70 mV (0.141%)
     - 3.79 mV (0.316%), 1.70 mV (0.142%)
   * - masks compare with release 1.2's GDS
     - not run
     - PASS: Metal2 to Metal5 and Via1 to Via4 changed, Metal1, TopVia1 to
       TopMetal2 and every base layer unchanged
   * - clock latency
     - written
     - written
   * - views readback
     - 9 passed
     - 9 passed; func slow setup 0.2783 ns against the flow's 0.2780 ns
   * - scan shift, nine chains
     - SCAN PASS
     - SCAN PASS
   * - four-state, netlist and RTL
     - XPROP PASS twice
     - XPROP PASS twice (the RTL is the patched copy's)
   * - BIST with a faulty memory
     - fail bits 9 to 14, BENCH PASS
     - fail bits 9 to 14, BENCH PASS
   * - layout checks
     - 5 passed
     - 5 passed: spares 1.54% free after the ECO took 148, farthest cell
       143.0 um; decap 70.6%; clk skew 0.224 ns slow and 0.099 ns fast;
       memory clock lead 0.419 to 0.604 ns slow, 0.157 to 0.250 ns fast

From the masks compare (``make eco1-masks``)::

   masks: Metal2 (10/0, drawing): 14372 shapes differ
   masks: Via1 (19/0, drawing): 1510 shapes differ
   ...
   masks: changed Metal2, Metal3, Metal4, Metal5, Via1, Via2, Via3, Via4
   masks: unchanged interconnect layers Metal1, TopMetal1, TopMetal2, TopVia1, TopVia2
   masks: PASS, no base layer changed

Run outside make
----------------

The kit's antenna deck, made strict as the sign-off command's closing notes
give it (a diode counts only on its own net), ran in KLayout on this build's
GDS of the ECO from 11:36 to 12:20: 31 rules, 0 markers.

CI (.ci/run) in a clean clone of commit bd1cc6b with an empty HOME, while
this build ran: 10 passed, 0 failed, in 18 minutes 27 seconds.

What was not run
----------------

No release run of signoff/trch_mux.toml was made on this build; release
1.2's own release run stands (release_1_2.rst). The review traffic
(review_traffic.rst) and the front unit benches of the patched copy are not
part of ``make signoff``; they ran in development copies and in CI.
