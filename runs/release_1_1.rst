Release 1.1
===========

Release 1.1 is commit 5e14906, and it is **signed off**: ``make signoff``
from a clean checkout of that commit ended in SIGNOFF PASS with every one of
the project's own checks passing, and the release run on the same build
ended in SIGNOFF PASS under the release bars. The commits after 5e14906 change
only documents and records.

From release 1.0 (commit 40da035, not signed off, ``release_1_0.rst``) to 1.1:
the record queue of the lanes is written with constant indices, so that the
sign-off's rtl check now passes, the layout was closed again (placement
repair, a clock tree built with no skew on purpose and a non-default rule above
the registers), every table index of the RTL has an assertion, and the views
readback, the bench's egress check and the review traffic grew (see
``rtl_check_closure.rst``).

Build and command lines
-----------------------

A clean clone of commit 5e14906, with build/ a link to an empty folder::

   make THREADS=8 signoff
   signoff run signoff/trch_mux.toml --release -j 8 --out build/signoff/trch_mux_release

``make signoff`` built synthesis, the layout, the GDS with fill and the
views, ran the whole sign-off with ``--record``, the power and ir checks with
the BIST run's activity, the drop maps, the clock latency, the views readback
and the project's own checks, in 109 minutes, and exited with status 0. The
release run started once the whole sign-off had ended, beside the rest of
``make signoff``, and read the same build.

The build repeated the layout of commit 8b694b7, the last signed-off build:
synthesis gave the same netlist, byte for byte, as the commit before the
assertions, the final DEF has the same sha256 (fe953035...), and the
``--record`` run wrote runs/signoff.csv again unchanged.

Verdicts
--------

Whole sign-off with ``--record`` (the first run of ``make signoff``)::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 21 s
   PASS  structure    6 of 6 items passed, 55 s
   PASS  equiv        6 of 6 items passed, 164 s
   PASS  bench        16 of 16 items passed, 178 s
   PASS  crossings    9 of 9 items passed, 222 s
   PASS  antenna      1 of 1 items passed, 292 s
   PASS  coverage     3 of 3 items passed, 325 s
   PASS  placement    3 of 3 items passed, 449 s
   PASS  parasitics   3 of 3 items passed, 669 s
   PASS  electrical   19 of 19 items passed, 815 s
   PASS  slack        39 of 39 items passed, 825 s
   PASS  grid         7 of 7 items passed, 828 s
   PASS  corners      12 of 12 items passed, 830 s
   PASS  exceptions   3 of 3 items passed, 890 s
   PASS  constrained  19 of 19 items passed, 895 s
   PASS  clocks       16 of 16 items passed, 896 s
   PASS  sdc          21 of 21 items passed, 898 s
   PASS  power        4 of 4 items passed, 984 s
   PASS  lvs          13 of 13 items passed, 1523 s
   PASS  routing      6 of 6 items passed, 1663 s
   PASS  gatesim      24 of 24 items passed, 1668 s
   PASS  macros       19 of 19 items passed, 1757 s
   PASS  ir           2 of 2 items passed, 1896 s
   PASS  rtl          7 of 7 items passed, 2072 s
   PASS  mutants      2 of 2 items passed, 2344 s
   PASS  drc          3 of 3 items passed, 4458 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       2 of 2 items passed, 171 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS trch_mux: 30 passed; not applicable: frozen, rebuilt, levels, record

Release run (``--release``)::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 23 s
   PASS  structure    6 of 6 items passed, 69 s
   PASS  equiv        6 of 6 items passed, 183 s
   PASS  placement    3 of 3 items passed, 235 s
   PASS  antenna      1 of 1 items passed, 275 s
   PASS  crossings    9 of 9 items passed, 303 s
   PASS  grid         7 of 7 items passed, 362 s
   PASS  bench        16 of 16 items passed, 522 s
   PASS  parasitics   3 of 3 items passed, 849 s
   PASS  electrical   19 of 19 items passed, 852 s
   PASS  slack        39 of 39 items passed, 865 s
   PASS  corners      12 of 12 items passed, 871 s
   PASS  coverage     3 of 3 items passed, 950 s
   PASS  exceptions   3 of 3 items passed, 1004 s
   PASS  constrained  19 of 19 items passed, 1004 s
   PASS  clocks       16 of 16 items passed, 1004 s
   PASS  sdc          21 of 21 items passed, 1004 s
   PASS  power        4 of 4 items passed, 1021 s
   PASS  macros       19 of 19 items passed, 1266 s
   PASS  ir           2 of 2 items passed, 1500 s
   PASS  lvs          13 of 13 items passed, 1598 s
   PASS  gatesim      24 of 24 items passed, 1631 s
   PASS  rtl          7 of 7 items passed, 1832 s
   PASS  mutants      2 of 2 items passed, 2196 s
   PASS  routing      6 of 6 items passed, 2203 s
   PASS  drc          3 of 3 items passed, 2221 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       2 of 2 items passed, 186 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS trch_mux: 31 passed; not applicable: frozen, rebuilt, levels

