Metal-only ECO 1: lane choice by load
=====================================

ECO 1 changes how ingress chooses a lane for a new TTI, on release 1.2's
routed database (commit 417dfbc) and on metal alone. An idle lane is still
taken first, the lowest one. With no lane idle, the free lanes are ranked: a
lane with a free eighth in its code-block memory before a lane with none, then
the fewest TTI descriptors, and among equal lanes the choice starts at the
lane after the last one chosen (cmd_lane_q). Release 1.2 took the lowest free
lane, so whole TTIs sent back to back (design review S8) gave lane 0 twice the
work of lanes 1 and 2. The change is eco/lane_choice.patch, and ``make eco1``
lays it onto the spare cells of release 1.2's layout (flow/eco_*.py,
flow/eco1_*.tcl, eco1.mk). The layout is judged by signoff/trch_mux_eco1.toml.

The figures below come from the build of commit 89349b9 in which ``make
signoff`` rebuilt release 1.2 and then the ECO (runs/release_1_3.rst). A
development build of the same commit in another folder gave the same final
DEF of the ECO (sha256 074f8227...), and the figures marked as from it were
made there.

How the ECO is made
-------------------

``make eco1`` runs these steps, each kept in build/trch_mux_eco1 and redone
when the content of its inputs changes:

#. A copy of the repository gets the patch and a design.json of its own
   (src/). Synthesis reads the patched RTL with release 1.2's script and
   settings (63,446 cells against 63,147, the same 12,515 registers).
#. The equivalence checker compares that netlist with release 1.2's synthesis
   register by register. It finds two registers whose next state differs,
   ``u_ingress.cmd_lane_q[0]`` and ``cmd_lane_q[1]``, and every other compare
   point equal (44,573 compared).
#. flow/eco_patch.py walks back from the two registers' data inputs through
   the new netlist and stops at every net whose value it finds on a net of
   release 1.2's routed netlist, or its complement. Values are compared over
   8,192 random states of the registers, memories and inputs, drawn in slices
   of their own bias so that a net that is rare at even odds (all eight
   record bits of a lane 0, say) still takes both values. A net that is
   nearly constant over all the states is never matched. The walk keeps 65
   gates of the new netlist, and the 81 nets where it stops are 75 nets of
   the routed design or their complements.
#. Synthesis maps those 65 gates onto the spare groups' gate types alone
   (tools/eco_map.tcl): 68 nand2, 46 nor2 and 32 inv, eleven levels deep.
#. flow/eco1_timing.tcl times release 1.2's layout: the arrival at each
   tapped net and the required time at cmd_lane_q.
#. flow/eco_spares.py puts each gate on a free spare of its type. A first
   choice takes the nearest spare, then gates move or swap between spares
   while the weighted wire length falls, each net weighted by how close the
   worst path through it comes to the required time. Spares under clock
   wiring are left out (66 of 1,143), and a tapped net whose driver would
   exceed the fan-out limit of 8 reaches the patch through a spare buffer (2).
#. flow/eco1_edit.tcl connects the spares and the two D pins in release 1.2's
   database and takes the wires off every net whose pins changed (288 nets:
   the patch's own, the tapped nets, the tie nets that lost spare inputs and
   the two old D nets).
#. flow/eco_hold.py turns every other routed net into special wiring, so that
   the router treats it as fixed metal, and frees the nets whose Metal1 or
   Metal2 lies on a taken spare (143). Clock nets are held wider by twice
   their non-default rule's extra spacing. flow/eco1_route.tcl routes the
   431 free nets globally and in detail, and the routes are spliced into the
   edited layout. The frozen check counts 409 nets whose wiring differs
   from release 1.2's.
#. flow/eco1_final.tcl reads the result, checks antennas, slew, capacitance
   and fan-out, writes the database, netlists and parasitics, and the
   equivalence checker proves the ECO's netlist equal to the patched
   synthesis, register by register, with scan_en at 0.

The dead gates of the old choice stay in place with their outputs unloaded.
No cell is added, moved, resized or removed, and no spare flip-flop is used.

Spare cells taken
-----------------

148 spares in 40 of the 127 groups: 68 sg13g2_nand2_2, 46 sg13g2_nor2_2,
32 sg13g2_inv_2 and 2 sg13g2_buf_2. runs/eco_1_spares.csv lists each with
its place and its distance to the nearest and farthest cell on its nets;
flow/eco_spares.py writes it (build/trch_mux_eco1/spares_used.csv), and it is
copied from the build named above. The median spare is 8 um from the nearest
cell on its nets and 392 um from the farthest, and the longest reach is
1,012 um, from a gate of the ranking near ingress to a lane's record logic.
The spare check of the layout checks counts by connection: 1,249 spares stay
free, 1.54% of the 81,185 logic instances (target 1.5% +- 0.25), and no logic
cell is farther than 143 um from a group with a free spare.

Frozen check
------------

The [frozen] table of trch_mux_eco1 starts from release 1.2's final DEF as
make rebuilds it (sha256 8af15041..., the same in every clean build)::

   PASS  frozen       10 of 10 items passed
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=409

Ports, pins, pin order, outline, clock tree and base layers are unchanged,
and so are TopVia1, TopMetal1, TopVia2 and TopMetal2. Metal1 is not listed:
the new routes reach the cells' pins through Via1, whose Metal1 landing the
check counts as a Metal1 change, though the Metal1 mask itself does not
change (below).

