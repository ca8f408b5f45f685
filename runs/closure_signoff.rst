TopMetal2 fill, the sustained workload and the whole sign-off
==============================================================

The whole sign-off of the layout with the ECO capacitance margin
(``grid_fill_signoff.rst``) left two items open: TopMetal2 density in the DRC
and the throughput goal. This record follows both to their fixes and to the
whole sign-off of ``make signoff`` from a clean checkout.

TopMetal2 fill
--------------

The block drew no TopMetal2, since TopMetal2 carries the chip's supply taps
and routing over the block, and the deck's global minimum of 25% failed::

   fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'

Fill is neither routing nor supply, so the GDS step now draws floating
TopMetal2 fill on the fill datatype (134/22): 8 um squares on an 11 um pitch,
3 um inside the die edge, and out of a 40 x 40 um square at each of the ten
supply pins, which holds the chip's TopVia2 array and TopMetal2 tap. The GDS
step stops unless it finds exactly ten pins. On the layout of commit 99067bd
the deck's density run (``run_drc.py --density_only``) and its TopMetal2,
TopMetal2 fill and TopVia2 tables found no violation::

   gds: TopMetal2 keeps out of 10 tap areas
   gds: TopMetal2: 2.686 mm2 of fill, 52.0% of the die
   TopMetal2  Density % = 51.98%  [Min = 25.00%,  Max = 70.00%]

The LEF abstract holds no TopMetal2, neither pin nor obstruction, because the
chip may remove the fill where it routes and then fills that area again
itself. The integration guide gives the keep-out areas.

Whole sign-off with the sustained workload
------------------------------------------

``make signoff`` ran from a clean clone of commit 406c546 (the frozen RTL,
the sustained workload of ``throughput.rst`` and the new bench cases of
``mutants.rst``), with build/ a link to an empty folder. The flow rebuilt the
layout to the ECO stage in under three minutes and the GDS and views in six
more, and its DEF was identical to that of the layout of commit 99067bd. The whole sign-off (``--record``, 82 minutes) ended::

   PASS  drc          3 of 3 items passed, 4879 s
   OPEN  goals        2 of 3 items passed, 0 s
           fail bench_coded_bits_per_cycle: 3.78 (at least 5.4) [open: ...]
   PASS  faults       2 of 2 items passed, 145 s
   SIGNOFF OPEN trch_mux (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, record

DRC now passed every rule of the main and extra decks with the fill merged.
Setup (+0.528 ns) and hold (+0.096 ns) were those of the earlier run, since
the layout was the same. The power of the sustained burst was 74.98 mW against
67.16 mW for the old burst, because the lanes are busy for more of the
window, and the static drop rose to 0.48% (5.8 mV). The throughput goal was
the only open item, and the run was stopped after its verdict, before the
BIST drop and the project's own checks, because the RTL change below
replaced it.

Code-block memory in eighths
----------------------------

``throughput.rst`` traces the 3.78 to head-of-line blocking at ingress. Two
trials of the MAC's order and of the lane choice at ingress missed 5.4. The
third, which hands the code-block memory out in eighths so that a lane can
hold up to eight small blocks, measured 5.50 and landed as an RTL change with
the outline kept as frozen (54.11% utilization at the floorplan). A review
of the change from the plan alone found no fault in the RTL and corrected
the plan's text (design review S7 to S12).

Whole sign-off of the code-block memory in eighths
--------------------------------------------------

``make signoff`` ran from a clean clone of commit 10d9da4. The flow reached
the ECO stage with setup +0.738 ns and hold +0.078 ns by its own report and
no router violation, and the whole sign-off (``--record``, 95 minutes)
ended::

   PASS  slack        39 of 39 items passed, 1059 s
   FAIL  rtl          5 of 6 items passed, 2694 s
           fail registers: 801 of 12183 registers' next states differ from the RTL: g_lane[0].u_lane.cd_active, ...
           note: 312 registers of the RTL have no partner: g_lane[0].u_lane.rec_desc[5], g_lane[0].u_lane.rec_used[3], ...
           note: 312 registers of the final netlist have no partner: g_lane[0].u_lane.rec_base[0][0], ...
   PASS  mutants      2 of 2 items passed, 2780 s
   PASS  drc          3 of 3 items passed, 5462 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       2 of 2 items passed, 192 s
   SIGNOFF FAIL trch_mux (not signed off): 29 passed; failed: rtl; not applicable: frozen, rebuilt, levels, record

The new record arrays of each lane (rec_base, rec_used and rec_desc, eight
entries each) are unpacked arrays written at a computed index. Synthesis
names their flip-flops by entry and bit, and the check's RTL reader flattens
each array into one vector, so the check pairs none of them and cannot prove
the registers that they feed. The lane's other arrays, of three entries,
pair. Listing the record arrays under ``[[retimed]]`` was tried with
``--only rtl`` and refused, because the check's random cycles never move
those registers::

   ERROR rtl          0 of 1 items passed, 1150 s
           error run: nothing behind [[retimed]] changed in the random cycles (...)

The project's equivalence proof of the RTL against the synthesized netlist
passed on this RTL, and the sign-off's equiv check proves the final netlist
against the synthesized one register by register, so the netlist is proved
equal to the RTL, though not by the rtl check. Declaring the arrays as packed
vectors gives both tools the same names. It changes the netlist, so it needs
a new layout and a whole sign-off, and it did not fit in this release. The
item stands in signoff/pending.

.. list-table:: Before and after the change, whole sign-off figures
   :header-rows: 1

   * - figure
     - commit 406c546
     - commit 10d9da4
   * - coded bits a cycle (goal at least 5.4)
     - 3.78
     - 5.50
   * - logic cells (size check)
     - 74,281
     - 78,385
   * - setup slack (ns)
     - +0.528
     - +0.583
   * - hold slack (ns)
     - +0.096
     - +0.085
   * - power over the workload (mW)
     - 74.98
     - 82.84
   * - static drop, worst rail
     - 0.48% (5.8 mV)
     - 0.52% (6.2 mV)
   * - mutants caught, all and control
     - 26 of 30, 16 of 20
     - 27 of 30, 16 of 20
   * - verdict
     - OPEN (goals)
     - FAIL (rtl)

The power rose because the lanes now code for most of a shorter window. The
project's own checks and the drop with BIST running are in
``release_1_0.rst``.

Record arrays as packed vectors, taken back
-------------------------------------------

After release 1.0 the three record arrays were declared as packed vectors
(rec_base [23:0], rec_used [63:0], rec_desc [15:0]) and written through
part-selects at the computed index of the compaction loop. Lint, the 13 lane
unit runs and the 12 bench runs in Verilator passed (workload 5.50), and the
rtl check alone passed on a layout of that RTL (12,471 of 12,495 registers
proved, 24 points on random cycles). CI then failed in the mutants check,
whose simulation of the RTL as it reads it hangs with no mutant planted::

   error run: with no mutant on, run test=conv,case=conv.hex,gaps=1 of trch_mux_tb does not pass on the RTL as Yosys reads it: BENCH FAIL record 206: lanes still busy after 3000 STATUS reads

Verilator and that reader therefore disagree on the part-select writes, so
the change was taken back and the rtl check's item stays open. The arrays
need a form that every reader takes alike, for example one register per
entry with the compaction written as a multiplexer per entry. It was not
tried.