The rest of ``make signoff``::

   PASS  power        4 of 4 items passed, 403 s      (BIST run, --only power,ir)
   PASS  ir           2 of 2 items passed, 1109 s
   SIGNOFF PARTIAL trch_mux (not signed off): 2 passed; not run: ...
   ir views: VDD worst 6.45 mV (0.537% of 1.2 V), VSS 5.51 mV (0.459%), workload
   ir views: VDD worst 6.11 mV (0.510% of 1.2 V), VSS 5.27 mV (0.439%), BIST
   views readback: 9 passed, 0 failed
   SCAN PASS
   XPROP PASS: 20 control outputs known in 1200 clk cycles and 246 jtag_tck cycles after reset   (netlist)
   XPROP PASS: 20 control outputs known in 1200 clk cycles and 246 jtag_tck cycles after reset   (RTL)
   bist-fault-sim: PASS, fail bits 9 to 14 and no others on build/trch_mux/final.v
   layout checks: 5 passed, 0 failed

Main figures against the targets
--------------------------------

From the whole sign-off (``trch_mux``), the BIST run (``trch_mux_bist``) and
the project's checks of the same build.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - result
     - run
   * - setup, slow corner, both modes
     - at least 0
     - +0.473 ns (func), +2.089 ns (shift)
     - sign-off slack
   * - hold, slow and fast corners, both modes
     - at least 0
     - +0.085 ns (shift, fast), +0.089 ns (func, fast)
     - sign-off slack
   * - clock skew among the registers of clk
     - at most 0.25 ns
     - 0.219 ns slow, 0.111 ns fast; port skew 0.080 ns slow
     - ``make layout-checks``, sign-off clocks
   * - memory clock lead
     - 0.35 to 0.65 ns slow, above 0 fast
     - 0.486 to 0.592 ns slow, 0.202 to 0.252 ns fast
     - ``make layout-checks``
   * - power over the workload's burst
     - none set
     - 80.94 mW (10,905 to 91,171 ns of test=workload)
     - sign-off power
   * - power over the BIST run
     - none set
     - 79.79 mW (26,651 to 394,451 ns of test=bist)
     - BIST run of ``make signoff``
   * - static IR drop, workload
     - at most 1.6% a rail
     - 0.537% VDD (6.45 mV), 0.459% VSS
     - sign-off ir
   * - static IR drop, BIST
     - at most 1.6% a rail
     - 0.510% VDD (6.11 mV), 0.439% VSS
     - BIST run of ``make signoff``
   * - spare cells
     - 1.5% +- 0.25 point, every cell within 150 um
     - 1.45% (1,386 cells in 126 groups), farthest cell 141.9 um
     - ``make layout-checks``
   * - decap
     - at least 60% of the free row area
     - 70.2%
     - ``make layout-checks``
   * - coded bits a cycle, sustained workload
     - at least 5.4
     - 5.50
     - sign-off goals
   * - egress latency
     - at most 7 cycles
     - 7
     - sign-off goals
   * - die area
     - at most 5,167,600 um2
     - 5,167,593 um2 (2,878.08 x 1,795.50 um)
     - sign-off goals
   * - utilization
     - at most 63% at the floorplan
     - 54.34% at the floorplan, 57.0% in the final layout
     - ``make layout-checks``, sign-off
   * - logic cells
     - at most 93,000 (estimate about 31,000)
     - 79,359 (84,325 from synthesis with buffers and ties)
     - sign-off size
   * - scan chains
     - every chain shifts on the final netlist
     - nine chains pass (eight on clk, one of 109 flip-flops on jtag_tck)
     - ``make scan-sim``
   * - gate-level simulation
     - every bench run on the netlist
     - 24 of 24 (12 runs, from four start states each)
     - sign-off gatesim
   * - DRC with fill
     - no violation, density met
     - 0 violations, 862 rules with density
     - sign-off drc
   * - LVS
     - no fault
     - 0 opens, 0 faults at the memories' edges
     - sign-off lvs
   * - antennas
     - no violation
     - 0 nets
     - sign-off antenna
   * - mutants
     - at least 85% and 70%
     - 26 of 30 (86.7%), 17 of 20 in control logic (85%)
     - sign-off mutants
   * - coverage
     - at least 90% lines and branches
     - 96.96% and 94.58%
     - sign-off coverage
   * - equivalence with the RTL
     - proved
     - equiv 6 of 6; rtl 7 of 7 (29 of 40,358 compare points on random
       cycles)
     - sign-off equiv and rtl

Views readback
--------------

``make views-readback`` read every hand-off view back in the tool that
consumes it: 9 of 9 passed. The open timer read the views at the same slack
as the flow within 2 ps (func slow setup 0.5995 against 0.5990 ns, func fast
hold 0.0880 ns in both), the abstract and the GDS read back with 163 of 163
GDS checks passing.

Not run
-------

* The kit's strict antenna deck (it counts a diode only on its own net):
  outside ``make``; on this layout it was last run on the identical layout of
  commit 8b694b7 (``rtl_check_closure.rst``) and found no violation. It was
  not run on this build.
* Timing of the block inside the chip: the chip does not exist here.
* The kit's extra DRC rules ran in the whole sign-off and were left out by the
  release run, whose note says so.
* An idle stretch of power: no run of the bench measures one.
