trch_mux design plan
====================

trch_mux is the downlink transport-channel multiplexer of a WCDMA NodeB
baseband chip, built in IHP SG13G2 as one flat block with 15 SRAM macros. It
codes up to 32 TrCHs on up to four cells as 3GPP TS 25.212 describes for the
downlink DCH, and hands each slot's channel bits to the spreader. One clock,
clk at 122.88 MHz (32 times the chip rate), runs the data path. The TAP runs
on jtag_tck at 25 MHz, asynchronous to clk. What you see at the ports is in
the trch_mux interface document. This plan gives the inside.

Data flow
---------

Data moves west to east.

.. list-table::
   :header-rows: 1

   * - unit
     - instance
     - module
     - what it does
   * - ingress
     - u_ingress
     - tm_ingress
     - AXI4-Stream slave, header checks, TrCH writes into the parameter
       table, cell writes passed to u_mux, TTI headers, lane choice and
       steering of block words
   * - coding lane
     - g_lane[n].u_lane
     - tm_lane
     - CRC, segmentation, code-block memory, convolutional and turbo
       encoders, rate matcher, DTX to the allocation, packing into 64-bit
       TTI buffer words
   * - turbo interleaver
     - g_lane[n].u_lane.u_tintlv
     - tm_tintlv
     - builds s(j) into the permutation memory and gives one interleaved
       read address a cycle, pruned
   * - TTI buffer manager
     - u_tti
     - tm_tti
     - four TTI buffers, TTI state of every TrCH, CFN window, lane write
       arbitration, build read port
   * - frame builder
     - u_mux
     - tm_mux
     - first interleaving and segmentation as it reads the TTI buffers,
       TrCH multiplexing, second interleaving into the frame buffers, cell
       parameter sets
   * - egress
     - u_egress
     - tm_egress
     - slot reader and (32,10) TFCI encoder
   * - memory BIST
     - u_mbist
     - tm_mbist
     - March C- on every memory through the BIST ports
   * - TAP
     - u_tap
     - tm_tap
     - IEEE 1149.1 controller, IDCODE, BIST and STATUS registers
   * - status
     - u_status
     - tm_status
     - sticky flags, lane state, crossings to and from the TAP

LANES is a parameter of trch_mux. The plan had four lanes, to be confirmed
at three or four after the first synthesis, whichever brings the logic cell
count nearest the estimate of 31,000. The first synthesis gave about 17,000
logic cells a lane and 22,000 for the rest, so four lanes give about 91,000
and three about 74,000. LANES is therefore 3, and the block has 13 macros.
Peak throughput is 6 coded bits a cycle. The specification's throughput goal
of 5.4 is 90% of that peak over the sustained workload of the testbench
(sixteen TTIs, turbo and convolutional, with LANES TTIs open and one
transport block of each sent in turn), which runs/throughput.rst describes.
Other traffic can fall well below it, for example large turbo blocks sent one
TTI at a time, and the specification sets no figure for such traffic.

Memories
--------

Every macro stands behind a wrapper that ties A_DLY (and B_DLY) to 1, puts
A_CLK and A_BIST_CLK on one clock net, forces the enables to 0 while
scan_mode is 1, and registers the read data at the macro's pins. The macro's
read access is 6.4 to 6.6 ns at the slow corner, so no logic may sit between
the macro output and that register.

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - wrapper
     - instance
   * - code-block memory
     - RM_IHPSG13_2P_512x16_c2_bm_bist
     - tm_sram_2p512x16
     - g_lane[n].u_lane.u_cbmem
   * - permutation memory
     - RM_IHPSG13_1P_256x16_c2_bm_bist
     - tm_sram_1p256x16
     - g_lane[n].u_lane.u_permmem
   * - parameter table
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - tm_sram_1p64x64
     - u_ingress.u_param
   * - TTI buffer
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - tm_sram_1p512x64
     - u_tti.g_buf[k].u_buf
   * - frame buffer
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - tm_sram_1p512x64
     - u_mux.g_frame[k].u_frame

