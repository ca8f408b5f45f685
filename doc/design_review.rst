Design review
=============

The plan was reviewed before design work, from the requirements and the
plan alone, by working concrete cases through it. A second review later
added cases S1 to S6. Each row gives the failing case, its severity, the
fix now in the specification or the reason for none, and the test or run
that covers it. Bench runs are named by their plusargs (see the testbench
guide); "case" names a generated script in tests/cases.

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
     - test=bist; the drop with BIST activity is not yet run
