trch_mux interface
==================

trch_mux is the downlink transport-channel multiplexer of a WCDMA NodeB
baseband chip. It receives transport blocks and configuration packets from
the MAC interface block as a 32-bit AXI4-Stream, codes and multiplexes them as
3GPP TS 25.212 describes for the downlink DCH, and answers each slot request of
the spreader with that slot's channel bits and the frame's TFCI codeword. A
JTAG TAP runs memory BIST and reads the status flags.

This document gives what you see at the ports and registers, fully enough to
write a testbench from. Section numbers in parentheses refer to 3GPP TS 25.212
(Multiplexing and channel coding (FDD)).

Ports
-----

Every data port is registered at the block boundary.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - clk
     - in
     - 1
     -
     - data-path clock, 122.88 MHz
   * - rst_n
     - in
     - 1
     - async
     - reset of the clk domain, active low
   * - s_axis_tdata
     - in
     - 32
     - clk
     - ingress word
   * - s_axis_tvalid
     - in
     - 1
     - clk
     - ingress word valid
   * - s_axis_tlast
     - in
     - 1
     - clk
     - last word of a packet
   * - s_axis_tready
     - out
     - 1
     - clk
     - ingress accepts a word
   * - eg_req
     - in
     - 1
     - clk
     - slot request, one cycle
   * - eg_req_cell
     - in
     - 2
     - clk
     - cell of the request
   * - eg_req_slot
     - in
     - 4
     - clk
     - slot 0 to 14 of the frame
   * - eg_req_cfn
     - in
     - 8
     - clk
     - CFN of the frame on air
   * - eg_valid
     - out
     - 1
     - clk
     - egress word valid
   * - eg_first
     - out
     - 1
     - clk
     - first word of a slot
   * - eg_last
     - out
     - 1
     - clk
     - last word of a slot
   * - eg_data
     - out
     - 32
     - clk
     - 16 channel bits in [15:0], their DTX marks in [31:16]
   * - eg_tfci
     - out
     - 32
     - clk
     - TFCI codeword of the frame, valid while eg_valid is 1
   * - eg_error
     - out
     - 1
     - clk
     - the slot was not built, valid while eg_valid is 1
   * - jtag_tck
     - in
     - 1
     -
     - test clock, 25 MHz, asynchronous to clk
   * - jtag_tms
     - in
     - 1
     - jtag_tck
     - test mode select
   * - jtag_tdi
     - in
     - 1
     - jtag_tck
     - test data in
   * - jtag_trst_n
     - in
     - 1
     - async
     - TAP reset, active low
   * - jtag_tdo
     - out
     - 1
     - jtag_tck (falling)
     - test data out
   * - jtag_tdo_en
     - out
     - 1
     - jtag_tck (falling)
     - jtag_tdo is driven
   * - jtag_bsr_tdo
     - in
     - 1
     - jtag_tck
     - serial output of the chip's boundary register
   * - jtag_bsr_capture
     - out
     - 1
     - jtag_tck
     - boundary register capture
   * - jtag_bsr_shift
     - out
     - 1
     - jtag_tck
     - boundary register shift
   * - jtag_bsr_update
     - out
     - 1
     - jtag_tck
     - boundary register update
   * - jtag_bsr_mode
     - out
     - 1
     - jtag_tck
     - boundary register drives the pads (EXTEST)
   * - scan_en
     - in
     - 1
     - clk, jtag_tck
     - scan shift enable
   * - scan_mode
     - in
     - 1
     - static
     - scan test mode
   * - scan_in
     - in
     - 9
     - clk, jtag_tck
     - chain inputs, [7:0] on clk and [8] on jtag_tck
   * - scan_out
     - out
     - 9
     - clk, jtag_tck
     - chain outputs, 0 while scan_mode is 0

In functional use scan_en and scan_mode are 0. The scan chains are stitched
after placement, so in the RTL scan_out is 0.

Resets
------

rst_n resets the clk domain. It is asserted asynchronously and released
through a two-stage synchronizer, so the logic leaves reset on the second
rising edge of clk after rst_n rises. Its minimum length is 16 clk cycles,
which also covers three jtag_tck cycles. While rst_n is low or the release
is still in the synchronizer, s_axis_tready and eg_valid are 0 and slot
requests are ignored. A slot request in the first cycle after the release is
taken normally. s_axis_tready rises at the end of that cycle, so the first
word is taken in the second.

