ECO 3: frame builds at their turn while cell writes are checked
===============================================================

The interface gives a frame build U + 9T + 5T' + 46 cycles from its turn in
the queue, and sets no limit on how often the MAC sends cell writes. Release
1.4's build queue popped a build only in a cycle with no cell write in any of
the three stages of its check (``cwa_valid``, ``cwb_valid``, ``cwd_store`` in
rtl/tm_mux.sv). A cell write is three words, so cell writes sent back to back
put a header in every third cycle and keep one stage busy in every cycle: a
queued build then waited until the writes stopped, and a frame that was due
meanwhile was answered as unbuilt. Any burst of cell writes at a build's turn
lengthened the build by the time they took.

The hold kept the pending set from changing between the activation test
(state ``S_START``, which registers ``promote`` from ``pend_valid`` and
``pend_act``) and the copy a cycle later (``S_SELECT``, which reads
``pend_*``). Of the three stages, only a write stored at the end of the
``S_START`` cycle does that: one stored earlier is seen by the test, and one
stored at the end of ``S_SELECT`` is written after the copy has read the old
set (its ``pend_valid`` assignment comes after the clear of a promotion, so
it stays pending). The overlap check of a write against the other cells'
regions reads regions that a build's ``S_SELECT`` can only shrink, so it
needs no hold either.

The change
----------

eco/build_queue.patch, applied by make after eco/lane_choice.patch and
eco/tap_update.patch to a copy of the tree (build/trch_mux_eco3/src):

- ``q_pop`` no longer waits for cell writes.
- The activation test takes a write of the building cell that is stored in
  the same cycle (``cwd_store`` with ``cwd_cell == b_cell``) as the pending
  set: valid, with that write's activation CFN. The copy a cycle later reads
  that write from ``pend_*``, so test and copy agree.

A build therefore applies a cell write whose last word was taken at least
four cycles before its turn; with no build ahead, the turn is two cycles
after the edge that samples the slot-0 request. The interface document says
so, and says that a build takes its turn whatever ingress carries.

Tests
-----

The patch adds the build turn checks to the bench (``+test=build_turn``
alone, and inside both reset runs, since the sign-off command takes at most
twelve bench runs). Cell 0 has U = 1,320, one TrCH and no TTI, so T = 1,
T' = 0 and its frames are all DTX; each case starts after a reset.

.. list-table::
   :header-rows: 1

   * - case
     - check
   * - no cell writes, slot-0 request of frame m at edge r
     - frame m + 1 served at edge r + U + 9T + 48; answered as unbuilt at
       r + U + 9T + 47 (a second build)
   * - 591 cell writes of cell 1, each disabling it, back to back, with the
       slot-0 request 100 edges after the first
     - s_axis_tready stays 1 (the writes take 1,773 consecutive edges);
       frame m + 1 served at r + U + 9T + 48
   * - four such cell writes, the slot-0 request 1 to 6 edges after the
       first header (six builds)
     - frame m + 1 served at r + U + 9T + 48
   * - a pending set P1 (TFCI 2AA, active from frame m + 1), then four cell
       writes P2 of cell 0 (TFCI 0F0, active from frame m + 100), the
       slot-0 request 0 to 8 edges after the first P2 header (nine builds)
     - frame m + 1 served at r + U + 9T + 48 with the current set's TFCI
       (155) when the first P2's last word is taken at r - 2 or earlier,
       else with P1's; never with P2's

The patch also makes the bench's ``bring_up_cell`` sample its slot-0 request
two edges after the cell write's last word, the earliest edge at which the
write counts. It sampled it one edge after, which only the hold covered: on
the mended RTL the bist run and both reset runs failed there, and one more
cycle of wait fixed them.

Runs in the development copy (tb/run.sh and the test scripts of the copy):

- Release 1.4's RTL with the new bench: the reset run ends in BENCH FAIL with
  66 failed checks, all in the build turn checks: 591 writes, four writes at
  +3 to +6, and the pending set at +3 and +4, each answered as unbuilt at the
  stated end. ``+test=build_turn`` alone fails the same way.
- The mend without the same-cycle store in the activation test (only
  ``q_pop`` changed): the pending case at +4 sends P2's TFCI (0F0), the mix
  that the hold prevented, and the run fails.
- The mend: every bench run passes, among them both reset runs and
  ``+test=build_turn`` (45 slot requests, 50,389 clk cycles). The power case's
  activity run on peak.hex passes with the first build from cycle 645 to 2,905
  of the window, as in release 1.4, so the sign-off's power window
  (295,621 to 314,013 ns) is unchanged. The unit benches (back, front 3 of 3,
  infra 29 of 29) and the review traffic (5 of 5) pass.

In the whole sign-off of trch_mux_eco3 the bench passed 16 of 16, and the
gatesim check ran both reset runs, with the build turn checks, on the
synthesised and on the final netlist (24 of 24); coverage and mutants passed
(release_1_5.rst, mutants.rst).

Layout
------

``make eco3-gds`` built the copy from synthesis to the GDS with the main
flow's scripts and settings: 66,241 cells from synthesis, 12,516 registers,
51.85% utilization at the floorplan (release 1.4: 51.82%). Slack of the
flow's own reports, slow corner, func mode, and the worst hold of either
corner:

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ns)
     - hold (ns)
   * - clock tree
     - +1.009
     - +0.095
   * - global route
     - +0.799
     - +0.079
   * - detailed route
     - +0.436
     - +0.023
   * - ECO
     - +0.436
     - +0.102

The worst func setup paths at the ECO stage end on the enables of ingress
clock gates (``u_ingress.clockgate$_81/GATE``, +0.44 ns); release 1.4's ended
in lane 2's interleaver (+0.87 ns). The frame builder's paths are not among
the worst. Global placement ended with an overflow of 0.0992, and global
routing with 108 tracks over on 83 gcell edges after its repair (release
1.4: 24 on 24); detailed routing ended with 0 markers and 0 antenna
violations. In shift mode the ECO stage reads +2.103 ns of setup at the slow
corner (release 1.4: +0.423 ns). The final DEF's sha256 begins 36bf78c2;
release 1.2's layout, which the frozen check reads, kept its own (8af15041).