Wrapper timing. A request (men, wen or ren, addr, din, bm) must come from
registers. A request present in cycle c is taken by the macro at the end of
c, and read data is on dout in cycle c + 2. dout holds the last read data
until the next read. The wrapper's BIST compare takes dout in the cycle of
bist_cmp and gives bist_err one cycle later.

.. code-block:: verilog

   module tm_sram_1p512x64 (        // also tm_sram_1p256x16 (8-bit addr, 16 bits)
     input         clk,             // and tm_sram_1p64x64 (6-bit addr, 64 bits)
     input         scan_mode,
     input         men,
     input         wen,
     input         ren,
     input  [8:0]  addr,
     input  [63:0] din,
     input  [63:0] bm,              // 1 writes the bit
     output [63:0] dout,
     input         bist_sel,        // this memory is under test
     input  [8:0]  bist_addr,       // low bits used by smaller memories
     input         bist_wen,
     input         bist_ren,
     input         bist_wdata,      // background bit, written to every bit
     input         bist_cmp,        // compare dout in this cycle
     input         bist_exp,        // expected bit, every bit
     output        bist_err);       // mismatch, one cycle after bist_cmp

   module tm_sram_2p512x16 (
     input clk, input scan_mode,
     input a_men, a_wen, a_ren, input [8:0] a_addr, input [15:0] a_din, a_bm,
     output [15:0] a_dout,
     input b_men, b_wen, b_ren, input [8:0] b_addr, input [15:0] b_din, b_bm,
     output [15:0] b_dout,
     input bist_sel, input bist_port_b, input [8:0] bist_addr,
     input bist_wen, bist_ren, bist_wdata, bist_cmp, bist_exp,
     output bist_err);

Other wrappers:

.. code-block:: verilog

   module tm_clock_gate (input clk, input enable, input scan_en, output gclk);
   module tm_sync #(parameter WIDTH = 1)
     (input clk, input rst_n, input [WIDTH-1:0] d, output [WIDTH-1:0] q);
   module tm_reset_sync (input clk, input rst_n_in, input scan_mode, output rst_n);

tm_clock_gate instantiates sg13g2_slgcp_1 with GATE = enable and SCE =
scan_en. tm_sync has two flip-flops a bit, reset to 0. tm_reset_sync has two
flip-flops cleared by rst_n_in with D at 1, and passes rst_n_in straight
through while scan_mode is 1.

Common unit ports
-----------------

Every unit has these inputs. rst_n is the synchronized reset. cfg_clear is
a one-cycle pulse at the start of a BIST run that clears configuration and
TTI, lane and frame state as a reset would, without touching flags.
mbist_busy is 1 while a run is in progress.

.. code-block:: verilog

   input clk, input rst_n, input scan_en, input scan_mode,
   input cfg_clear, input mbist_busy,
   // BIST bus, shared by every memory
   input [8:0] mbist_addr, input mbist_wen, input mbist_ren,
   input mbist_wdata, input mbist_cmp, input mbist_exp, input mbist_port_b,

A unit with memories also takes mbist_sel and returns mbist_err, one bit a
memory. Each unit reports flag events as one-cycle pulses on
``output [14:0] flag_set``, each bit at its STATUS position. The top ORs
them.

Lane interface
--------------

Each lane is one tm_lane. The TTI descriptor and block data buses are
shared by all lanes; lane_start, in_valid and abort are per lane.