A reset of clk alone has these effects:

* Every TrCH and cell configuration is invalid. The SRAMs keep their
  contents, but you must write the configuration again.
* Every open TTI and every built frame is lost. Slot requests are answered
  as unbuilt frames until frames are built again.
* Ingress discards the words up to the next tlast unless the first word it
  takes is a valid header, because the MAC may be in mid-packet, and sets
  hdr_error when it discards them.
* The STATUS flags are cleared.
* A BIST run in progress stops, and BIST_RESULT reads done 0, busy 0 and no
  fails. A start request that is pending in the TAP is not taken. You start
  a new run by writing BIST_CTRL to 0 and then to 1.

jtag_trst_n resets the TAP asynchronously. Its minimum length is one
jtag_tck cycle. It puts the TAP in Test-Logic-Reset with IDCODE selected and
clears BIST_CTRL. jtag_trst_n must be low while the chip's power-on reset is
active, because the TAP has no other power-up reset. A reset of jtag_tck alone does not disturb the data path.
A BIST run in progress goes on, and its result can be read after the reset.
A start request written less than three clk cycles before jtag_trst_n may or
may not start a run, and BIST_RESULT shows which.

The TAP also returns to Test-Logic-Reset after five jtag_tck cycles with
jtag_tms at 1, with the same effect as jtag_trst_n.

Ingress
-------

s_axis_tdata is taken when s_axis_tvalid and s_axis_tready are both 1.
s_axis_tready is 0 during reset and while a memory BIST runs. Otherwise it
drops only in these cases:

* while the lane that holds the current transport block has no room;
* while a TrCH write is checked against the other TrCHs' entries, at most 43
  cycles after its last word;
* while a TrCH write waits for a frame build of its cell;
* while the TTI header of a first packet is checked, at most 7 cycles after
  its tenth TTI word, or after its last word if it ends sooner;
* on the last word of a TTI while its lane holds three TTIs (see `Shared
  resources`_).

A bound of k cycles after a word taken at rising edge n means that a word
offered after it is taken at edge n + k + 1 or earlier. A frame build reads
the parameter table in two consecutive cycles for each enabled TrCH of its
cell, and these reads win the table's port. Each one that falls into a check
lengthens it by a cycle, and two cycles more can follow while the table
writes of the TrCH write are pending, so with builds running the bounds are
57 cycles for a TrCH write and 9 for a TTI header. Ingress never waits for a
free lane. Ingress holds two words, so a word that has to wait is taken, and
so is the word after it, before s_axis_tready drops.

Every packet takes effect, and sets its flags, at most 256 cycles after its
last word is taken. A TrCH write that waits for a build takes effect at most
256 cycles after the build ends. A slot request that starts a build sees the
effect of every packet taken at least 256 cycles before it.

Every packet begins with a header word.

.. list-table:: Header word
   :header-rows: 1

   * - bits
     - field
   * - 31:28
     - sync code, 4'b1011
   * - 27:26
     - type: 0 TrCH write, 1 cell write, 2 transport block, 3 invalid
   * - 25:1
     - fields of the type
   * - 0
     - parity, such that the XOR of all 32 bits is 1

A header with a wrong sync code or parity, or of type 3, sets hdr_error, and
ingress discards the words up to and including the next tlast. A packet
whose tlast comes earlier or later than its length sets len_error. A
configuration packet of the wrong length is not applied. A transport-block
packet of the wrong length closes its TTI as described under `Errors in a
TTI`_, and the words after its expected end are discarded up to tlast.

Bits of a field that the tables below do not name are reserved, are written
as 0, and are ignored.

TrCH write
~~~~~~~~~~

Header fields: [24:20] TrCH number (0 to 31). Four payload words follow, with
tlast on the fourth. They are the two 64-bit entries of the TrCH in the
parameter table, low word first: words 1 and 2 are entry 0 and words 3 and 4
are entry 1.

