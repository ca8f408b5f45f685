Design review
=============

The plan was reviewed before design work, from the requirements and the
plan alone, by working concrete cases through it. A second review later
added cases S1 to S6, and a review of the code-block memory in eighths, from
the requirements, the plan and the interface specification alone, added S7
to S12. The clock gates that synthesis infers for the load enables brought
S13 to S18, and the layout of the clock-gated design S19 to S21. The first
metal-only ECO, which makes ingress choose among free lanes by load on
release 1.2's routed database, was reviewed from its plan and the interface
specification of release 1.2 and added E1 to E5. Each row gives the failing
case, its severity, the fix now in the specification or the reason for none,
and the test or run that covers it. Bench runs are named by their plusargs
(see the testbench guide); "case" names a generated script in tests/cases.
The runs that cover E1 to E5 were made on the ECO's patched RTL and layout
of release 1.3 (runs/eco_1.rst, runs/review_traffic.rst,
runs/release_1_3.rst).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Four lanes hold TTIs that each wait for a second block. The first
       block of a fifth TTI holds s_axis_tready low, and the blocks that
       would free a lane are queued behind it.
     - high
     - At most LANES TTIs open at once, as an interface rule. A first block
       that finds no free lane is discarded to tlast with no_lane. Ingress
       waits only for room in a lane that is already working.
     - case errors (five open TTIs)
   * - R2
     - An idle TrCH (TF0) sends no block, so its region keeps stale bits or
       every idle TTI is flagged missing.
     - high
     - A TTI header with no blocks. Its frames carry DTX over the fixed
       allocation with no flag and no lane.
     - case cells (empty TTIs on a convolutional and a turbo TrCH)
   * - R3
     - A TFCI written for frame m + 1 during frame m changes the codeword of
       the remaining slots of frame m.
     - high
     - Cell parameters carry an activation CFN, are copied into a shadow set
       per frame buffer at build start, and egress reads only the shadow.
     - case cells (TFCI and U change at an activation CFN, every slot
       checked)
   * - R4
     - Two cells at SF 8 need 570 frame-buffer words of 512.
     - high
     - At most 512 words over all cells. A cell write over the budget is
       rejected with cfg_reject.
     - case errors (over budget)
   * - R5
     - A packing register per first-interleaver column stalls a lane with
       F = 8 and repetition.
     - medium
     - TTIs are stored in rate-matching order, 32 bits a word. First
       interleaving happens when the frame is built.
     - case workload (coded_bits_per_cycle)
   * - R6
     - A TTI that arrives one frame late goes out one frame late with no
       error.
     - high
     - The TTI header carries its first frame's CFN. A TTI outside its
       window is discarded with tti_early or tti_late.
     - case errors (early and late TTI)
   * - R7
     - The block after a 4,224-bit turbo block overwrites its last bits
       while they are still read.
     - medium
     - A block loads only into eighths of the memory whose blocks have
       been read to their last bit. Assertions in the lane check that a new
       block lies on free eighths (alloc_apart) and that the two ports never
       meet on one address while one writes (port_apart).
     - case turbo (5,114-bit block then short blocks), lane unit benches
       lane_queue and lane_queue_stalls, both lane assertions
   * - R8
     - rst_n alone in mid-packet turns a payload word into a header.
     - medium
     - Header sync code and parity. After a reset, and after a failed check,
       ingress discards words to tlast unless the first is a valid header.
     - test=reset (mid-packet, first cycle after reset)
   * - R9
     - The sign test misses e = 0, so a bit that must be punctured is kept.
     - high
     - The error register holds e - 1, so its sign bit means e is at most 0.
     - case turbo (e-ini = e-plus = 10, e-minus = 5), case conv
   * - R10
     - Repetition above two copies was rejected, though TS 25.212 allows it.
     - medium
     - A bit that needs another e-plus holds the input for a cycle.
     - case conv (516 bits to 1,200)
   * - R11
     - Back-to-back macros put their Metal2 shapes 50 nm apart against a
       210 nm rule.
     - high
     - No two macros touch, every pair stands at least a halo apart.
     - floorplan check in CI, DRC on the first GDS
   * - R12
     - The six 512x64 macros and their channels do not fit a 1,480 um core.
     - high
     - Outline from the first synthesis. The floorplan script checks the
       column height against the core.
     - floorplan script, global-route overflow of the first placement
   * - R13
     - Macro input hold of up to 1.0 ns at the slow corner.
     - medium
     - Each macro's clock arrives about 0.5 ns before the registers around
       it.
     - hold slack at both corners after the clock tree
   * - R14
     - The TAP had no way to attach the chip's boundary register.
     - medium
     - jtag_bsr_ ports carry the boundary register's controls and serial
       return.
     - test=tap (boundary-register model)
   * - R15
     - A_DOUT has arcs only from A_CLK, so BIST reads on a separate clock
       branch are timed wrongly.
     - low
     - A_CLK and A_BIST_CLK share one net in the wrapper.
     - BIST run on the final netlist, func slack
   * - R16
     - Four single-block turbo TTIs load one lane after another and the
       throughput figure falls to 6.8.
     - medium
     - The burst gives every lane work, the first block may load through
       both ports, and the window ends at the STATUS read that shows every
       lane idle.
     - case workload
   * - R17
     - The cell estimate was below the plan's own registers.
     - medium
     - Estimate raised to 0.65 to 0.75 mm2, outline from the first
       synthesis.
     - cell count at the first synthesis in the run records
   * - S1
     - A second block of a TTI is discarded for a bad header. Its lane
       waits for a last block that never comes, and after four such errors
       no lane is free until reset.
     - high
     - The next TTI header of the TrCH closes the open TTI (tti_closed), a
       wrong-length packet closes its TTI, and the first frame's build
       closes a TTI still being written. Each close frees the lane.
     - case errors (four discarded blocks in a row, then normal traffic)
   * - S2
     - Scan shift through the TAP's instruction register loads EXTEST at
       random, so jtag_bsr_mode hands the pads to the boundary register.
     - high
     - Every jtag_bsr_ output is forced to 0 while scan_mode is 1, after
       the registers.
     - test=tap (scan_mode with EXTEST loaded)
   * - S3
     - A TTI that starts in time but finishes late is built with old data in
       its later words, and its region is then written by two lanes.
     - high
     - At the first frame's build a TTI still being written is closed: its
       frames carry DTX, tti_late is set and the lane stops writing.
     - case errors (TTI still writing at its first build)
   * - S4
     - A cell's frame-buffer region moves onto words that another cell's
       frame on air still uses. The total stays within 512, so the budget
       check passes.
     - high
     - A cell write is rejected if its region overlaps another cell's
       current, pending or shadow region.
     - case errors (overlapping region)
   * - S5
     - Single-block TTIs all go to lane 0, because a lane counts as free as
       soon as its last block is taken.
     - medium
     - Ingress takes the lowest idle lane with an empty code-block memory
       first, and a working lane only when there is none.
     - case lanes
   * - S6
     - March C- on all memories at once makes 3.4 times the workload's
       accesses to the 512x64 column, and its IR drop is never checked.
     - medium
     - BIST runs the groups one after another and each 512x64 memory
       alone. The static drop with BIST activity is to be checked against
       the same limit.
     - test=bist; ``make signoff`` measures the static drop with the BIST
       run's activity on the final layout: 0.510% on VDD at 79.8 mW in the
       build of commit 8b694b7, within the limit
   * - S7
     - Two turbo blocks of K = 4,682 (three blocks of 3,097 bits with a
       24-bit CRC) each need the whole memory, and word 48 of the second
       transport block holds the end of the first code block and the start
       of the second. If that word waited for the second block's place, the
       first block would never be complete and ingress would stop.
     - high
     - None needed in the RTL: the loader takes the word and keeps the rest
       until the next block is placed. The specification now says so.
     - case review_s7 of ``make review-traffic`` (tests/review), at the
       largest frame (U = 16,380): BENCH PASS. Not one of the sign-off's
       bench runs
   * - S8
     - Back-to-back single-block turbo TTIs of K = 2,000, each sent whole:
       ingress gives the next TTI to the lowest working lane, which soon
       holds three TTIs, and the last-word hold then stops the stream while
       the other lanes run dry. The review's cycle model gave 4.00 coded
       bits a cycle.
     - medium
     - Not fixed in release 1.2. Choosing the working lane that holds the
       fewest TTIs, and holding the last word only when no lane would be
       free, gave 5.81 in the same model. The first metal-only ECO chooses
       the lane by load and keeps the hold (E1 to E4).
     - case review_s8 of ``make review-traffic``: 3.90 coded bits a cycle
       on the RTL, lane 0 busy 98.9% of the window and lanes 1 and 2 50.9%
       (runs/review_traffic.rst)
   * - S9
     - Large turbo blocks (K above 4,096) get no double buffering, and a MAC
       that sends one TTI at a time reaches about 2.2 coded bits a cycle
       in the review's model.
     - medium
     - The plan now states that the goal of 5.4 holds for the testbench's
       sustained workload and that the specification sets no figure for
       other traffic.
     - case review_s9 of ``make review-traffic``: 3.87 coded bits a cycle
       on the RTL (runs/review_traffic.rst)
   * - S10
     - The plan still named the RTL of commit 7e13fb1 as frozen and gave its
       cell counts and the four-lane goal of 7.2.
     - medium
     - The plan names the change's commit and gives its cell and flip-flop
       counts on the same basis as before.
     - text
   * - S11
     - The last word of a TTI waits until the lane's oldest TTI has been
       coded, but a TTI closed by tti_late is never coded.
     - low
     - The hold ends once the lane holds fewer than three TTIs, as the RTL
       already does, and the specification now says so.
     - case review_s11 of ``make review-traffic``: BENCH PASS, with the lane
       monitor showing lane 0 hold the last word until the build closed its
       TTI (runs/review_traffic.rst). Not one of the sign-off's bench runs
   * - S12
     - Nothing said when the encoder may start a block, so a read of a word
       not yet written did not follow from the allocation rule, and one
       sentence said a lane takes another TTI only once its oldest is coded,
       against the rule that a lane holding two takes a third.
     - low
     - The specification now says that the encoder starts a block only once
       its last bit is written (as the RTL's record flag does) and that only
       a lane holding three TTIs waits.
     - lane unit runs of the code-block memory in eighths
   * - S13
     - Synthesis ties the test input (SCE) of the gates that it infers low,
       so in scan shift the registers behind them would not clock and their
       chains would not shift.
     - high
     - The scan stage connects every inferred gate's SCE to scan_en and
       fails on a gate whose SCE is still tied.
     - the clock tree stage's check that scan_en reaches every SCE pin
       (13,892 of 13,892); ``make scan-sim`` through all nine chains on the
       final netlist; the sign-off's gatesim
   * - S14
     - Gated registers gain a gate stage of about 0.2 ns that free registers
       (memory wrappers' outputs, synchronizers, spare flip-flops) do not,
       and the tree builder balances the two only coarsely: the first routed
       tree spread the register clocks over 0.413 ns, above the 0.25 ns that
       the port budgets assume, and memory leads move with it.
     - high
     - A skew bound of 0.1 ns and register clock slews of 0.08 ns in the
       tree, and a skew and lead trim in the ECO stage
       (``flow/skew_trim.tcl``).
     - ``make layout-checks`` (clock skew and memory leads at both corners)
       on the final layout; runs/clock_gating.rst
   * - S15
     - Small banks: a gate costs more area than the multiplexers of one or
       two registers, a gated net of ten registers or fewer may get no tree,
       and the kit's fanout limit of 8 binds clock nets.
     - medium
     - Gates only for enables of four or more registers, at most eight a
       gate (``-min_bits 4 -max_bits 8``).
     - the synthesis log (SEQ-011) and ``scripts/enable_banks.py``;
       sign-off electrical (fanout) and clocks (slew)
   * - S16
     - With every register kept for the rtl check, the tool's help says a
       kept register's enable keeps its multiplexer, so inference might
       gate nothing.
     - high
     - Not the cause: the reset bounds written as exceptions, and rst_n,
       scan_en and scan_mode without input delays, stopped inference.
       Synthesis reads ``constraints/trch_mux_synth.sdc``, which writes them
       as input delays; the register policy stays.
     - the synthesis log: 1,370 gates for 9,454 bits; the sign-off's equiv
       and rtl checks, and ``make equiv`` with the gates proved as enables
   * - S17
     - The ECO stage read its constraints before the extracted parasitics,
       and a set_load read after a parasitics file is timed wrongly until
       the file is read again.
     - medium
     - The ECO stage and the slack reports read the parasitics, then the
       constraints, then the parasitics again.
     - the views readback against the flow's slack reports; sign-off slack
   * - S18
     - Each lane's gate opened on mbist_busy, so over the BIST run every
       register of a lane clocked and BIST drew 79.8 mW, as much as the
       workload, while the BIST power aim is 47.8 mW. With the inferred
       gates alone it drew 47.87 mW at commit 7c385e3, still over the aim.
     - medium
     - A second gate in each lane: the memories and their wrappers behind
       u_cg_mem, which opens on mbist_busy, and the rest of the lane behind
       u_cg, fed from it, which does not (design plan, "Clocks, resets and
       modes").
     - ``make signoff``'s BIST run and its bound of 47.8 mW
       (``scripts/check_figure.py``); the bench's test=bist and the unit
       lane benches; runs/clock_gating.rst
   * - S19
     - Both modes hold scan_en and scan_mode constant, so the router's timer
       gives their buffer trees no slew and the repairs never see them,
       while the sign-off reads those slews: one pin of the scan_en tree at
       2.546 ns against 2.507 ns.
     - high
     - The ECO runs its slew and capacitance repairs with that case analysis
       lifted, and reports the electrical rules both ways.
     - the ECO's closing electrical report; the sign-off's electrical check
   * - S20
     - Legalization moves a spare group whose grid point falls on a memory
       to the memory's edge, which left a cell 150.1 um from every group.
     - medium
     - The spare stage adds a group wherever a cell lies more than 145 um
       from every group.
     - the spare stage's own bound; ``make layout-checks`` (spare distance
       on the final layout)
   * - S21
     - Behind a lane's memory gate, the tree net on which a memory's clock
       buffer is hung can be a small buffer's that also drives the wrappers'
       registers, and the memory's buffer slowed those by up to 0.45 ns.
     - high
     - The clock tree stage sizes that net's driver so that its other loads
       keep their arrival.
     - ``make layout-checks`` (clock skew and memory leads); the clock tree
       stage's log
   * - E1
     - Whole TTIs sent back to back, with the lane chosen by descriptor
       count alone. A convolutional TTI (K = 164) goes to idle lane 0, a
       384 kbps turbo TTI (one block of K = 4,224, which fills the code-block
       memory for about 6,300 cycles) to idle lane 1, and another
       convolutional TTI to lane 2. The fourth TTI goes to lane 0, and the
       fifth then finds counts of 2, 1 and 1 and goes to lane 1. There it
       waits with ingress until about cycle 6,500, while lanes 0 and 2 are
       idle from about cycle 500 (some 12,500 idle lane-cycles). Release 1.2
       sends the fifth TTI to lane 0 and stalls for about 70 cycles.
     - medium
     - When no lane is idle, a lane with no free eighth in its code-block
       memory ranks after every lane with one. Lanes of the same rank are
       then ordered by the descriptors that they hold (ord_count), fewest
       first.
     - a case of this mix in ``make review-traffic`` (tests/review), run on
       the patched RTL, with its coded bits a cycle recorded in
       runs/review_traffic.rst against the figure of release 1.2: 4.24
       against 4.18, and 3.01 with the room key taken out
   * - E2
     - Turbo blocks above K = 4,096 sent one TTI at a time (S9). Every lane
       that is not idle holds one TTI, so the counts tie at 1, 1 and 1, and
       taking the lowest of equal lanes is the same as release 1.2's choice
       of the lowest free lane. The lanes share the TTIs 4, 2 and 2, and the
       figure stays at 3.87.
     - medium
     - Among lanes equal on both keys the choice rotates, starting from the
       lane after the last one chosen. cmd_lane_q already holds that lane,
       so no flip-flop is added.
     - case review_s9 of ``make review-traffic`` on the patched RTL, with its
       figure recorded in runs/review_traffic.rst: 5.09 against 3.87
   * - E3
     - The choice changes no data and no flag on the S8 traffic or the
       workload. Release 1.2 passes S8 at 3.90, a figure below its goal
       fails no run, and STATUS is compared under a mask that leaves out
       lane_busy. A mutant that reverses a comparison or ignores the counts
       would pass every run.
     - medium
     - The S8 traffic joins an existing bench run as a second measured phase
       (FIGURE back_to_back_coded_bits_per_cycle), and the run fails below
       5.4 coded bits a cycle. A record in which only the choice among equal
       lanes decides which lane_busy bit is still set when STATUS is read
       compares those bits with the model.
     - the back-to-back phase and the lane_busy record of the patched bench,
       and the mutants check of the sign-off configuration trch_mux_eco1:
       5.70 on the patched RTL, and the run fails on release 1.2's RTL (3.90)
       and on mutants that drop the rotation, the room or the count
       (runs/eco_1.rst)
   * - E4
     - The ECO's plan said that a held last word goes in once the lane's
       oldest TTI has been coded, and gave a full code-block memory as the
       cause of S8. The hold ends once the lane holds fewer than three
       descriptors, so a TTI closed with tti_late ends it too (S11). In S8
       lane 0 is stopped by the three-descriptor hold with six of its eight
       eighths in use, not by a full memory.
     - low
     - The design plan now gives the hold's release as the lane holding
       fewer than three TTIs, because its oldest has been coded or one of
       its TTIs was closed. S8 and S11 above give the hold as the cause and
       the release as it is.
     - case review_s11 of ``make review-traffic`` on the patched RTL, whose
       traffic now fills the other lanes' memories so that lane 0 takes both
       short TTIs on either release: the hold lasts from cycle 1,480 to 2,472
   * - E5
     - The new nets run up to a few hundred micrometres to minimum-size
       spare inputs. Release 1.2 mends antennas by inserting diodes, and a
       diode is a cell, which a metal-only change must not add.
     - low
     - Antennas on the new nets are mended by a layer change near the input
       pins, with no diode.
     - the sign-off's antenna check of trch_mux_eco1, and the kit's strict
       antenna deck on the ECO's GDS, recorded in runs/eco_1.rst: both pass,
       and no diode was added

Note that the ECO's [frozen] start and its GDS compare are release 1.2's
database and GDS as make rebuilds them. Three clean builds of release 1.2
gave the same final DEF (runs/release_1_2.rst). The spare check counts only
the spares that the ECO left unused, by their connections and not by their
names.