.. code-block:: verilog

   module tm_lane (
     // common ports, with mbist_sel[1:0] (0 code-block memory,
     // 1 permutation memory) and mbist_err[1:0]
     // TTI descriptor, taken in the cycle of lane_start
     input         lane_start,
     input  [4:0]  tti_trch,
     input  [1:0]  tti_coding,      // 0 conv 1/2, 1 conv 1/3, 2 turbo
     input  [2:0]  tti_crc,         // 0, 8, 12, 16, 24 bits
     input  [5:0]  tti_blocks,      // B, at least 1
     input  [12:0] tti_size,        // S
     input         tti_punct,
     input  [17:0] tti_eini0, tti_eplus0, tti_eminus0,
     input  [17:0] tti_eini1, tti_eplus1, tti_eminus1,
     input  [17:0] tti_eini2, tti_eplus2, tti_eminus2,
     input  [1:0]  tti_buffer,
     input  [8:0]  tti_base,
     input  [14:0] tti_alloc,
     // block words, MSB first, as in the packet
     input  [31:0] in_data,
     input         in_valid,
     input         in_last,         // last word of a transport block
     output        in_ready,
     // state
     output        lane_idle,       // no TTI held and code-block memory empty
     output        lane_free,       // can take a new TTI now
     output        lane_busy,       // holds a TTI whose last word is not written
     input         abort,           // drop the TTI of abort_trch
     input  [4:0]  abort_trch,
     // TTI buffer writes
     output        wr_req,
     output [1:0]  wr_buf,
     output [8:0]  wr_addr,
     output [63:0] wr_data,         // data in [31:0], marks in [63:32]
     input         wr_gnt,          // same cycle, the word is taken
     output        tti_done,        // pulse, last word of done_trch written
     output [4:0]  done_trch,
     output        rm_overflow);    // pulse

A lane is free once it has taken the last block of every TTI that it holds
and has room for one more TTI descriptor. It holds at most three
descriptors, in the order they arrived, and the oldest is the one being
coded. While three are held the loader keeps back the last word of the
youngest (hold_last), because a lane that took that word would be reported
as having taken its last block without room for another descriptor, and
ingress would refuse the next TTI with no_lane. The word goes in as soon as
the lane holds fewer than three descriptors, because its oldest TTI has been
coded or one of its TTIs has been closed. A TTI that is closed with tti_late
at its first frame build therefore ends the hold as well.

On abort the lane drops every trace of that TrCH's TTI wherever it is
(loader, queued blocks, encoder, rate matcher, packer), writes none of its
remaining words and gives no tti_done for it. in_valid is never high for an
aborted TTI after the abort cycle.

Code-block memory
~~~~~~~~~~~~~~~~~

The lane's 512 x 16 code-block memory is handed out in eighths of 64 words
(1,024 bits). A block takes the smallest power-of-two run of eighths that
holds K bits, as the table shows, and is placed at the lowest free run that
is aligned to its own size. A turbo block of up to 5,114 bits therefore
always fits the empty memory.

.. list-table::
   :header-rows: 1

   * - K (bits)
     - eighths
     - possible bases
   * - up to 1,024
     - 1
     - 0 to 7
   * - 1,025 to 2,048
     - 2
     - 0, 2, 4, 6
   * - 2,049 to 4,096
     - 4
     - 0, 4
   * - 4,097 to 5,114
     - 8
     - 0

The lane keeps one record for each block in the memory, oldest first: its
base eighth, the mask of its eighths and its descriptor. Eight records cover
the case of eight one-eighth blocks. A record is added when the loader starts
a block and removed when the encoder has read the block's last bit, or when
its TTI is aborted, after which the younger records move up. The eighths of a
block are free for a new one only when its record is gone, so a read and a
write never meet on one address. An assertion in tm_lane (alloc_apart) checks
that every new block lies on free eighths at an aligned base.

Since bases are aligned, a half or whole block can wait behind smaller ones
while eighths are free. The encoder's natural-order reader and the turbo
interleaver look up to eight records ahead for the blocks of the TTI being
coded. The natural-order reader starts at the base eighth times 64 words.
The interleaver takes the base as a 3-bit run_base and ORs it into the upper
three bits of its word address, which is exact because a block's own
addresses stay below its aligned size.

Front interface (u_ingress and u_tti)
-------------------------------------