.. list-table:: Entry 0, coding
   :header-rows: 1

   * - bits
     - field
     - values
   * - 0
     - enable
     - 1 if the TrCH is in use
   * - 2:1
     - cell
     - 0 to 3
   * - 5:3
     - order
     - position of the TrCH in its cell's CCTrCH, 0 first
   * - 7:6
     - tti
     - 0 to 3 for 10, 20, 40, 80 ms, so F = 2^tti frames per TTI
   * - 9:8
     - coding
     - 0 convolutional 1/2, 1 convolutional 1/3, 2 turbo, 3 invalid
   * - 12:10
     - crc
     - 0 none, 1 8 bits, 2 12 bits, 3 16 bits, 4 24 bits, 5 to 7 invalid

.. list-table:: Entry 1, TTI buffer region
   :header-rows: 1

   * - bits
     - field
     - values
   * - 1:0
     - buffer
     - TTI buffer 0 to 3
   * - 10:2
     - base
     - first word of the region
   * - 25:11
     - alloc
     - fixed allocation, rate-matched bits per TTI with DTX, 1 to 16,384

The region holds one TTI of ceil(alloc / 32) words from base. A write is
rejected (cfg_reject, entry unchanged) if it enables the TrCH and any of
these holds:

* coding or crc is invalid;
* alloc is 0, above 16,384 or not a multiple of F;
* base + ceil(alloc / 32) is above 512;
* its region overlaps the region of another enabled TrCH in the same buffer;
* another enabled TrCH has the same cell and order;
* the TrCH is enabled now and has a TTI in flight (see `TTI states`_).

A write that disables the TrCH is always accepted. It drops any TTI of
that TrCH and frees its lane, with no flag, and the TrCH leaves its cell's
frames from the next build on, so the TrCHs after it move up.

After the last word of a TrCH write, ingress takes the two words after it
and then holds s_axis_tready at 0 while the write is checked and while it
waits for a build. It waits while a frame build is in progress for the cell
named in the old or the new entry, and applies from the next build. A TrCH's position in its cell's frame
follows from the order fields: the TrCHs of a cell are taken in increasing
order, each with alloc / F bits a frame.

Cell write
~~~~~~~~~~

Header fields: [21:20] cell. Two payload words follow, with tlast on the
second.

.. list-table:: Cell write payload
   :header-rows: 1

   * - word
     - bits
     - field
   * - 1
     - 0
     - enable
   * - 1
     - 15:1
     - U, data bits of the cell's frame, a multiple of 15, 15 to 16,380
   * - 1
     - 24:16
     - base, first word of the cell's region in each frame buffer
   * - 2
     - 9:0
     - TFCI
   * - 2
     - 23:16
     - activation CFN

A cell write goes to the cell's pending set, which replaces any earlier
pending set. It becomes the cell's current set at the first build of a
frame m with (m - activation CFN) mod 256 below 128, that is, from the
activation CFN on. The build copies the current set into the shadow set of
its frame buffer, and egress reads only that shadow set while the frame is
on air. So a change of TFCI or frame size that counts for the build of the
frame with the activation CFN (below) applies exactly from that frame, and
every slot of the frames before it keeps the old values.

A build applies a cell write whose last word was taken at least four cycles
before the build's turn in the queue. With no build ahead, the turn comes two
cycles after the edge that samples the slot-0 request, so a write counts for
that build if its last word is taken two edges or more before that edge. A
later write stays pending for the cell's next build.

The cell's region is ceil(U / 32) words from base in both frame buffers. A
write that enables the cell is rejected (cfg_reject, nothing stored) if U is
not a multiple of 15 or is out of range, if base + ceil(U / 32) is above 512,
or if the region overlaps the current, pending or either shadow region of
another cell. So the regions of all cells add up to at most 512 words, and
a region is reused only after its old owner's last frame in it has gone out
and its next build into that buffer has started.

Transport block
~~~~~~~~~~~~~~~

Header fields: [24:20] TrCH number, [19] first, set on the first packet of
the TrCH in a TTI. The first packet carries the ten TTI header words after the
header. The transport block follows, ceil(S / 32) words for a block of S
bits. The first bit of the block is bit 31 of the first word, and unused bits
of the last word are 0. A TTI with no transport blocks is sent as one
first packet of 11 words with a block count of 0.

