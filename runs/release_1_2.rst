Release 1.2
===========

Release 1.2 is commit 417dfbc, and it is **signed off**: ``make signoff``
from a clean checkout of that commit ended in SIGNOFF PASS with every one of
the project's own checks passing, and the release run on the same build
ended in SIGNOFF PASS under the release bars. The commits after 417dfbc change
only documents and records (runs/signoff.csv among them, written by that
build's ``--record`` run).

From release 1.1 (commit 5e14906, ``release_1_1.rst``) to 1.2: clock gating
of the load-enable registers (``clock_gating.rst``). Synthesis reads its own
constraint file and turns the enables of four to eight registers into
clock gates of the kit (1,370 of them for 9,454 registers); the scan stage
puts their test inputs on scan_en; each lane has a second RTL gate, so that
BIST clocks only the lanes' memories and their wrappers; the clock tree is
built with a skew bound and sharp sink slews, the ECO trims the skew and the
memories' clock leads, and the clock tree stage sizes the tree buffer that a
memory's clock buffer loads; the ECO repairs the slews of the scan controls'
trees and reads the parasitics, the constraints and the parasitics again; the
spare stage adds groups where the grid leaves a cell too far from every
group; and the fill puts its 1 um squares also on grids shifted by about a
quarter pitch, rounded to the kit's 5 nm drawing grid.

Build and command lines
-----------------------

A clean clone of commit 417dfbc, with build/ a link to an empty folder::

   make THREADS=8 signoff
   signoff run signoff/trch_mux.toml --release -j 8 --out build/signoff/trch_mux_release

``make signoff`` built synthesis, the layout, the GDS with fill and the
views, ran the whole sign-off with ``--record``, the power and ir checks with
the BIST run's activity, the drop maps, the clock latency, the views readback
and the project's own checks, in 106 minutes (02:53 to 04:39 UTC), and make
reported no error. The release run started at 04:42, once ``make signoff``
had ended, read the same build and ended at 05:23 (40 minutes).

The build made the same final DEF as the two earlier clean builds of the
candidate (sha256 8af15041..., below), and a GDS whose fill shapes a KLayout
script outside make found all on the 5 nm grid (0 of 1,526,889 off it).

Verdicts
--------

Whole sign-off with ``--record`` (the first run of ``make signoff``)::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 15 s
   PASS  structure    6 of 6 items passed, 40 s
   PASS  bench        16 of 16 items passed, 163 s
   PASS  equiv        6 of 6 items passed, 168 s
   PASS  placement    3 of 3 items passed, 180 s
   PASS  antenna      1 of 1 items passed, 232 s
   PASS  crossings    9 of 9 items passed, 251 s
   PASS  coverage     3 of 3 items passed, 318 s
   PASS  grid         7 of 7 items passed, 338 s
   PASS  parasitics   3 of 3 items passed, 597 s
   PASS  electrical   19 of 19 items passed, 631 s
   PASS  slack        39 of 39 items passed, 695 s
   PASS  corners      12 of 12 items passed, 698 s
   PASS  constrained  19 of 19 items passed, 742 s
   PASS  exceptions   3 of 3 items passed, 742 s
   PASS  clocks       16 of 16 items passed, 751 s
   PASS  sdc          21 of 21 items passed, 755 s
   PASS  power        4 of 4 items passed, 1107 s
   PASS  macros       19 of 19 items passed, 1356 s
   PASS  ir           2 of 2 items passed, 1552 s
   PASS  lvs          13 of 13 items passed, 1558 s
   PASS  rtl          7 of 7 items passed, 1719 s
   PASS  gatesim      24 of 24 items passed, 1767 s
   PASS  routing      6 of 6 items passed, 1872 s
   PASS  mutants      2 of 2 items passed, 2281 s
   PASS  drc          3 of 3 items passed, 4112 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       2 of 2 items passed, 148 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS trch_mux: 30 passed; not applicable: frozen, rebuilt, levels, record

Release run (``--release``)::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 15 s
   PASS  structure    6 of 6 items passed, 40 s
   PASS  equiv        6 of 6 items passed, 120 s
   PASS  bench        16 of 16 items passed, 156 s
   PASS  placement    3 of 3 items passed, 182 s
   PASS  crossings    9 of 9 items passed, 216 s
   PASS  antenna      1 of 1 items passed, 219 s
   PASS  grid         7 of 7 items passed, 373 s
   PASS  parasitics   3 of 3 items passed, 670 s
   PASS  electrical   19 of 19 items passed, 672 s
   PASS  slack        39 of 39 items passed, 678 s
   PASS  corners      12 of 12 items passed, 694 s
   PASS  coverage     3 of 3 items passed, 760 s
   PASS  exceptions   3 of 3 items passed, 804 s
   PASS  constrained  19 of 19 items passed, 804 s
   PASS  clocks       16 of 16 items passed, 804 s
   PASS  sdc          21 of 21 items passed, 804 s
   PASS  power        4 of 4 items passed, 908 s
   PASS  lvs          13 of 13 items passed, 1290 s
   PASS  gatesim      24 of 24 items passed, 1348 s
   PASS  macros       19 of 19 items passed, 1528 s
   PASS  ir           2 of 2 items passed, 1676 s
   PASS  routing      6 of 6 items passed, 1863 s
   PASS  mutants      2 of 2 items passed, 1980 s
   PASS  rtl          7 of 7 items passed, 2045 s
   PASS  drc          3 of 3 items passed, 2260 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       2 of 2 items passed, 151 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS trch_mux: 31 passed; not applicable: frozen, rebuilt, levels

The rest of ``make signoff``::

   PASS  power        4 of 4 items passed, 297 s      (BIST run, --only power,ir)
   PASS  ir           2 of 2 items passed, 933 s
   SIGNOFF PARTIAL trch_mux (not signed off): 2 passed; not run: ...
   PASS power over the BIST run: power_mw = 23.604, at most 47.8
   ir views: VDD worst 3.79 mV (0.316% of 1.2 V), VSS 3.71 mV (0.309%), workload, 52.00 mW
   ir views: VDD worst 1.70 mV (0.141% of 1.2 V), VSS 1.56 mV (0.130%), BIST, 23.60 mW
   views readback: 9 passed, 0 failed
   SCAN PASS
   XPROP PASS: 20 control outputs known in 1200 clk cycles and 246 jtag_tck cycles after reset   (netlist)
   XPROP PASS: 20 control outputs known in 1200 clk cycles and 246 jtag_tck cycles after reset   (RTL)
   bist-fault-sim: PASS, fail bits 9 to 14 and no others on build/trch_mux/final.v
   layout checks: 5 passed, 0 failed

The ``--record`` run wrote runs/signoff.csv: against release 1.1's record,
power_mw went from 80.94 to 52.00, setup_slack_ns from 0.473 to 0.760,
hold_slack_ns from 0.085 to 0.102, synth_cells from 84,325 to 65,860,
cell_area_um2 from 1.587e6 to 1.554e6, wire_length_um from 5.380e6 to
5.029e6, timed_endpoints from 43,263 to 45,747 and excepted_endpoints from
4,264 to 4,270; the other eleven figures did not change.

Main figures against the targets
--------------------------------

From the whole sign-off (``trch_mux``), the BIST run (``trch_mux_bist``) and
the project's checks of the release build; the two earlier clean builds of
the candidate gave the same figures, the drc check aside.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - result
     - run
   * - setup, slow corner, both modes
     - at least 0
     - +0.760 ns (func), +1.596 ns (shift)
     - sign-off slack
   * - hold, slow and fast corners, both modes
     - at least 0
     - +0.102 ns (shift, fast), +0.122 ns (func, fast)
     - sign-off slack
   * - clock skew among the registers of clk
     - at most 0.25 ns
     - 0.224 ns slow, 0.099 ns fast; port skew 0.105 ns slow
     - ``make layout-checks``, sign-off clocks
   * - memory clock lead
     - 0.35 to 0.65 ns slow, above 0 fast
     - 0.419 to 0.604 ns slow, 0.157 to 0.250 ns fast
     - ``make layout-checks``
   * - power over the workload's burst
     - at most 64 mW (goal)
     - 52.00 mW (release 1.1: 80.94 mW)
     - sign-off power and goals
   * - power over the BIST run
     - at most 47.8 mW (``make signoff``'s bound)
     - 23.60 mW (release 1.1: 79.79 mW)
     - BIST run of ``make signoff``
   * - static IR drop, workload
     - at most 1.6% a rail
     - 0.316% VDD (3.79 mV), 0.309% VSS
     - sign-off ir, ``make ir-views``
   * - static IR drop, BIST
     - at most 1.6% a rail
     - 0.141% VDD (1.70 mV), 0.130% VSS
     - BIST run of ``make signoff``
   * - spare cells
     - 1.5% +- 0.25 point, every cell within 150 um
     - 1.72% (1,397 cells in 127 groups), farthest cell 141.4 um
     - ``make layout-checks``
   * - decap
     - at least 60% of the free row area
     - 70.6%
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
     - 51.78% at the floorplan, 56.3% in the final layout
     - ``make layout-checks``, sign-off
   * - logic cells
     - at most 93,000 (estimate about 31,000)
     - 63,147 (65,860 from synthesis with buffers and ties)
     - sign-off size
   * - scan chains
     - every chain shifts on the final netlist
     - nine chains pass (six of 1,551, two of 1,550 and one of 109
       flip-flops)
     - ``make scan-sim``
   * - gate-level simulation
     - every bench run on the netlist
     - 24 of 24
     - sign-off gatesim
   * - DRC with fill
     - no violation, density met
     - 0 violations, 862 rules with density; the GDS matches the database
     - sign-off drc
   * - LVS
     - no fault
     - 0 opens, 0 shorts, 0 faults at the memories' edges
     - sign-off lvs
   * - antennas
     - no violation
     - 0 nets; the kit's antenna deck with diodes counted only on their own
       net: 31 rules, 0 markers (KLayout, one thread, 32 minutes, outside
       make, on the release build's GDS)
     - sign-off antenna, outside ``make``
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
     - equiv 6 of 6; rtl 7 of 7 (27 of 40,358 compare points on random
       cycles)
     - sign-off equiv and rtl
   * - views readback
     - every view read back
     - 9 of 9; func slow setup 0.8719 ns in the open timer against the
       flow's 0.8715 ns
     - ``make views-readback``


Views readback
--------------

``make views-readback`` read every hand-off view back in the tool that
consumes it: 9 of 9 passed. The open timer read the views at the flow's slack
within 2 ps (func slow setup 0.8719 against 0.8715 ns, func fast hold 0.1153
against 0.1154 ns, shift fast hold 0.1076 ns in both), and the abstract and
the GDS read back with 163 of 163 GDS checks passing.

Earlier builds of the candidate
-------------------------------

Two clean builds before the release build made the same final DEF, and each
failed the whole sign-off's drc check on the metal fill alone.


The first clean build
~~~~~~~~~~~~~~~~~~~~~

A clean clone of commit 4fd2938 (before the fill change), with build/ a
link to an empty folder, ran ``make THREADS=8 signoff`` in 103 minutes (exit
status 1). It built the same layout as the working build of that commit
(the same final DEF, sha256 8af15041...), and the whole sign-off with
``--record`` failed one item:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 13 s
   PASS  structure    6 of 6 items passed, 39 s
   PASS  equiv        6 of 6 items passed, 158 s
   PASS  bench        16 of 16 items passed, 170 s
   PASS  crossings    9 of 9 items passed, 230 s
   PASS  antenna      1 of 1 items passed, 252 s
   PASS  coverage     3 of 3 items passed, 270 s
   PASS  grid         7 of 7 items passed, 393 s
   PASS  placement    3 of 3 items passed, 665 s
   PASS  electrical   19 of 19 items passed, 839 s
   PASS  parasitics   3 of 3 items passed, 840 s
   PASS  slack        39 of 39 items passed, 845 s
   PASS  corners      12 of 12 items passed, 845 s
   PASS  power        4 of 4 items passed, 916 s
   PASS  constrained  19 of 19 items passed, 1199 s
   PASS  exceptions   3 of 3 items passed, 1199 s
   PASS  clocks       16 of 16 items passed, 1200 s
   PASS  sdc          21 of 21 items passed, 1200 s
   PASS  gatesim      24 of 24 items passed, 1389 s
   PASS  lvs          13 of 13 items passed, 1539 s
   PASS  ir           2 of 2 items passed, 1736 s
   PASS  rtl          7 of 7 items passed, 1846 s
   PASS  routing      6 of 6 items passed, 2045 s
   PASS  macros       19 of 19 items passed, 2046 s
   PASS  mutants      2 of 2 items passed, 2443 s
   FAIL  drc          3 of 4 items passed, 4364 s
           fail rule/M3Fil.h: 1 of '5.18. M3Fil.h: Min. Metal3 and Metal3:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (1200.00, 800.00) in trch_mux
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       2 of 2 items passed, 159 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL trch_mux (not signed off): 29 passed; failed: drc; not applicable: frozen, rebuilt, levels, record

The rest of that ``make signoff`` passed: the BIST run's power and ir checks
(``PASS power over the BIST run: power_mw = 23.604, at most 47.8``), the drop
maps, the clock latency, the views readback (9 of 9), scan-sim, xprop-sim on
the netlist and the RTL, bist-fault-sim and the five layout checks. No
release run was started on it.

The failing window is the 800 um square centred at (1200, 800) um, over the
lanes' busy middle, whose Metal3 routing covers about 19%. A scan of that
GDS with KLayout, Metal3 and its fill counted as the deck counts them, gave
24.89% there. Commit 400c5f6 adds twelve grids of 1 um fill squares, shifted
by quarter pitches; a GDS of the same DEF made with it gave 25.67% in the
worst such window found at 50 um steps (Metal2 26.45%). The layout is
otherwise unchanged, so every other figure of the first build stands for the
second.

The second clean build
~~~~~~~~~~~~~~~~~~~~~~

The second build ran in a clean clone of commit 400c5f6, with build/ a
link to an empty folder. It built the same final DEF (sha256 8af15041...)
and a GDS with the new fill. The whole sign-off
with ``--record``:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 14 s
   PASS  structure    6 of 6 items passed, 38 s
   PASS  equiv        6 of 6 items passed, 169 s
   PASS  bench        16 of 16 items passed, 190 s
   PASS  crossings    9 of 9 items passed, 227 s
   PASS  antenna      1 of 1 items passed, 264 s
   PASS  parasitics   3 of 3 items passed, 287 s
   PASS  electrical   19 of 19 items passed, 287 s
   PASS  slack        39 of 39 items passed, 291 s
   PASS  corners      12 of 12 items passed, 292 s
   PASS  placement    3 of 3 items passed, 384 s
   PASS  grid         7 of 7 items passed, 664 s
   PASS  constrained  19 of 19 items passed, 750 s
   PASS  exceptions   3 of 3 items passed, 750 s
   PASS  clocks       16 of 16 items passed, 751 s
   PASS  sdc          21 of 21 items passed, 753 s
   PASS  coverage     3 of 3 items passed, 862 s
   PASS  power        4 of 4 items passed, 1068 s
   PASS  lvs          13 of 13 items passed, 1379 s
   PASS  gatesim      24 of 24 items passed, 1406 s
   PASS  macros       19 of 19 items passed, 1722 s
   PASS  ir           2 of 2 items passed, 1887 s
   PASS  routing      6 of 6 items passed, 1933 s
   PASS  mutants      2 of 2 items passed, 2401 s
   PASS  rtl          7 of 7 items passed, 2591 s
   FAIL  drc          3 of 8 items passed, 4477 s
           fail rule/metal1_filler_Offgrid: 8896 of '3.1 metal1_filler_Offgrid: metal1_filler layer is Offgrid (All features are on a drawing grid of 5 nm)' at (2635.74, 1731.30) in trch_mux, (2635.74, 1
           fail rule/metal2_filler_Offgrid: 138480 of '3.1 metal2_filler_Offgrid: metal2_filler layer is Offgrid (All features are on a drawing grid of 5 nm)' at (2775.66, 1783.50) in trch_mux, (2775.66,
           fail rule/metal3_filler_Offgrid: 106616 of '3.1 metal3_filler_Offgrid: metal3_filler layer is Offgrid (All features are on a drawing grid of 5 nm)' at (2843.81, 1764.65) in trch_mux, (2843.81,
           fail rule/metal4_filler_Offgrid: 124648 of '3.1 metal4_filler_Offgrid: metal4_filler layer is Offgrid (All features are on a drawing grid of 5 nm)' at (2775.66, 1783.50) in trch_mux, (2775.66,
           fail rule/metal5_filler_Offgrid: 188480 of '3.1 metal5_filler_Offgrid: metal5_filler layer is Offgrid (All features are on a drawing grid of 5 nm)' at (2843.81, 1764.65) in trch_mux, (2843.81,
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       2 of 2 items passed, 159 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL trch_mux (not signed off): 29 passed; failed: drc; not applicable: frozen, rebuilt, levels, record

The density window now passes, and all 862 rules but the five off-grid ones
pass. The twelve new fill grids were shifted by 0.3625 and 1.0875 um, which
the fill script rounds to whole nanometres that are not multiples of the
kit's 5 nm drawing grid: 8,896 to 188,480 markers a metal layer. Commit
c2a4c1b shifts them by 0.365 and 1.085 um instead. A KLayout script
outside make read the GDS that this commit makes from the same DEF: 0 of its
1,526,889 fill shapes off the 5 nm grid (on the GDS of 400c5f6 it found
141,780), and Metal3 and its fill at 25.72% in the worst 800 um window of
those it scanned over the lanes' middle (Metal2 26.48%). The release build
above is of a commit that includes c2a4c1b.

The rest of that ``make signoff`` passed: the BIST run's power and ir
checks (``PASS power over the BIST run: power_mw = 23.604, at most 47.8``),
the drop maps with the first build's figures (0.316% VDD over the workload,
0.141% with BIST), the views readback (9 of 9), scan-sim, the four-state runs
on the netlist and the RTL, bist-fault-sim and the five layout checks. No
release run was started on it.

Run outside make
----------------

The kit's strict antenna deck (it counts a diode only on its own net) is not
one of the project's scripted checks: it was made as ``signoff help closing``
shows, into a folder outside the repository, and run with KLayout on the
release build's GDS (one thread, 32 minutes). It found 0 markers in its 31
rules.

Not run
-------

* Timing of the block inside the chip: the chip does not exist here.
* The kit's extra DRC rules ran in the whole sign-off and were left out by the
  release run, whose note says so.
* An idle stretch of power: no run of the locked bench bounds one.