u_ingress and u_tti are one design pair. Their ports to each other are
their own. Toward the lanes they drive lane_start, the descriptor, in_data,
in_valid, in_last and abort, and take in_ready, lane_idle, lane_free,
lane_busy, wr_*, tti_done, done_trch. Toward u_mux:

.. code-block:: verilog

   // parameter table read, u_mux to u_ingress; data exactly 3 cycles later
   input         prm_rd_req,
   input  [5:0]  prm_rd_addr,       // {trch, entry}
   output [63:0] prm_rd_data,
   // TrCH of each cell and order, from u_ingress
   output [31:0] cell_map_valid,    // bit 8 * cell + order
   output [159:0] cell_map_trch,    // 5 bits at 5 * (8 * cell + order)
   // cell write, u_ingress to u_mux, checked by u_mux
   output        cell_wr,
   output [1:0]  cell_wr_cell,
   output [31:0] cell_wr_word1,
   output [31:0] cell_wr_word2,
   // build progress, u_mux to u_ingress and u_tti
   input  [3:0]  bld_busy_cell,     // a build of that cell is running
   input         bld_start,         // pulse
   input  [1:0]  bld_cell,
   input  [7:0]  bld_cfn,
   // TrCH query at a build, u_mux to u_tti; answer exactly 2 cycles later
   input         bld_q_req,
   input  [4:0]  bld_q_trch,
   input  [7:0]  bld_q_cfn,
   input  [1:0]  bld_q_tti,
   output        bld_q_ack,
   output        bld_q_use,         // 1 read the region, 0 send DTX
   input         bld_q_done,        // pulse, TrCH bits of this frame read
   // TTI buffer read, u_mux to u_tti; data exactly 3 cycles later
   input         bld_rd_req,
   input  [1:0]  bld_rd_buf,
   input  [8:0]  bld_rd_addr,
   output [63:0] bld_rd_data,

bld_q_req sets tti_missing, or closes a TTI that is still writing at its
first frame and sets tti_late, as the interface states. bld_q_done for the
last frame of a TTI (or of a closed or empty one) frees the region.

Back interface (u_mux and u_egress)
-----------------------------------

u_mux and u_egress are one design pair, with the eg_ ports and the ports
above toward the front. u_egress registers every eg_ input and output at the
port.

Test and status
---------------

u_tap runs on jtag_tck, and u_mbist and u_status run on clk. They exchange
the BIST start request, the BIST result, the STATUS contents and the STATUS
clear request, and each of these crosses through tm_sync or is qualified by
a signal that does.

TAP
~~~

u_tap is the IEEE 1149.1 controller with the standard state codes. The
instruction register captures 4'b0001 and holds IDCODE in Test-Logic-Reset.
IDCODE, BIST_CTRL, BIST_RESULT, STATUS and BYPASS share one 32-bit shift
register, and TDI enters it at the bit given by the selected length, so every
register shifts out from bit 0.

.. list-table:: Registers of u_tap
   :header-rows: 1

   * - register
     - bits
     - Capture-DR
     - Update-DR
   * - IDCODE
     - 32
     - 32'h1C3E1001
     - none
   * - BIST_CTRL
     - 1
     - the run bit
     - writes the run bit
   * - BIST_RESULT
     - 17
     - fail bits while the synchronized done is 1, else 0, then done and busy
     - none
   * - STATUS
     - 32
     - synchronized flags in 14:0, lane and BIST busy in 20:16
     - loads the clear mask from bits 14:0 and toggles the clear request
   * - BYPASS
     - 1
     - 0
     - none

The boundary-register controls are registers that take their value for the
state being entered, so each is high exactly while the controller is in its
state. An AND gate with the inverse of scan_mode follows each of them.
jtag_tdo and jtag_tdo_en come from two flip-flops on the falling edge of
jtag_tck.