.. list-table:: TTI header
   :header-rows: 1

   * - word
     - bits
     - field
   * - 1
     - 7:0
     - CFN of the TTI's first frame, a multiple of F
   * - 1
     - 13:8
     - number of transport blocks B, 0 to 63
   * - 1
     - 26:14
     - transport block size S in bits, 1 to 8,191 (0 when B is 0)
   * - 1
     - 27
     - 1 for puncturing, 0 for repetition
   * - 2 to 4
     - 17:0
     - e-ini, e-plus, e-minus of bit stream 0
   * - 5 to 7
     - 17:0
     - e-ini, e-plus, e-minus of bit stream 1
   * - 8 to 10
     - 17:0
     - e-ini, e-plus, e-minus of bit stream 2

The TrCH's B transport blocks follow in B packets, the later ones with first
at 0. The MAC may interleave the packets of different TrCHs, but keeps at most
as many TTIs open as the block has lanes (three), from the first packet taken
to the last.

A first packet is refused (tb_reject, discarded to tlast) if the TrCH is
disabled, if CFN is not a multiple of F, or if B is not 0 and S is 0 or
B x (S + CRC length) is above 32,767. It is refused with tti_early or tti_late
if it is outside its window (see `TTI window`_). A later packet is refused
with tb_reject if its TrCH has no open TTI. A first packet whose TrCH still
has an open TTI closes that TTI first (tti_closed), which frees its region,
and is then checked as any other first packet. So a MAC that sends a TTI
again after an error loses only that TTI. A first packet that fails several
checks is refused by the first of tb_reject, tti_late, tti_early and no_lane,
and sets that flag alone.

A TTI with B = 0 needs no lane, and its frames carry DTX over the whole
allocation without a flag. Otherwise the first packet takes a lane. Ingress
takes an idle lane, one that holds no TTI and no code block, and of several
the lowest-numbered. Only when no lane is idle does it take a free lane, one
that is still working but has taken every block of the TTIs it holds and
holds fewer than three. Free lanes are ranked by two keys:

#. a lane with at least one free eighth in its code-block memory (see
   `Shared resources`_) ranks before a lane with none,
#. then the lane that holds fewer TTIs ranks first.

Among lanes equal on both keys, ingress takes the first one counting up from
the lane after the one that it chose last, and from the highest lane on to
lane 0, so equal lanes are taken in turn. rst_n leaves the last choice as it
is, which does not matter, because every lane is idle at the first choice
after a reset. It chooses at the tenth TTI header word of every first packet
of an enabled TrCH, and the choice sets the next starting point whether or not
the TTI takes the lane. So a TTI with B = 0 and a first packet refused for its
CFN, its size or its window move the starting point as well, and a packet that
finds no free lane counts as a choice of lane 0. The keys are those of the
cycle of the choice, so a TTI that is coded or closed in that cycle or the one
before may still be counted. Release 1.2 (commit 417dfbc) took the
lowest-numbered free lane. The choice changes no frame and no flag, except
under overload, where it can change which TTIs miss their window. It shows in
lane_busy and in the cycles in which s_axis_tready is 0.

If no lane is free the packet is discarded to tlast and no_lane is set. All
later blocks of the TTI follow its lane.

Coding chain
------------

For each TTI the block computes, with X = B x (S + CRC length):

#. CRC attachment to each transport block (4.2.1). The parity bits are
   appended in reverse order, p(L) first, and the register starts at 0.
#. Concatenation and code-block segmentation (4.2.2). Z is 504 for
   convolutional and 5,114 for turbo coding. C = ceil(X / Z) blocks of
   K = ceil(X / C) bits, with C x K - X filler zeros at the start of the first
   block. For turbo coding with X below 40, K is 40.
#. Channel coding of each block (4.2.3): the convolutional codes with 8 tail
   bits, or the turbo code with its internal interleaver and 12 tail bits.
   The coded blocks are concatenated.
