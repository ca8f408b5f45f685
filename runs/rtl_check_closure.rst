Record queue in one form for every reader, and the whole sign-off
=================================================================

Release 1.0 failed only the sign-off's rtl check: the lanes' record arrays
(unpacked arrays written at a computed index) were named by entry and bit in
synthesis and as one flat vector by the check's RTL reader, and a packed form
written through part-selects at a computed index hung the RTL as the mutants
check reads it (``closure_signoff.rst``). This record follows the third form
to the whole sign-off of ``make signoff`` from a clean checkout.

RTL: per-entry next states with constant indices
-------------------------------------------------

Commit bc5f67c declares rec_base, rec_used and rec_desc as packed vectors
again, and one combinational block gives every entry its next state: for each
record r that is kept and each entry d up to r, entry d takes record r when the
running count of kept records equals d, and the entry after the last kept one
takes the loader's new block. Every index is a loop constant, so no reader
has to resolve a part-select at a computed position. Function is unchanged.

On that commit:

* ``make lint``: no warning outside the kit's models.
* ``tests/unit/run_lane.sh``: 13 of 13 lane cases pass, the eighths, overlap
  and abort assertions included.
* ``signoff run ... --only lock,design,bench``: 16 of 16 items, 5.50 coded
  bits a cycle on the workload.
* ``signoff run ... --only mutants,coverage``: both pass, 373 s, with no hang
  on the RTL as Yosys reads it (the earlier packed form hung in
  test=conv,gaps=1).

Layout: a daisy chain at placement
----------------------------------

The first layout of the new netlist ended the ECO at -1.193 ns setup (func,
slow corner). Its worst path ran from lane 0's packer to the write data
registers of TTI buffer 2 (u_tti.din_q[2][*]) through 65 buffers in series,
5.5 ns at the slow corner. The placement's repair_design had buffered one net
of 127 loads, spread over about 850 um from lane 0 to the TTI buffers' write
ports, as a chain in which each buffer drives two to five loads and the next
buffer. Setup repair then judged the target out of reach at -5.27 ns
(RSZ-9960) and stopped at -1.81 ns. The global placement itself had
ended at -0.36 ns with its virtual repair. The depth of buffer chains over the
whole placed design, counted by a script that follows each buffer's input to
a buffer driver (not committed), was 64 at most.

With ``repair_design -max_wire_length 400`` at placement (commit 30806aa,
``place_max_wire`` in flow/settings.tcl), repair cuts long wires into stages
before the fan-out repair, setup repair goes on, and the placement ends at
+0.73 ns; the deepest buffer chain is 23. The tool warns that a limit below
1,484 um adds wire delay (RSZ-0065). A first try at four threads with
``-pre_placement`` in place of the limit ended the placement at -2.14 ns and
was not taken. The flow at THREADS = 8 then gave:

.. list-table::
   :header-rows: 1

   * - stage
     - func slow setup
     - func fast hold
   * - placement (estimate)
     - +0.73
     -
   * - clock tree
     - +0.891
     - +0.101
   * - global route
     - +0.014
     - -0.004
   * - detailed route
     - +0.791
     - +0.079
   * - ECO
     - +0.791
     - +0.090

Shift mode at the ECO: +2.429 ns setup (slow), +0.108 ns hold (fast).

Clock tree with no skew on purpose
----------------------------------

``make layout-checks`` on that layout failed twice: the register clock
arrivals of clk spread over 0.397 ns at the slow corner, against the 0.25 ns
that the project holds (scripts/README.rst), and two memories led their
registers by 0.655 ns (lane 1's permutation memory) and 0.686 ns (TTI buffer
3), against 0.35 to 0.65 ns. The tree builder had reported 196 ps of skew and
up to 118 ps more from routing, and 439 ps between registers by the timer,
all of it within its -max_skew of 0.25 ns by its own measure. The latest
registers were the TTI buffers' read registers (u_tti.g_buf[1].u_buf.dout_q),
and the setup repair after the tree had worked on paths into u_tti.

With ``-max_skew 0`` (commit 106e629, tools/cts_options.tcl), which the tool
describes as no skew on purpose with setup repair keeping the tree, the tree
builder reported 121.7 ps and up to 116.4 ps from routing, and the routed
layout gave:

.. list-table::
   :header-rows: 1

   * - stage
     - func slow setup
     - func fast hold
   * - clock tree
     - +0.808
     - +0.079
   * - global route
     - +0.582
     - +0.060
   * - detailed route
     - +0.562
     - +0.067
   * - ECO
     - +0.562
     - +0.088

The clk arrivals at the slow corner then spread over 0.261 ns (1.816 to
2.078 ns), with every memory lead between 0.503 and 0.606 ns. The spread is
still 11 ps over the 0.25 ns that the check holds. Of the 12,658 register clock
pins, 99.8% lie within 0.215 ns (1.838 to 2.053 ns); the tails are about 110
late TTI buffer registers and 70 early ingress registers (a dump of every
arrival from a copy of scripts/check_clocks.tcl, not committed). An attempt to
even the routed tree with the tool's repair_clock_tree (-max_skew 0.2, judged
by skew, in a copy of the ECO stage) measured 724 ps of clk skew, because it
counts the memories' deliberate lead and the clock gates, and undid its own
round; it was not taken.

Views readback
--------------

Release 1.0's readback read func setup at the fast corner 11.5 ps from the
flow's report. The port budgets refer to the register whose clock arrival is
nearest the mean at every corner loaded (``at_mean_arrival``), and the views'
SDC was written with the slow corner alone while the flow's timing loads slow
and fast, so the two could name different registers. The SDC run of ``make
views`` now loads both corners (commit ac6152d). On the first layout above
the 11.5 ps was gone, and two setup figures still differed from the flow's
report by a little more than the readback's 2 ps:

.. code-block:: text

   readback: FAIL func slow setup    0.7933 ns, flow    0.791 ns
   readback: FAIL func fast setup    2.9332 ns, flow    2.931 ns

Both timers named the same worst endpoint with the same required time, and
the arrivals differed by 2.6 ps. That was first read as the two timers' delay
calculation. On the layout with the new clock tree (above) the readback then
failed by 50 ps:

.. code-block:: text

   readback: FAIL func fast setup    2.9327 ns, flow    2.883 ns

again on one endpoint (u_ingress.head_good) with the same required time, a
path from the ingress ports. The flow's slack reports read the constraints
before the extracted parasitics, so ``at_mean_arrival`` chose its register
without them, while the views' SDC was written with the parasitics loaded.
A copy of the report script (outside the repository, not committed) that
reads the SPEF first gave 2.9327 ns, equal to the readback, and 0.5623 ns
at the slow corner against the readback's 0.5626 ns. Commit 4b6556c makes the flow's report read
the parasitics first; it changes no layout. ``make views-readback`` on that
layout then passed 9 of 9. Whether the 2.6 ps of the first layout had the same
cause was not checked, since its build was not kept.


Whole sign-off from a clean checkout
------------------------------------