jtag_trst_n clears the TAP asynchronously and has no synchronizer. The
tester releases it with jtag_tms at 1, as IEEE 1149.1 recommends, and in that
state every TAP register already has its reset value at its D input, so a
release close to a jtag_tck edge changes nothing.

Memory BIST
~~~~~~~~~~~

u_mbist drives one registered BIST bus to every wrapper, and mbist_sel picks
the memories that act on it.

.. list-table:: Groups in test order
   :header-rows: 1

   * - group
     - mbist_sel
     - mbist_port_b
     - words
   * - code-block memories, port A
     - 2:0
     - 0
     - 512
   * - code-block memories, port B
     - 2:0
     - 1
     - 512
   * - permutation memories
     - 6:4
     - 0
     - 256
   * - parameter table
     - 8
     - 0
     - 64
   * - TTI buffers 0 to 3, one at a time
     - 9 to 12
     - 0
     - 512
   * - frame buffers 0 and 1, one at a time
     - 13, 14
     - 0
     - 512

Each group runs March C- with a solid background (up w0, up r0 w1, up r1 w0,
down r0 w1, down r1 w0, up r0), one operation a cycle. mbist_cmp and
mbist_exp follow each read by two cycles, and each wrapper returns mbist_err
one cycle later. The macros take no access in the cycle before or after
BIST_EN changes, so u_mbist changes mbist_sel only after five quiet cycles. A
run begins with mbist_busy, a one-cycle cfg_clear and 32 cycles in which no
memory is selected, so the units finish their own accesses. Every unit holds
its functional memory enables at 0 while mbist_busy is 1.

A start is a change of the synchronized BIST_CTRL bit from 0 to 1, and the 0
must have been seen since the last reset of clk. A change to 1 during a run
is ignored.

Status
~~~~~~

u_status keeps the 15 sticky flags. The flag_set outputs of the units are
ORed, and the rm_overflow pulses of the lanes go to bit 9. A set in the same
cycle as a clear leaves the flag set. A STATUS Update-DR loads the clear mask
and toggles the clear request, which u_status synchronizes, and each change of
the synchronized toggle clears the masked flags. An event in the three clk
cycles before that change is cleared with the others, so a testbench waits a
few jtag_tck cycles after a clearing scan before it starts new traffic.

Crossings
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - to
     - scheme
   * - BIST_CTRL run bit
     - u_tap
     - u_mbist
     - tm_sync, then rising-edge detection
   * - done
     - u_mbist
     - u_tap
     - tm_sync
   * - fail bits
     - u_mbist
     - u_tap
     - qualified by the synchronized done
   * - flags and busy bits
     - u_status
     - u_tap
     - tm_sync, one bit each
   * - clear toggle
     - u_tap
     - u_status
     - tm_sync, then change detection
   * - clear mask
     - u_tap
     - u_status
     - qualified by the change of the synchronized toggle

The fail bits stay constant while done is 1 and for 32 clk cycles after it
falls, longer than the three jtag_tck cycles that the synchronized done needs
to fall. The clear mask is loaded on the same edge as the toggle and stays
constant for at least one STATUS scan.

.. list-table:: Each reset on the crossings
   :header-rows: 1

   * - event
     - effect
   * - rst_n
     - u_mbist stops and clears busy, done and the fail bits. A run bit at 1
       is not taken as a start until it has been seen at 0. u_status takes
       the first synchronized toggle after reset as its reference, so no
       clear follows the reset.
   * - jtag_trst_n
     - The run bit falls to 0. A run in progress goes on. The clear mask and
       toggle are cleared together, so a toggle change seen by u_status
       clears nothing.
   * - both
     - Each side restarts as above, and no run or clear is started.

Scan
~~~~