#. Rate matching (4.2.7.5) of the concatenated coded bits with the e-ini,
   e-plus and e-minus of the TTI header. For turbo coding with puncturing the
   bits are separated by position (4.2.7.4): position 3n goes to stream 0
   (systematic, never punctured), 3n + 1 to stream 1 and 3n + 2 to stream 2,
   each with its own parameters. In every other case all bits form stream 0.
   A bit is punctured or repeated when e, after e-minus is taken off, is at
   most 0, as 4.2.7.5 states. e-ini, e-plus and e-minus must be those that
   4.2.7 computes: 1 <= e-ini <= e-plus, and e-minus <= e-plus with
   puncturing. Other values are forbidden.
#. First DTX insertion with fixed positions (4.2.9.1): DTX marks are appended
   up to alloc bits. If rate matching gives more than alloc bits, the TTI
   keeps the first alloc bits and rm_overflow is set.

The TTI is stored in rate-matching order: bit i of the TTI is data bit
i mod 32 and mark bit 32 + i mod 32 of word base + i / 32 of its region.

For each frame m of a cell the build does, in CFN order of the frames:

#. First interleaving and radio-frame segmentation (4.2.5, 4.2.6). A TrCH
   with F frames a TTI gives, in frame k = m mod F of its TTI, the bits
   j x F + P(k) of the TTI for j from 0 to alloc / F - 1, where P is the
   inter-column permutation <0>, <0,1>, <0,2,1,3> or <0,4,2,6,1,5,3,7>.
#. TrCH multiplexing (4.2.8) of the cell's TrCHs in increasing order, and
   second DTX insertion (4.2.9.2): DTX marks fill the frame from the last
   TrCH bit up to U. If the TrCHs need more than U bits, the first U are kept
   and frame_overflow is set.
#. Second interleaving (4.2.11): 30 columns, R2 = ceil(U / 30) rows written
   row by row, padding at the end of the last row, the column permutation
   <0,20,10,5,15,25,3,13,23,8,18,28,1,11,21,6,16,26,4,14,24,19,9,29,12,2,7,22,27,17>,
   and the padding pruned on reading.
#. Physical channel mapping (4.2.12): slot s carries frame bits s x U / 15 to
   (s + 1) x U / 15 - 1.

TFCI coding
~~~~~~~~~~~

The TFCI a(9:0) of the cell's frame is coded with the (32,10) code
(4.3.3): codeword bit b(i) = XOR over n of a(n) x M(i,n), for i from 0 to 31,
and eg_tfci[i] = b(i). a(0) is the least significant bit of the TFCI field.
The basis sequences M(i,n), each row giving M(i,0) to M(i,9):

.. code-block:: text

    i  0 1 2 3 4 5 6 7 8 9      i  0 1 2 3 4 5 6 7 8 9
    0  1 0 0 0 0 1 0 0 0 0     16  0 1 0 0 1 1 1 1 0 1
    1  0 1 0 0 0 1 1 0 0 0     17  1 1 0 0 1 1 1 0 1 0
    2  1 1 0 0 0 1 0 0 0 1     18  0 0 1 0 1 1 0 1 1 1
    3  0 0 1 0 0 1 1 0 1 1     19  1 0 1 0 1 1 0 1 0 1
    4  1 0 1 0 0 1 0 0 0 1     20  0 1 1 0 1 1 0 0 1 1
    5  0 1 1 0 0 1 0 0 1 0     21  1 1 1 0 1 1 0 1 1 1
    6  1 1 1 0 0 1 0 1 0 0     22  0 0 0 1 1 1 0 1 0 0
    7  0 0 0 1 0 1 0 1 1 0     23  1 0 0 1 1 1 1 1 0 1
    8  1 0 0 1 0 1 1 1 1 0     24  0 1 0 1 1 1 1 0 1 0
    9  0 1 0 1 0 1 1 0 1 1     25  1 1 0 1 1 1 1 0 0 1
   10  1 1 0 1 0 1 0 0 1 1     26  0 0 1 1 1 1 0 0 1 0
   11  0 0 1 1 0 1 0 1 1 0     27  1 0 1 1 1 1 1 1 0 0
   12  1 0 1 1 0 1 0 1 0 1     28  0 1 1 1 1 1 1 1 1 0
   13  0 1 1 1 0 1 1 0 0 1     29  1 1 1 1 1 1 1 1 1 1
   14  1 1 1 1 0 1 1 1 1 1     30  0 0 0 0 0 1 0 0 0 0
   15  1 0 0 0 1 1 1 1 0 0     31  0 0 0 0 1 1 1 0 0 0

