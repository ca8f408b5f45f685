Traffic of the design review's findings S7 to S11 and E1 on the RTL
===================================================================

The design review of the code-block memory in eighths (doc/design_review.rst,
S7 to S9) judged three kinds of traffic with a cycle model only. This record
runs each through the testbench on the RTL of commit bc5f67c (the record queue
with constant indices; the lanes are as in release 1.0). The cases come from
``model/gen_review_cases.py`` and run with ``make review-traffic``
(tests/review/README.rst).

A bench defect found on the way
-------------------------------

The first run of review_s7, at U = 16,380 bits (69 words a slot), failed with
``eg_valid is 1 outside the response to a request`` at the last words of every
slot, while every word matched the model. The bench's port check allowed
eg_valid for RESPONSE_LIMIT + 2 = 66 cycles after a request until the response
had been read, and a response of more than about 59 words outlasts that with
the 7-cycle latency. A debug copy of the bench (not committed) that printed
each response showed 62 words from the design for U = 14,700, as the interface
specification gives (W = ceil(U / 240)). Frames of U = 14,400 passed and
14,700 failed. The bench's own cases never went above U = 11,595.

The bench now opens the window for the expected words once the first word has
come (``slot_request`` in tb/trch_mux_tb.sv). With the fix, U = 14,700 and
review_s7 pass. A copy of the RTL whose egress sends one word more than W
(``words + 1`` in tm_egress.sv, build/bench/bad, not committed) fails the
fixed bench on review_s7::

   BENCH FAIL record 388: expected valid 1 last 1 first 0 ..., got valid 1 last 0 first 0 ...
   BENCH FAIL eg_valid is 1 outside the response to a request (at 265229.6 ns, clk cycle 32592)

Results
-------

``bash tests/review/run.sh`` on the RTL, LANES = 3:

.. list-table::
   :header-rows: 1

   * - case
     - result
     - coded bits a cycle
     - lane busy share of the window (lane 0, 1, 2)
     - review's model
   * - review_s7 (S7)
     - BENCH PASS
     - not measured (one TTI)
     -
     -
   * - review_s8 (S8)
     - BENCH PASS
     - 3.90
     - 98.9%, 50.9%, 50.9%
     - 4.00
   * - review_s9 (S9)
     - BENCH PASS
     - 3.87
     - 99.4%, 50.1%, 50.1%
     - 2.2

From the logs of review_s8 (build/review_runs/review_s8.log)::

   FIGURE coded_bits_per_cycle 3.90
   lane 0: busy 18298 cycles (98.9%), coding 18132 (98.0%), coding without a loaded block 78, rate matcher held 0, loader full 11262, table build before coding 135
   lane 1: busy 9411 cycles (50.9%), coding 9066 (49.0%), coding without a loaded block 39, rate matcher held 0, loader full 15, table build before coding 135
   ingress: s_axis_tready low with a lane idle 5936 cycles, 5936 of them with a word waiting

and of review_s9::

   FIGURE coded_bits_per_cycle 3.87
   lane 0: busy 27747 cycles (99.4%), coding 27064 (96.9%), coding without a loaded block 52, rate matcher held 0, loader full 19557, table build before coding 261
   ingress: s_axis_tready low with a lane idle 6809 cycles, 6809 of them with a word waiting

Reading
-------

Both S8 and S9 are limited the same way on the RTL: ingress gives a TTI to
the lowest idle lane, else to the lowest lane that is free, so with whole TTIs
sent back to back lane 0 takes twice the work of lanes 1 and 2, and while it
waits ("loader full", 11,262 and 19,557 cycles) s_axis_tready stays low while
another lane is idle (5,936 and 6,809 cycles). The monitor's "loader full"
counts every cycle in which lane 0's loader does not take a word, so it
includes the cycles in which the three-descriptor hold keeps back a TTI's
last word. In S8 that hold is what stops lane 0, with six of its eight
eighths in use, not a full memory (design review E4); in S9 each block takes
the whole memory. The
review's model gave 4.00 for S8, close to the 3.90 measured. For S9 the model
gave 2.2 and the RTL 3.87; why the model's figure is lower was not traced.
S7 shows that two code blocks that each need the whole memory, with one
transport-block word holding the end of the first and the start of the
second, pass through a lane, and that frames of the largest U are sent as the
specification gives.