Full scan uses mux-D scan flip-flops, swapped in after the floorplan and
stitched by location after the first global placement. Eight balanced chains
run on clk and one on jtag_tck, from scan_in[8:0] to scan_out[8:0]. The
flip-flops behind the clock gates of clk share chains, because every gate's
test enable is scan_en. scan_mode bypasses the reset synchronizer, blocks
every memory enable and forces the jtag_bsr_ outputs to 0. scan_out is
scan_mode AND the end of each chain, through an instantiated sg13g2_and2_1,
so the stitch rewires only its A input. No chain ends on a synchronizer's
first stage.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - func
     - shift
   * - clk
     - 8.138 ns
     - 40 ns
   * - jtag_tck
     - 40 ns
     - 40 ns

In func the block runs traffic or BIST with scan_en and scan_mode at 0. In
shift both clocks run at 25 MHz with scan_en and scan_mode at 1. Setup
uncertainty is 0.25 ns and hold uncertainty 50 ps in both modes, with 5% OCV
derates. Setup is met at the slow corner (1.08 V, 125 C) and hold at the slow
and fast corners. Each lane, the TTI write path, u_mux, the egress reader and
u_mbist have their own clock gate, with the test enable on scan_en; a lane
has two, described below. The two
clocks are asynchronous and cross only through tm_sync and the qualified
paths above. Port budgets count from the mean clock arrival at the
registers.

Clock gates of the load enables. Behind the units' gates, synthesis turns
each enable of four or more registers into clock gates (sg13g2_slgcp_1, at
most eight registers a gate): about 1,370 gates for about 9,450 of the
12,515 registers. It reads its own constraint file, which writes the reset
bounds as input delays, since with them as exceptions it gates nothing. The
scan stage connects every gate's test input to scan_en, so that scan shift
clocks every register, and the clock tree stage checks that scan_en reaches
every SCE pin. The tree then has four kinds of register branch: behind a
unit's gate and an inferred gate (most lane registers), behind a unit's gate
alone, behind an inferred gate alone (ingress, the TAP), and free (the
memory wrappers' output registers, the synchronizers, the spare
flip-flops). A gate adds about 0.2 ns, and the tree builder balances the
kinds only coarsely, so the plan is: build the tree with a skew bound of
0.1 ns and register clock slews of 0.08 ns at most, which keeps the kinds
within about 0.28 ns of each other on the routed layout; then, in the ECO
stage on the extracted parasitics, size the leaf buffers and the buffers
above them that lie more than 0.11 ns from the median register clock at the
slow corner, holding each resized buffer in place, and put a buffer in front
of a memory's clock pins where the trim pushed its lead more than 0.08 ns
above 0.5 ns. The aims are a register skew of at most 0.25 ns at the slow
corner and memory leads of 0.35 to 0.65 ns, which the layout checks hold on
the routed design. Each gate's enable is timed against the gate's own clock
arrival at the slow corner, and its hold at the fast corner, by the flow's
and the sign-off's timing of the clock gating checks.

The lanes' gates and BIST. A lane's memories and their wrappers sit behind
u_cg_mem, whose enable also holds mbist_busy, and the rest of the lane
behind u_cg, which is fed from u_cg_mem and whose enable is the same without
mbist_busy. The lane's logic reads nothing of BIST, so over a memory test a
quiet lane clocks only its two memories and the wrappers' registers: the 50
read-data and compare registers a lane that have no enable of their own, and
those behind inferred gates that the test port's enables move. u_cg's
enable implies u_cg_mem's, so the lane's logic is clocked exactly as before.
Feeding u_cg from u_cg_mem keeps the memories on the same branch of the tree
as the lane's registers, so that the clock tree stage finds an early net for
their lead; the buffer that it hangs there loads that net, and the stage
sizes the net's driver so that the net's other loads keep their arrival.
The other units' memory wrappers run on clk, and the TTI write path's, the
multiplexer's and egress's gates do not open for BIST. BIST also clocks
u_mbist, the free-running registers and the spare flip-flops.