TTI states
~~~~~~~~~~

Each TrCH holds at most one TTI in its region.

.. list-table::
   :header-rows: 1

   * - state
     - meaning
     - leaves when
   * - free
     - no TTI
     - a first packet is accepted
   * - writing
     - blocks are taken or coded bits are still written
     - the lane has written the last word (full), or the TTI is closed
   * - full
     - the TTI is in its region
     - its last frame is built
   * - empty
     - a TTI with no blocks
     - its last frame is built
   * - closed
     - the TTI was closed with an error, its frames carry DTX
     - its last frame is built

A TTI is in flight in every state but free.

TTI window
~~~~~~~~~~

Let b be the CFN of the last frame whose build has started for the TrCH's
cell, and d = (CFN - b) mod 256 for the CFN of a first packet. Until the
cell's first build after a reset or a BIST run there is no b.

* The packet is late (tti_late) if b exists and d is 0 or at least 128.
* It is early (tti_early) if the TrCH's region still holds a TTI, or if b
  exists and d is above 2F. A region is freed once the build of the last
  frame of its TTI has read the TrCH's bits.
* Otherwise it is accepted.

So the TTI for CFN c can be sent once the build of frame c - 1 has finished,
and must be complete before the build of frame c starts.

Errors in a TTI
~~~~~~~~~~~~~~~

A TTI is closed (its lane's work on it stops, the lane is freed, later
blocks of it are refused with tb_reject, and its frames carry DTX) when:

* the next first packet of its TrCH arrives while it is still open
  (tti_closed);
* one of its packets has the wrong length (len_error);
* it is still writing when the build of its first frame starts (tti_late);
* its TrCH is disabled (no flag).

A frame build that finds no TTI for the frame's CFN in a TrCH's region sends
DTX over the TrCH's bits and sets tti_missing. A TTI whose frames have all
passed without a build is dropped at the next build of its cell.

Egress
------

A slot request is eg_req high for one cycle with eg_req_cell, eg_req_slot
and eg_req_cfn. The response is a burst of W = ceil(U / 240) words in
consecutive cycles, with eg_valid high throughout, eg_first on the first
word and eg_last on the last. U is from the shadow set of the requested
frame. The first word is on the port at most 7 cycles after the request: if
the request is sampled at rising edge n, eg_first is sampled at edge n + 7
or earlier.

Word w of slot s holds frame bits s x U / 15 + 16w + j in eg_data[j] and
their marks in eg_data[16 + j], for j from 0 to 15. Positions past the end of
the slot carry data 0 and mark 1. A mark of 1 means DTX, and its data bit is
0. eg_tfci holds the TFCI codeword of the frame and eg_error is 0.

A request for a frame that was not built (no enabled cell, no build for that
CFN, a slot number of 15, or a BIST run in progress) is answered with one word
with eg_first and eg_last both 1, data 0, all marks 1, eg_tfci 0 and
eg_error 1. It sets eg_unbuilt.

A request that arrives while a response is being sent, from the cycle after
the accepted request to the cycle of eg_last, is ignored and sets
eg_overrun. The spreader must wait for eg_last.

A request for slot 0 of frame m also starts the build of frame m + 1 of that
cell into frame buffer (m + 1) mod 2, whether frame m was built or not,
except during a BIST run. Builds of different cells wait in request order,
with at most three ahead. A build request for a cell whose previous build has
not finished is ignored and sets build_overrun.