``make THREADS=8 signoff`` ran from a clean clone of commit 4b6556c, with
build/ a link to an empty folder (90 minutes in all). The
flow rebuilt the layout, and its final DEF has the same sha256 (39e3703e...)
as that of the layout above. Three earlier whole runs were stopped once they
were known to be superseded: on f2f594c the rtl check paired every register and
failed only because the pending row was still listed ("nothing fails under the
pending row trch_mux:rtl:registers: remove the row"), and the runs on b203f3c
and 106e629 were stopped for the clock tree and slack report changes above.

The whole sign-off (``--record``) ended::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 16 s
   PASS  structure    6 of 6 items passed, 43 s
   PASS  equiv        6 of 6 items passed, 120 s
   PASS  bench        16 of 16 items passed, 137 s
   PASS  crossings    9 of 9 items passed, 174 s
   PASS  coverage     3 of 3 items passed, 253 s
   PASS  placement    3 of 3 items passed, 257 s
   PASS  grid         7 of 7 items passed, 272 s
   PASS  antenna      1 of 1 items passed, 308 s
   PASS  parasitics   3 of 3 items passed, 522 s
   PASS  electrical   19 of 19 items passed, 627 s
   PASS  slack        39 of 39 items passed, 686 s
   PASS  corners      12 of 12 items passed, 689 s
   PASS  constrained  19 of 19 items passed, 849 s
   PASS  exceptions   3 of 3 items passed, 849 s
   PASS  clocks       16 of 16 items passed, 849 s
   PASS  sdc          21 of 21 items passed, 849 s
   PASS  gatesim      24 of 24 items passed, 875 s
   PASS  power        4 of 4 items passed, 1074 s
   PASS  macros       19 of 19 items passed, 1198 s
   PASS  routing      6 of 6 items passed, 1348 s
   PASS  ir           2 of 2 items passed, 1516 s
   PASS  lvs          13 of 13 items passed, 1635 s
   PASS  mutants      2 of 2 items passed, 1978 s
   PASS  rtl          7 of 7 items passed, 2009 s
   PASS  drc          3 of 3 items passed, 3830 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       2 of 2 items passed, 124 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS trch_mux: 30 passed; not applicable: frozen, rebuilt, levels, record

Its figures: setup +0.330 ns (func, slow corner, u_tti.rb3[0] to
u_mux.fifo_w0[5]), hold +0.098 ns (shift, fast corner), 81.16 mW on the
workload at the typical corner, static drop 0.507% (6.09 mV) on VDD and
0.462% (5.55 mV) on VSS, 5.50 coded bits a cycle, egress latency 7 cycles,
79,359 cells with buffers and ties aside (84,325 from synthesis), lines
96.96% and branches 94.58% covered, mutants 26 of 30 and 17 of 20. The rtl
check proved 12,465 of 12,495 registers' next states and every output,
clock, reset and macro input; 30 of 40,358 compare points (among them
g_lane[0].u_lane.cd_active, rec_base[10] and the loader's CRC registers) rest
on 20,000 random cycles, with no difference in 64 runs. runs/signoff.csv holds
the recorded figures.

The second sign-off run of ``make signoff`` (power and ir with the BIST
activity) passed both: 79.98 mW and 0.473% (5.68 mV) on VDD, 0.442% on VSS.
The project's own checks then gave:

.. code-block:: text

   views readback: 9 passed, 0 failed
   SCAN PASS
   XPROP PASS: 20 control outputs known in 1200 clk cycles and 246 jtag_tck cycles after reset   (netlist and RTL)
   bist-fault-sim: PASS, fail bits 9 to 14 and no others on build/trch_mux/final.v
   FAIL: clk skew among registers 0.261 ns at the slow corner, limit 0.25 ns
   layout checks: 4 passed, 1 failed

so ``make signoff`` exited with status 2, on the layout check's clock skew
alone. The other layout figures: utilization 54.34% at the floorplan (ceiling
63%), spare cells 1.44% of the logic instances with the farthest cell 141.9 um
from a group, decap in 70.1% of the free row area, memory clock lead 0.503 to
0.606 ns at the slow corner and 0.206 to 0.257 ns at the fast one, clk skew
0.124 ns at the fast corner.

Strict antenna deck
-------------------

The kit's antenna deck with diodes counted only where they sit on the net
itself (the stricter copy that ``signoff help closing`` gives, made with sed
into a folder outside the repository and run with KLayout, 34 minutes, one
thread) found no violation in any of its 31 rules on the final GDS of this
layout (same DEF as above), nor on the GDS of the layout of commit 30806aa.
It is not one of the project's scripted checks and was run outside make.

Non-default rule on the clock tree
----------------------------------

The clk skew of 0.261 ns came mostly from routing: the tree builder reported
121.7 ps of its own and up to 116.4 ps more from routing. Two changes were
each built from the spare-cell stage to the ECO (copies of the stage scripts
with the option changed, THREADS = 8, in folders outside the repository) and
measured with scripts/check_clocks.tcl at the slow corner:

.. list-table::
   :header-rows: 1

   * - clock tree options
     - clk skew (slow)
     - memory lead (slow)
     - func setup, slow
     - func hold, fast
   * - -max_skew 0 (commit 106e629)
     - 0.261 ns
     - 0.503 to 0.606 ns
     - +0.562 ns
     - +0.088 ns
   * - -max_skew 0 -apply_ndr full
     - 0.219 ns
     - 0.486 to 0.592 ns
     - +0.597 ns
     - +0.088 ns
   * - -max_skew 0 -sink_clustering_max_diameter 60
     - 0.218 ns
     - 0.464 to 0.619 ns
     - +0.405 ns
     - +0.092 ns

The tree with the non-default rule on every level above the registers is the
same tree (121.7 ps by the builder), routed on wider wires; the router left
no violation. It was taken (commit 75e86fb). The smaller cluster diameter
gave the same skew at 0.19 ns less setup slack.

Whole sign-off of the layout with the rule
------------------------------------------

``make THREADS=8 signoff`` ran again from a clean clone, of commit 75e86fb
(build/ a link to an empty folder). Its final DEF has the same sha256
(fe953035...) as the experiment's layout above. The whole sign-off
(``--record``) ended::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 15 s
   PASS  structure    6 of 6 items passed, 39 s
   PASS  equiv        6 of 6 items passed, 119 s
   PASS  placement    3 of 3 items passed, 123 s
   PASS  antenna      1 of 1 items passed, 169 s
   PASS  crossings    9 of 9 items passed, 225 s
   PASS  grid         7 of 7 items passed, 249 s
   PASS  bench        16 of 16 items passed, 336 s
   PASS  parasitics   3 of 3 items passed, 675 s
   PASS  electrical   19 of 19 items passed, 680 s
   PASS  slack        39 of 39 items passed, 686 s
   PASS  corners      12 of 12 items passed, 720 s
   PASS  coverage     3 of 3 items passed, 766 s
   PASS  constrained  19 of 19 items passed, 797 s
   PASS  exceptions   3 of 3 items passed, 797 s
   PASS  clocks       16 of 16 items passed, 797 s
   PASS  sdc          21 of 21 items passed, 797 s
   PASS  power        4 of 4 items passed, 820 s
   PASS  lvs          13 of 13 items passed, 1316 s
   PASS  gatesim      24 of 24 items passed, 1362 s
   PASS  routing      6 of 6 items passed, 1537 s
   PASS  ir           2 of 2 items passed, 1549 s
   PASS  macros       19 of 19 items passed, 1549 s
   PASS  mutants      2 of 2 items passed, 2090 s
   PASS  rtl          7 of 7 items passed, 2323 s
   PASS  drc          3 of 3 items passed, 4123 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       2 of 2 items passed, 143 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS trch_mux: 30 passed; not applicable: frozen, rebuilt, levels, record

Its figures: setup +0.473 ns (func, slow corner, u_tti.rb3[0] to
u_mux.fifo_w0[31]), hold +0.085 ns (shift, fast corner), 80.94 mW on the
workload at the typical corner, static drop 0.537% (6.45 mV) on VDD and
0.459% (5.51 mV) on VSS, 5.50 coded bits a cycle, egress latency 7 cycles,
79,359 cells with buffers and ties aside, lines 96.96% and branches 94.58%,
mutants 26 of 30 and 17 of 20. The rtl check proved 12,466 of 12,495
registers' next states and every output, clock, reset and macro input; 29 of
40,358 compare points rest on 20,000 random cycles, with no difference in 64
runs. runs/signoff.csv holds the recorded figures, which replace those of
commit 4b6556c.

The BIST power and ir run passed (79.79 mW, 0.510% on VDD). The own checks
gave: layout checks 5 of 5 (clk skew 0.219 ns slow and 0.111 ns fast, memory
lead 0.486 to 0.592 ns slow, spare cells 1.45%, decap 70.2%), scan-sim,
xprop-sim on the netlist and the RTL, and bist-fault-sim pass; the views
readback passed 8 of 9 and failed on func setup at the slow corner::

   readback: FAIL func slow setup    0.5995 ns, flow    0.597 ns

2.5 ps from the flow's report, where 2 ps are allowed, so ``make signoff``
exited with status 2 (100 minutes) after SIGNOFF PASS. The cause is in the
next section.

Views readback and the timers' delay models
-------------------------------------------

The worst func setup path at the slow corner was reported by both timers
from the build above (scripts outside the repository, not committed): the
flow's timer on ``12_eco.odb`` with ``12_eco.spef``, and the open timer on
the views' netlist and SDC, once with the views' SPEF files and once with ``12_eco.spef`` in
their place. Both SPEF choices gave 0.5995 ns in the open timer, so the
repeated extraction was not the cause. Both timers named the same path (to
``g_lane[1].u_lane.u_tintlv.s2_offset[12]``) with the same required time.
Every stage agreed within 0.3 ps except one mux, whose A0 to X delay read
0.3466 ns in the flow and 0.3442 ns in the open timer, with the same input
slew, load and table value (0.32786 and 0.32782 ns before the 1.05 derate in
``report_dcalc``).

The flow's timer by default times the inputs of a gate that carry one signal
as switching together (``set_joint_inputs 1``), and the open timer times
them one by one. With ``set_joint_inputs 0`` in a copy of the report script
the flow read 0.5990 ns, 0.5 ps from the readback. Commit 9aadb13 has the
slack report also write each corner's figures with the inputs timed one by
one, and the readback compares against those and prints the usual figures
beside them. The 2 ps tolerance is unchanged, and the flow's own figures
(and the tree, repair and ECO steps) still use the joint-input model. The
2.6 ps miss of the first layout above is likely the same, but its build was
not kept.

On the build of 75e86fb the changed readback passed both modes. It was also
run against that build's old report, which has no such lines, and against a
copy whose func slow line was changed from 0.5990 to 0.5960 ns; it failed
both times::

   Error: readback_timing.tcl, 61 readback: no func slow line with the inputs one by one in .../12_eco_slack_func.rpt
   Error: readback_timing.tcl, 64 readback: 1 slack figures differ from .../bad_func.rpt by more than 0.002 ns

Whole sign-off of commit 8b694b7
--------------------------------

``make THREADS=8 signoff`` ran from a clean clone of commit 8b694b7 (the
readback change above and the design review's S11 case, which changes the
bench but no bench run of the sign-off) in 97 minutes. The flow rebuilt the
same layout: ``final.def`` has the same sha256 (fe953035...) as the build of
75e86fb, and the GDS differs only in its date records. The whole sign-off
ended in SIGNOFF PASS with 30 checks passed and every figure of
runs/signoff.csv unchanged; the BIST run gave 79.79 mW and its drop passed
again. Every own check passed, the views readback 9 of 9::

   readback: flow func slow with the inputs switching together: setup 0.597 ns, hold 0.252 ns
   readback: pass func slow setup    0.5995 ns, flow    0.5990 ns
   readback: pass func slow hold     0.2519 ns, flow    0.2518 ns
   readback: pass func fast setup    2.9283 ns, flow    2.9283 ns
   readback: pass func fast hold     0.0880 ns, flow    0.0880 ns
   readback: pass shift slow setup    2.1829 ns, flow    2.1824 ns
   views readback: 9 passed, 0 failed

together with scan-sim (nine chains), xprop-sim on the netlist and the RTL,
bist-fault-sim (fail bits 9 to 14) and the layout checks (5 of 5, clk skew
0.219 ns slow). ``make signoff`` exited with status 0.

Each timing model is written in a run with only its corner loaded. In the
func models of this build the first clock-to-output value of eg_valid (rising,
least slew and load) is 1.049 ns fast, 1.548 ns typical and 2.424 ns slow, so
the fast model does not carry the slow corner's delays.

The strict antenna deck (the kit's antenna deck with diodes counted only on
the net itself, made with sed outside the repository as before, KLayout, one
thread, 37 minutes, 5.5 GB) found no violation in its 31 rules on the GDS of
the build of 75e86fb, whose DEF is the one signed off here.


What is open
------------

* Seven mutants survive (``mutants.rst``), within the sign-off's bars.
* 29 compare points of the rtl check rest on random cycles.
* The ECO stage still reads its constraints before the extracted parasitics,
  so its repairs take the port budgets' reference register as chosen without
  them. Changing that changes the layout, and was not done.
* Throughput of whole TTIs sent back to back (design review S8, S9) is 3.90
  and 3.87 coded bits a cycle (``review_traffic.rst``), not fixed.
* Timing of the block inside the chip was not run.
* The strict antenna deck is not one of the scripted checks and was run
  outside make.