rst_n is asserted asynchronously and released through tm_reset_sync. Its
minimum length of 16 clk cycles covers the two synchronizer stages, the
pipelines of every unit (each has a reset on every control register, so one
edge is enough) and three jtag_tck cycles, so the TAP's synchronizers see the
cleared clk-domain values before rst_n rises. jtag_trst_n needs one jtag_tck
cycle. Each reset's effect on the other domain is in the interface
specification.

RTL freeze
----------

The RTL was frozen at commit 7e13fb1. The whole sign-off of the first full
pass ran on that RTL and called for no RTL change, only flow fixes. A later
RTL change needs a reason from a report, a review or a failing test. The
code-block memory in eighths (commit 7fbe8f7) is such a change. The
throughput record (runs/throughput.rst) showed the workload missing the
specification's goal of 5.4 coded bits a cycle while a lane held only two
code blocks. Its synthesis gives 83,005 cells (79,052 at 7e13fb1, both with
buffers and ties) and 12,515 flip-flops, and it was reviewed as the design
review's cases S7 to S12 record. The record queue of that change was then
rewritten with constant indices (commit bc5f67c), with no change of function,
because the sign-off's rtl check could not pair its registers
(runs/rtl_check_closure.rst); its synthesis gives 84,338 cells (84,325 by the
sign-off's count) and the same
12,515 flip-flops.

Table indices
-------------

Synthesis warns (SV-276) at 27 reads that could pass the end of a table whose
length is not a power of two: 18 in tm_lane (the three-entry descriptor
tables ``ent_*``, ``hit`` and ``leave``), 6 in tm_ingress with LANES = 3 (the
per-lane ``slot_valid``, ``abort_hit``, ``in_ready``, ``slot_words``,
``slot_left``, ``slot_trch``), one in tm_mux (the 30-entry column table
``col_tab``) and two in tm_tintlv (``acc [0:19]``, ``coef [0:8]``). Past the
end, RTL simulation reads x and the netlist any value, so RTL and netlist
would part there. No such read is reachable:

- tm_lane: the descriptor indices (``ord[0..2]``, ``set_idx``, ``ld_idx``,
  ``cd_idx``) are reset to 0 and loaded only from ``free_idx`` (0, 1 or 2 by
  its definition), ``ld_target`` (0 or an entry of ``ord``), ``head``
  (``ord[0]``) and ``ord_next`` (0, an entry of ``ord`` or ``free_idx``). By
  induction no index is ever 3.
- tm_ingress: ``hit_lane`` and ``pick_lane`` come from loops over the lanes,
  so they are below LANES. ``cmd_lane_q`` is loaded only from ``pick_lane``;
  it has no reset, and is read only in ST_OPEN, which follows its load.
  ``cur_lane`` is reset to 0 and loaded only from ``hit_lane`` and
  ``cmd_lane_q``.
- tm_mux: ``col`` has no reset. It is set to 0 when a frame is sized, before
  the frame emits its first bit, steps by one and wraps after 29. ``p1_col``
  copies it with each emitted bit and has no reset either; the value read, ``p2_tab``, is used only
  behind ``p2_valid``, which follows ``p1_valid``, which says that
  ``p1_col`` was loaded from ``col``.
- tm_tintlv: ``row`` is reset to 0, steps only while a run issues and wraps
  at the run's last row (4, 9 or 19); a run starts from row 0, and the table
  builder writes only a slot that no queued descriptor needs, so the
  running slot's row count does not change under it. ``bcount`` is reset to
  0, set to 0 when a build starts, wraps at 7 in B_TABLE and at 5 in
  B_SEED, so ``coef[bcount]`` and the write at ``bcount + 1`` stay within
  ``[0:8]``.

Each argument has an assertion beside the unit's other assertions
(``ord_range``, ``idx_range``, ``pick_range``, ``lane_range``,
``open_range``, ``col_range``, ``row_range``, ``bcount_range``), which every
run of the testbench and every unit case checks; the unit tests' README says
how each was seen to fail. The assertions change no netlist: synthesis of
the RTL with them gives the same netlist, byte for byte, as without them.

Floorplan
---------

Sizes of the frozen RTL with three lanes (synthesis of commit 7e13fb1, slow
corner, run recorded in runs/first_full_pass.rst):

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - logic cells (buffers and ties aside)
     - 74,281
   * - flip-flops
     - 12,155
   * - standard-cell area, each flip-flop counted as its scan cell
     - 1,384,238 um2
   * - macro area, 13 macros
     - 1,300,930 um2
   * - core area at 53% utilization
     - 5,066,000 um2
   * - core, 1.6 times as wide as tall
     - 2,857.9 x 1,772.8 um
   * - die, with the core ring margin
     - 2,878.1 x 1,795.5 um (5,167,593 um2)

Utilization is the standard-cell area, with each flip-flop counted as its
scan cell, plus the macro area, over the core area.

This outline is frozen. The floorplan script no longer sizes the core from
the netlist but builds 469 rows of 5,954 sites (0.48 um) from the core
origin (10.08, 11.34), prints the utilization, and stops if it is above the
ceiling of 63% that scripts/README.rst derives. With the code-block memory in
eighths (see `Code-block memory`_) the cells take 1,440,759 um2 and the
utilization at the floorplan is 54.11% (the placement run of that change in
runs/runs.rst).

The lane memories line the west part of the north and south core edges, each
code-block memory beside its permutation memory, with their pins facing the
middle band where the lanes, ingress and the parameter table sit. The six
512x64 memories stand in one column east of the lanes, in facing pairs whose
pins look into shared horizontal channels of 150 um, with adjacent pairs back
to back a halo apart. The TTI buffers fill the upper pairs and the frame
buffers the lowest. Six macros of 191.34 um, three channels and the halos
take 1,638 um of the 1,772.8 um core height, which the floorplan script
checks. Egress sits east of the column level with the frame-buffer channel.
Every macro is R0 or MX, on the placement grid, with a keep-out halo, and no
two macros touch, because their Metal2 shapes end 25 nm inside the outline.

Signals are routed on Metal1 to Metal5. The SRAMs block Metal1 to Metal4, so
only Metal5 crosses them and every channel stays open at both ends.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

TopMetal1 straps run north to south across the core and Metal5 straps east
to west, with macro grids of Metal5 over each SRAM's Metal4 supply pins.
TopMetal2 belongs to the chip, which feeds each rail through five taps on
TopMetal1: VDD three on the north edge and two on the south, VSS the reverse.

The static drop limit is 2% per rail at 1.25 times the peak workload's power.
The drop is proportional to the load current, so the limit is 1.6% (19.2 mV)
at the workload's own power. The plan's grid (TopMetal1 10 um every 100 um,
Metal5 1.4 um every 37.8 um) dropped 24.8 mV at an estimated 144 mW in a
first analysis on the development netlist. The current from each tap spreads
east and west only on Metal5, which has five times the sheet resistance of
TopMetal1, so both strap sets were strengthened: TopMetal1 16 um every
100 um and Metal5 1.4 um every 22.68 um (six rows) gave 9.2 mV. The run
record of the power grid gives the details.

Each Metal5 strap lies in the middle of a row, so that it stays clear of the
via stacks that join the Metal1 rails to TopMetal1. The sign-off measures the
drop with each rail fed only at its five taps, over the workload's burst, when
every lane is busy, and again over a BIST run.

Spare cells and decap
~~~~~~~~~~~~~~~~~~~~~

Spare-cell groups total about 1.5% of the logic instances. On a square grid
every point lies within pitch / sqrt(2) of a node, so a pitch of at most
212 um puts every cell within 150 um of a group. The core needs 14 by 9
groups (about 204 by 197 um), about 10 cells each. Decap cells fill at least
60% of the row area that logic leaves free. Antenna diodes go in after global
routing, and metal and active fill are added to the deck's density rules.