The specification sets no throughput for this traffic, and the goal of 5.4
holds for its sustained workload (5.50 in the sign-off's workload run). The
review's remedy for S8, the working lane with the fewest TTIs and a last-word
hold only when no lane would be free, was not made in release 1.2's RTL.
ECO 1 (release 1.3) chooses the lane by load and keeps the hold; its figures
are in the section on it below.

A late TTI behind a held last word (S11)
----------------------------------------

Finding S11 asks what happens when a lane that holds three TTIs keeps back
the last word of the newest, and that TTI reaches its first frame build
still being written. The build closes it (tti_late), and the hold must then
end, because a closed TTI is never coded. Case review_s11 builds that
situation: a 3,000-bit turbo TTI on each lane, then TrCH 8 (CFN 2) and
TrCH 9 (CFN 1), both taken by lane 0, and the slot-0 request of frame 0 sent
while the last word of TrCH 9 waits. The bench had no way to send a word and
go on with other records while it waits, so it gained the LATER and JOIN
records (tb/README.rst, Scripts). The model takes such a word after the
build.

``bash tests/review/run.sh review_s11`` on the RTL (unchanged since commit
bc5f67c)::

   review: pass review_s11
     record 387: the LATER word was taken after 1 cycles
     lane 0: last word held by three TTIs from clk cycle 1387 to 2380

Every egress word of frames 1 and 2 matched the model (DTX for TrCH 9, the
data of TrCH 8), and the flags were eg_unbuilt, tti_late and tti_missing as
the model gives. A copy of the case without the slot request (run once, not
committed) held the word from cycle 1387 to 5653, when lane 0 had coded its
turbo block, so in review_s11 the hold ended at the closure and not at the
coding.

The bench passes review_s11 whether or not the word is held: a copy of the
RTL with ``hold_last`` tied to 0 (build folder outside the repository, not
committed) gave BENCH PASS, because the unheld TTI is then still being coded
at the build and is closed the same way. So the run also requires the lane
monitor's hold line, and on that copy it failed::

   review: review_s11 passed the bench but never reached its situation (no line ^lane 0: last word held by three TTIs)
   review: FAIL review_s11

No bench run checks the hold itself at the ports, and no run reaches the
deadlock that the hold exists to prevent.

The port took the held word at once. Ingress keeps a head and a skid
register, so a word that must wait is taken, and so is the next one; a third
word (the second word of a cell write, in another copy of the case) waited
4,267 cycles, until the hold ended. The interface specification said that
s_axis_tready drops on the held word itself; its Ingress section now says
that ingress holds two words.

What was not run
----------------

The cases ran at LANES = 3 only, on the RTL only (not on a netlist), and with
one seed.

Lane choice by load (ECO 1)
---------------------------

ECO 1 changes the lane choice of ingress. An idle lane is still taken first,
the lowest one. With no lane idle, the free lanes are ranked: a lane with a
free eighth in its code-block memory (``lane_room``) before a lane with none,
then the fewest TTI descriptors (``lane_count``). Among equal lanes the
search starts at the lane after the last one chosen (``cmd_lane_q``). The
figures below come from two RTLs:

* release 1.2: the RTL of commit 417dfbc (unchanged up to feb2edd), run in a
  clone of release 1.2 with its own build folder and with this change's
  ``tests/review/run.sh`` and ``model/gen_review_cases.py`` copied in;
* the patched RTL: release 1.2 with ``tm_ingress.sv``, ``tm_lane.sv`` and
  ``trch_mux.sv`` changed for ECO 1, as eco/lane_choice.patch holds them. Its
  ``tm_ingress.sv`` (SHA-1 9575d250) compares every pair of lanes side by
  side. A first version of the same rule, which searched the lanes in a chain,
  gave the same figures and lines in every case.

Both ran ``bash tests/review/run.sh`` (all five cases), LANES = 3, one seed.
The bench, the reference model and the case generator were the same in both.

.. list-table::
   :header-rows: 1

   * - case
     - release 1.2: result, coded bits a cycle
     - release 1.2: lane busy (lane 0, 1, 2)
     - patched: result, coded bits a cycle
     - patched: lane busy (lane 0, 1, 2)
   * - review_s7 (S7)
     - pass, one TTI, not measured
     -
     - pass, one TTI, not measured
     -
   * - review_s8 (S8)
     - pass, 3.90
     - 98.9%, 50.9%, 50.9%
     - pass, 5.70
     - 96.8%, 96.8%, 96.8%
   * - review_s9 (S9)
     - pass, 3.87
     - 99.4%, 50.1%, 50.1%
     - pass, 5.09
     - 98.3%, 98.3%, 65.8%
   * - review_s11 (S11)
     - pass, word held 1,480 to 2,472
     -
     - pass, word held 1,480 to 2,472
     -
   * - review_e1 (E1)
     - pass, 4.18
     - 83.5%, 96.7%, 44.6%
     - pass, 4.24
     - 64.6%, 98.0%, 60.6%

Release 1.2 gave the same S8 and S9 figures as the first runs above. From
the log of review_s8 on the patched RTL::

   FIGURE coded_bits_per_cycle 5.70
   lane 0: busy 12252 cycles (96.8%), coding 12088 (95.5%), coding without a loaded block 52, rate matcher held 0, loader full 5112, table build before coding 135
   ingress: s_axis_tready low with a lane idle 67 cycles, 67 of them with a word waiting

On S8 every lane is now busy for the same 12,252 cycles, and the time with
s_axis_tready low while a lane is idle falls from 5,936 cycles to 67. The
figure is close to the 5.7 that the review of ECO 1 estimated, and above the
5.4 that ECO 1 sets for the bench's own S8 phase, which was not part of these
runs. On S9 lane 2 is busy two thirds as long as lanes 0 and 1, so the
rotation among equal lanes splits the eight TTIs three, three and two
instead of four, two and two (finding E2).

The S11 case had to change
~~~~~~~~~~~~~~~~~~~~~~~~~~

The first run of the old review_s11 on the patched RTL passed the bench but
failed the check that the situation was reached::

   review: review_s11 passed the bench but never reached its situation (no line ^lane 0: last word held by three TTIs)
   review: FAIL review_s11

The old case relied on release 1.2's choice to put both convolutional TTIs
on lane 0. With ECO 1 the second one goes to the lane with fewer
descriptors, so no lane holds three TTIs. The case now gives lanes 1 and 2 a
4,480-bit turbo block (K = 4,496), which takes the whole memory, so lane 0 is
the only lane with room and both choices give it the two TTIs. The new case
reaches the hold on both RTLs::

   record 479: the LATER word was taken after 2 cycles
   last word held by three TTIs 1 times, first: lane 0: last word held by three TTIs from clk cycle 1480 to 2472

The hold lasts 992 cycles, as in the old case (1,387 to 2,380), where it
ended at the frame build that closes the TTI.

E1 on both choices
~~~~~~~~~~~~~~~~~~

To see which lane took each TTI, review_e1 was also run in scratch copies of
the tree (not committed) with a monitor bound into ingress that printed each
decision. The lanes of the 32 TTIs were:

.. list-table::
   :header-rows: 1

   * - RTL
     - lanes of the first ten TTIs
     - coded bits a cycle
   * - release 1.2
     - 0 1 2 0 0 0 2 0 0 2
     - 4.18
   * - patched
     - 0 1 2 0 2 0 2 0 2 0
     - 4.24
   * - patched, ``lane_room`` ignored (scratch copy)
     - 0 1 2 0 1 0 2 0 1 2
     - 3.01

This is the sequence of finding E1, with one difference: at the fifth
decision the counts were 1, 1, 1 and not 2, 1, 1, because lane 0 had already
coded its first TTI. A choice by count alone still sends the fifth TTI to
lane 1 through the rotation, and the next decision then came 6,370 cycles
later. In that copy s_axis_tready was low for 6,242 cycles while a lane was
idle, against 67 with the room key. On this mix both release 1.2 and the
patched RTL are limited by the turbo block on lane 1 (every lane idle at
cycle 6,694 of the window), so the figure gains little. The copy without the
room key still gives BENCH PASS, because these runs fail on no figure. The
unit bench of the choice (tests/unit, ``tm_lane_choice_tb``) fails that copy.

What was not run
----------------

The cases ran at LANES = 3 only, with one seed, on the RTL only (not on a
netlist). The bench's own runs, including its S8 phase and the lane_busy
record of ECO 1, are recorded with the sign-off of trch_mux_eco1
(runs/eco_1.rst), not here. The four-state simulator did not run these cases.
