Traffic of the design review's findings S7 to S9 on the RTL
===========================================================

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
sent back to back lane 0 takes twice the work of lanes 1 and 2, and its full
code-block memory ("loader full", 11,262 and 19,557 cycles) then holds
s_axis_tready low while another lane is idle (5,936 and 6,809 cycles). The
review's model gave 4.00 for S8, close to the 3.90 measured. For S9 the model
gave 2.2 and the RTL 3.87; why the model's figure is lower was not traced.
S7 shows that two code blocks that each need the whole memory, with one
transport-block word holding the end of the first and the start of the
second, pass through a lane, and that frames of the largest U are sent as the
specification gives.

The specification sets no throughput for this traffic, and the goal of 5.4
holds for its sustained workload (5.50 in the sign-off's workload run). The
review's remedy for S8, the working lane with the fewest TTIs and a last-word
hold only when no lane would be free, was not made in the RTL and remains a
known weakness for a MAC that sends whole TTIs one after another.

What was not run
----------------

The cases ran at LANES = 3 only, on the RTL only (not on a netlist), and with
one seed. S11 (a late TTI while a last word is held) still has no run.