A build takes its turn whatever ingress carries: cell writes being checked
do not hold it. It takes U + 9T + 5T' + 46 cycles from its turn, where T is
the number of enabled TrCHs of the cell and T' the number of those whose TTI
is in its buffer, so never more than U + 14T + 46, well inside one frame.
Each cycle in which egress reads the same frame buffer meanwhile adds one,
and a slot response reads 1 + ceil(U' / 240) cycles, where U' is the frame
size of the cell that it answers.

A build for a cell whose current set (after the pending set has been
applied) is disabled writes no frame, so that frame is answered as unbuilt,
and frees the cell's region in that frame buffer. It ends two cycles after
its turn, holds no TrCH write, and does not count as the cell's last build
for the TTI window.

Shared resources
----------------

Each lane's code-block memory (512 words of 16 bits) is handed out in eighths
of 64 words. A code block of K bits takes one eighth for K up to 1,024, a
quarter up to 2,048, a half up to 4,096 and the whole memory above that. It
is placed at the lowest free place aligned to its own size, and its eighths
are free again once the encoder has read its last bit. The memory therefore
holds at most eight code blocks, of at most three TTIs. Because a place must
be aligned, a half or a whole block can wait behind smaller blocks while
some eighths are free.

A lane holds at most three TTIs. A lane that holds three takes another only
once its oldest has been coded or closed. So that a lane that has taken the
last block of its TTI can always take the next one, the last word of a TTI is
held at ingress while its lane holds three TTIs. The encoder starts a block
only once the block's last bit has been written.

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - a TrCH write and a TTI in flight on that TrCH
     - rejected with cfg_reject, unless the write disables the TrCH, which
       closes the TTI
   * - a TrCH write and a frame build of its cell
     - the write waits until the build has finished and applies from the
       next build
   * - a cell write and a frame of that cell on air or being built
     - the write goes to the pending set; a build that has taken its turn
       keeps the set it chose, so the write applies from the cell's next
       build of a frame from the activation CFN on
   * - a frame build and an egress read on one frame buffer
     - the egress read wins, the build waits a cycle. From the start of a
       build until its end, requests for the frame that its buffer held and
       for the frame being built are answered as unbuilt, and the older
       frame stays so
   * - lane writes and a build read on one TTI buffer
     - the build read wins, the lanes take turns in round-robin order
   * - ingress writes and encoder reads on a code-block memory
     - a code block is loaded only into eighths that hold no bit still to
       be read, so they never meet on one address, and the natural-order
       read wins the shared port while ingress waits
   * - a code block and a code-block memory without a free place of its
       size
     - the block waits, with ingress, until the blocks ahead of it have
       been coded and free one. A word that ends one block and starts the
       next is taken, its first part completes the block ahead and the rest
       waits in the loader, so the block ahead can always be coded
   * - the last word of a TTI and a lane that holds three TTIs
     - the word waits until the lane holds fewer than three TTIs, because
       its oldest TTI has been coded or closed
   * - two slot requests close together
     - the second is ignored and sets eg_overrun
   * - slot requests of different cells on one frame buffer
     - served one at a time, each after the previous eg_last
   * - traffic and memory BIST
     - s_axis_tready is 0, slot requests get the unbuilt answer and set
       bist_blocked, and all configuration is invalid after the run
   * - a TAP reset and the BIST start handshake
     - a run that has started goes on; a request cut within three clk cycles
       may or may not start one
   * - a clk reset and the BIST start handshake
     - the run stops and a pending request is dropped

TAP
---

The TAP follows IEEE 1149.1 with a 4-bit instruction register, which
captures 4'b0001. jtag_tdo and jtag_tdo_en change on the falling edge of
jtag_tck, and jtag_tdo_en is 1 in Shift-IR and Shift-DR. Data registers
shift in and out least significant bit first.

.. list-table:: Instructions
   :header-rows: 1

   * - code
     - name
     - data register
     - length
   * - 0000
     - EXTEST
     - boundary register, jtag_bsr_mode 1
     - chip
   * - 0001
     - SAMPLE/PRELOAD
     - boundary register, jtag_bsr_mode 0
     - chip
   * - 0010
     - IDCODE
     - IDCODE, 32'h1C3E1001
     - 32
   * - 0011
     - BIST_CTRL
     - run bit
     - 1
   * - 0100
     - BIST_RESULT
     - fail bits, done, busy
     - 17
   * - 0101
     - STATUS
     - flags and lane state
     - 32
   * - 1111 and all others
     - BYPASS
     - bypass
     - 1

With EXTEST or SAMPLE/PRELOAD selected, jtag_bsr_capture, jtag_bsr_shift and
jtag_bsr_update are 1 while the TAP controller is in Capture-DR, Shift-DR and
Update-DR, and jtag_tdo in Shift-DR follows jtag_bsr_tdo. These three change
on the rising edge of jtag_tck that enters the state. The instruction shifted
in becomes the current instruction on the falling edge of jtag_tck in
Update-IR, and jtag_bsr_mode is 1 while EXTEST is the current instruction, so
it rises or falls on that falling edge. Test-Logic-Reset selects IDCODE from
the rising edge that enters it, and jtag_bsr_mode falls on that edge. While
scan_mode is 1 all four ``jtag_bsr_*`` outputs are 0, so scan patterns that pass
through the instruction register never reach the pad ring.

BIST_CTRL holds one bit, which Update-DR writes. A change from 0 to 1 starts
a memory BIST run. A run starts only after the bit has been seen at 0 since
the last reset of clk.

.. list-table:: BIST_RESULT
   :header-rows: 1

   * - bits
     - field
   * - 14:0
     - fail, one a memory, in the order of the memory table below
   * - 15
     - done, the last run has finished
   * - 16
     - busy, a run is in progress

The fail bits are valid while done is 1 and read 0 otherwise. At the end of
a run one read can show busy and done both at 1, because the two bits cross
separately. Done decides.

.. list-table:: STATUS
   :header-rows: 1

   * - bit
     - name
     - set when
   * - 0
     - hdr_error
     - a header has a wrong sync code, parity or type
   * - 1
     - len_error
     - a packet's tlast came early or late
   * - 2
     - cfg_reject
     - a TrCH or cell write was rejected
   * - 3
     - tb_reject
     - a transport-block packet was refused
   * - 4
     - no_lane
     - a first packet found no free lane
   * - 5
     - tti_early
     - a TTI came before its window
   * - 6
     - tti_late
     - a TTI came after its window or was not complete at its first frame
   * - 7
     - tti_closed
     - an open TTI was closed by the next TTI of its TrCH
   * - 8
     - tti_missing
     - a build found no TTI for a TrCH
   * - 9
     - rm_overflow
     - rate matching gave more bits than the allocation
   * - 10
     - frame_overflow
     - a cell's TrCHs needed more bits than U
   * - 11
     - eg_overrun
     - a slot request came during a response
   * - 12
     - eg_unbuilt
     - a slot request was answered as unbuilt
   * - 13
     - build_overrun
     - a build request came before the cell's previous build had finished
   * - 14
     - bist_blocked
     - a packet word or slot request came during BIST
   * - 19:16
     - lane_busy
     - lane n holds a TTI whose last word is not yet written (bit 19 is 0,
       because the block has three lanes)
   * - 20
     - bist_busy
     - a BIST run is in progress

Bits 0 to 14 are sticky. Capture-DR takes a copy, and Update-DR clears every
flag whose bit was shifted in as 1. Other bits read 0. The flags cross from
clk through synchronizers, so a flag can appear up to three jtag_tck cycles
after its event. The clear reaches clk within three jtag_tck cycles after
Update-DR, and an event in that time may be cleared with it, so wait that
long after a clearing scan before the traffic whose flags you want to see.

Memory BIST
-----------

A run tests every memory with March C- through the macros' BIST ports, with
solid data backgrounds. It takes the groups one after the other: the
code-block memories of all lanes through port A, the same through port B,
the permutation memories, the parameter table, then each of the six 512x64
memories alone. done rises 44,257 clk cycles after the rising edge of
jtag_tck that ends Update-DR of the BIST_CTRL write, or one cycle later,
because the start crosses a synchronizer. BIST destroys the
memory contents, so after a run every configuration is invalid.

.. list-table:: Memories and fail bits
   :header-rows: 1

   * - fail bit
     - memory
   * - 0 to 2
     - code-block memory of lanes 0 to 2
   * - 3
     - 0, no lane 3
   * - 4 to 6
     - permutation memory of lanes 0 to 2
   * - 7
     - 0, no lane 3
   * - 8
     - parameter table
   * - 9 to 12
     - TTI buffers 0 to 3
   * - 13, 14
     - frame buffers 0 and 1