Masks
-----

scripts/compare_gds.py XORs the ECO's GDS with release 1.2's, layer by
layer (``make eco1-masks``)::

   masks: changed Metal2, Metal3, Metal4, Metal5, Via1, Via2, Via3, Via4
   masks: unchanged interconnect layers Metal1, TopMetal1, TopMetal2, TopVia1, TopVia2
   masks: PASS, no base layer changed

Eight masks change. Wells, active, poly, implants and contact, and the active
and poly fill, are identical, since the fill of those layers follows the
cells alone. The metal fill is drawn again by the same script on every
layer, and it comes out changed only on Metal2 to Metal5, whose routes
changed. On a copy of the ECO's GDS with one Activ square added, the compare
fails (scripts/compare_gds_selftest.py)::

   masks: FAIL, base layers changed: layer 1
   masks selftest: PASS, the compare failed on the damaged GDS

Antennas
--------

No new net needed a repair on the ECO's final layout: the router's antenna
check of the whole layout found 0 violations, the sign-off's antenna check
passed, and the kit's antenna deck with diodes counted only on their own net
found no marker on the ECO's GDS (31 rules, runs/release_1_3.rst). No diode
was placed. The global router cures an antenna on its
own routes by a layer change near the input pin, and in earlier builds of
this flow it did so on one to three new nets. The route step's own count
(``eco route: 43 antenna violations``) covers the held clock nets, which the
scratch database holds widened, and not the new nets; every net that it
lists is a clock net, and none of them is rerouted.

Timing of the new paths
-----------------------

Sign-off timing of the ECO's layout, func mode (development build):

.. list-table::
   :header-rows: 1

   * - path
     - slow corner
     - typical corner
     - fast corner
   * - setup into cmd_lane_q[0]
     - +0.919 ns
     - +3.870 ns
     - +5.411 ns
   * - setup into cmd_lane_q[1]
     - +1.100 ns
     - +3.970 ns
     - +5.508 ns
   * - hold into cmd_lane_q[0]
     - +1.532 ns
     - +0.862 ns
     - +0.501 ns
   * - whole design, setup
     - +0.239 ns
     -
     -
   * - whole design, hold
     -
     -
     - +0.101 ns

The worst setup path of the block moved from +0.760 ns to +0.239 ns, onto
lane 1's record logic: the patch taps record and descriptor registers of the
lanes, and the added load slows their other paths. The worst hold path is a
memory input, as in release 1.2.

The first builds of this flow missed setup. Three changes brought it in:

.. list-table::
   :header-rows: 1

   * - build
     - flow's setup, slow
     - sign-off setup
   * - ranking written as a chain in the RTL, 30 levels on spare types
     - -21.76 ns
     - not run
   * - ranking as pair compares, 11 levels, nearest spares
     - -0.52 ns
     - not run
   * - moves and swaps by wire length
     - +0.34 ns
     - -0.237 ns
   * - weighted by path lateness, base layout's arrivals
     - +0.36 ns
     - +0.166 ns
   * - clock nets held at their rule's spacing
     - +0.28 ns
     - +0.239 ns

A false match was caught on the way: a net of the new netlist that random
states never set matched the scan enable tree (0 under the functional
constant), and the proof failed at once, naming the spare inverter that took
it. Nearly constant nets have been excluded from matching since. Holding the
clock nets as plain special wiring let new routes run beside them at the
least spacing, and the clk skew read 0.278 ns against the 0.25 ns of the
layout checks; held at their rule's spacing, it is 0.224 ns, as in release
1.2.

Traffic before and after
------------------------

.. list-table::
   :header-rows: 1

   * - traffic
     - release 1.2
     - ECO 1
     - run
   * - S8, twelve whole K = 2,000 TTIs back to back
     - 3.90
     - 5.70
     - review case review_s8; the bench's lanes run (FIGURE
       back_to_back_coded_bits_per_cycle, fails below 5.4)
   * - S9, eight whole K = 4,496 TTIs back to back
     - 3.87
     - 5.09
     - review case review_s9
   * - E1 mix, convolutional TTIs around one 384 kbps turbo TTI
     - 4.18
     - 4.24
     - review case review_e1
   * - sustained workload
     - 5.50
     - 5.50
     - the bench's workload run (bench_coded_bits_per_cycle)

Coded bits a cycle; the review cases are recorded in runs/review_traffic.rst.
The bench's lanes run on release 1.2's RTL fails the S8 floor (3.90) and its
three lane_busy records, and passes on the patched RTL.

What was not done
-----------------

- S9 stays below 5.4 (5.09); no figure is set for it.
- cmd_lane_q is loaded at every TTI header, so a TTI that takes no lane also
  moves where the rotation starts. This is how the RTL behaves and how the
  interface specification now describes it; no case tests a tie right after
  such a TTI.
- lane_room is a reduction over the code-block records, not a register of
  its own, so "the keys come from registers" holds only loosely.
- The S8 phase and the lane_busy records of the bench are written for three
  lanes; with another lane count the case generator leaves them out.
- The metal fill is redrawn on every layer by the release's own script rather
  than on the changed layers alone; the compare above shows that it changed
  only on the layers whose routes changed.
- The mutants check of trch_mux_eco1 left survivors of the same kinds as
  release 1.2's (runs/mutants.rst), none in the new choice logic.
