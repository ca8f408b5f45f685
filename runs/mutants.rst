Mutant survivors of the bench
=============================

The mutants check of the sign-off passed, but ten mutants survived every run
of the bench. Each was read against the interface specification and the
architecture. Two are now caught by new records of the lanes script, one more
by the BIST fault script outside the sign-off, and two leave every port as it
is at the specification's clocks. Five still survive. A mutant is planted in
one instance only, so a test must show the effect of that instance.

The bench may not reach inside the design and already has the sign-off's
twelve runs, so the new checks are records appended to the lanes script. They
come from a new function of the reference model (``drops`` in
``model/gen_cases.py``), which ``lanes`` calls after its own frames:

* Every lane gets a 3000-bit turbo block (TrCHs 8 to 10), then a two-block TTI
  is opened on each lane behind it (TrCHs 11 to 13), and TrCHs 8 to 10 are
  disabled while they still code. Each lane must drop its turbo TTI and keep
  receiving the other TrCH's TTI, which must complete (the next IDLE record
  and the flags check).
* TrCH 16 loses its second block to a bad header, and the TTI is sent again.
  The first TTI must be closed (hdr_error and tti_closed, and nothing else).

How to rerun
------------

Each hand-made mutant is a copy of the worktree under ``build/mutant_NN``
with the change in its ``rtl/`` and links to ``tb``, ``tests`` and
``model``. For example:

.. code-block:: sh

   python3 model/gen_cases.py lanes
   tb/run.sh +test=lanes +case=tests/cases/lanes.hex
   cd build/mutant_99 && BENCH_BUILD=build/bench tb/run.sh +test=lanes +case=tests/cases/lanes.hex
   signoff run signoff/trch_mux.toml --only lock,design,bench --out build/signoff_bench
   signoff run signoff/trch_mux.toml --only mutants --out build/signoff_mutants -j 4

Results
-------

The unmutated RTL passes the new lanes script (``BENCH PASS``, 657 us
simulated, 0.5 s) and the sign-off's bench check (16 of 16 items, 134 s).
The hang that mutant 111 causes ends at the bench's STATUS polling limit
after 5 ms simulated (5.4 s).

.. list-table::
   :header-rows: 1

   * - mutant
     - test or reason
     - run that showed it
   * - 99, ``tm_tti.sv`` line 301, full event of TrCH 16 stuck at 1
     - killed by the TrCH 16 case: the open TTI reads as full, so the TTI sent
       again is refused as early instead of closing it
     - ``build/mutant_99``, ``+test=lanes``:
       ``BENCH FAIL record 4043: STATUS flags expected 0081, got 0021 under mask 7fff``.
       Caught in the sign-off's mutants check.
   * - 111, ``tm_ingress.sv`` line 408, abort matching any TrCH
     - killed by the dropped turbo TTIs: the lane also closes the other TrCH's
       open TTI, whose second block then has nowhere to go
     - ``build/mutant_111`` (the change on every lane), ``+test=lanes``:
       ``BENCH FAIL record 4011: lanes still busy after 3000 STATUS reads``.
       A first version that opened the TTI on lane 0 alone killed the hand-made
       mutant but not the sign-off's, which sits on another lane. Caught in the
       sign-off's mutants check.
   * - 18, ``tm_sram_1p256x16.sv`` line 63, bit 4 of lane 2's permutation
       memory compare stuck at 0
     - needs a memory that fails in bit 4. The sign-off builds the bench with
       the PDK's fault-free models, and the bench may not force a signal
       inside the design, so no bench run can kill it. ``tests/bist_fault/run.sh``
       now also runs BIST with a 256x16 model whose bit 4 of word 200 reads 1
       and expects fail bits 4 to 6
     - see below
   * - 21, ``tm_scan_out_gate.sv`` line 12, scan_mode stuck at 1 at the AND
       gate of scan_out[2]
     - equivalent in the RTL. The chain ends are tied to 0 until the chains
       are stitched (``trch_mux.sv``, ``.chain_end (9'd0)``), so scan_out[2]
       is 0 whatever pin B sees. The bench already checks scan_out at 0 while
       scan_mode is 0. On the stitched netlist the scan shift simulation
       covers the gate
     - reasoning only
   * - 14, ``tm_tap.sv`` line 178, bit 3 of the held STATUS clear mask
       inverted
     - equivalent at the specification's clocks, see below
     - reasoning only
   * - 97, ``tm_lane.sv`` line 457, lane 2's quiet flag stuck at 0 at its
       clock gate
     - survives. The gate of lane 2 stays open, which costs power but
       changes no port as long as every register of the lane holds its value
       while the lane is quiet. The interface specification says nothing on
       clock gating, so no port test can tell. Not proved
     - none
   * - 104, ``tm_lane.sv`` line 212, table match of slot 0 stuck at 1 in the
       table build search of lane 2
     - survives. With the change on the head descriptor (loop index 0) the
       lane waits forever for a turbo table and the lanes run fails. With the
       change on index 1 or 2 (the lookahead build for a queued descriptor)
       the lanes run passes, because the table is then built when the
       descriptor reaches the head. That costs only time, and the
       specification gives no cycle limit for a lane. The sign-off's mutant
       survived, so it is taken to be one of the lookahead copies
     - ``build/mutant_104_0``, ``_1``, ``_2``, see below
   * - 112, ``tm_lane_coder.sv`` line 256, lane 1's coder loading its word
       count every cycle
     - survives. The coder reads K from the descriptor that it codes, which
       stays in its entry until the block is done, so the word count is
       reloaded with the same value. Not proved, and the new lanes records
       did not kill it
     - ``build/mutant_112``, ``+test=lanes``: ``BENCH PASS``
   * - 110, ``tm_mux.sv`` line 544, rd_req_q not cleared by cfg_clear
     - survives. Only a TTI word read issued in the very cycle in which a
       BIST start clears the configuration is left over, and it can only show
       in a later frame with data. The bench cannot start BIST from a script,
       and the directed BIST run builds DTX frames only, so no test was
       written
     - none
   * - 2, ``tm_lane.sv`` line 682, lane 2 idle with two records left
     - survives. Lane choice is visible through lane_busy in STATUS, but
       the change needs lane 2 with no descriptor and both code-block records
       in use. A record is made only for a descriptor in the order list and
       is dropped in the same cycle as an aborted descriptor, so the state
       looks unreachable and the mutant equivalent. Not proved
     - ``build/mutant_2``, ``+test=lanes``: ``BENCH PASS``

STATUS clear mask
-----------------

With the change, bit 3 of the held mask flips on every rising edge of
jtag_tck after the Update-DR of a STATUS scan. The clk side takes the mask
only in the cycle after its synchronizer passes the clear toggle, which
flips on the same jtag_tck edge as the mask is loaded. The flags are cleared
at the third rising edge of clk after that jtag_tck edge, at most 24.4 ns
later at 8.138 ns, and the mask first flips 40 ns after it. A synchronizer
that resolves one cycle late still clears at 32.6 ns. The toggle also flips
on jtag_trst_n, which holds the mask at 0 for its minimum length of one
jtag_tck cycle, and rst_n ignores the toggle for three cycles after its
release. So every clear uses the mask that was shifted in. A port-visible
difference needs clk slower than about 75 MHz against the 25 MHz jtag_tck,
which the specification does not allow.

BIST of the permutation memories
--------------------------------

``tests/bist_fault/run.sh`` now runs a second case with
``RM_IHPSG13_1P_256x16_c2_bm_bist`` replaced by a model in which bit 4 of
word 200 reads 1, and fails unless BIST_RESULT shows fail bits 0070. On the
copy with mutant 18 the same run reads fail bits 0030 (lane 2 missing):

.. code-block:: text

   bist: done after about 45352 cycles, fail bits 0030
   BENCH FAIL bist: BIST_RESULT fail bits: expected 70, got 30 (at 394451.0 ns, clk cycle 48470)

The unmutated RTL passes both cases of the script (fail bits 7e00, then
0070).

This shows a fault in bit 4 of lane 2's permutation memory only in this
script, which the sign-off does not run. Other bits and the other memories
are not covered bit by bit.

Sign-off
--------

``signoff run signoff/trch_mux.toml --only mutants --out
build/signoff_mutants -j 4`` ran in 582 s with the new lanes script. Mutants
99 and 111 are now caught by ``test=lanes,case=lanes.hex``, and the other
eight still survive:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 582 s
   all pass 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
   control pass 80 % (at least 70), 16 of 20 caught (2 others proved equivalent, 1 set aside)

.. list-table::
   :header-rows: 1

   * - draw
     - caught before
     - caught after
   * - all (30)
     - 26
     - 26
   * - control (20)
     - 14
     - 16

``--only lock,design,bench`` passed (design 14 of 14, bench 16 of 16). The
lock check had nothing to compare in this worktree (N/A, no lock folder
beside it).

What was not done
-----------------

* Mutants 97, 104, 110, 112 and 2 still survive. For 2, 97 and 112 the
  reasoning above is not a proof. The lookahead table build (104) and lane
  choice (2) have no timing check in the bench. Mutant 110 needs a BIST start
  during a frame build that reads TTI words, followed by a frame with data,
  which the bench cannot yet drive.
* Mutant 18 stays a survivor of the sign-off's check. The stuck bit of the
  fault script covers bit 4 of the permutation memories only, and no other
  bit or memory is covered bit by bit.
* Mutant 111 was shown on a hand-made copy with the change on every lane,
  and mutant 104 on copies with the change on one loop index each. Which copy
  the sign-off's draw is was judged from its verdicts, not read from it.
* One mutants run stopped with ``No space left on device`` in the system's
  temporary folder while the bench compiled, and was repeated with
  ``TMPDIR`` in the build folder.
* The four-state simulator ran only the changed lanes run
  (``build/four_state/lanes.log``, BENCH PASS, 80,672 clk cycles). The
  testbench source did not change, and the other runs were not repeated
  there.

After the record queue's new form
---------------------------------

The record queue of each lane is now written with constant indices (commit
bc5f67c). The draw comes from each expression's text, so the mutants in
tm_lane.sv were drawn anew, and the numbers below are those of the new draw.
``signoff run signoff/trch_mux.toml --only mutants,coverage`` on that commit
(373 s) caught 26 of 30 and 16 of 20. With the lanes script below and the
bench's egress window fix (the tests of commit f2f594c, run with ``--only
lock,design,bench,coverage,mutants``, 712 s for the mutants) it gave:

.. code-block:: text

   all pass 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
   control pass 85 % (at least 70), 17 of 20 caught (2 others proved equivalent, 1 set aside)

.. list-table::
   :header-rows: 1

   * - mutant
     - test or reason
   * - 107, ``tm_lane.sv`` line 439, ``kept == d`` stuck at 0 for record 4
       moving to entry 1 of lane 0
     - killed by a new part of the lanes script (``compaction`` in
       ``model/gen_cases.py``): lane 0 holds a long turbo block in eighths 0
       to 3, a three-block TTI in eighths 4 to 6 and the first block of a
       third TTI in eighth 7; the middle TTI is dropped, and the third TTI's
       next blocks must land in eighths 4 to 6. With the mutant entry 1 keeps
       the dropped block's eighth, the fourth block overwrites the waiting
       one, and the frames of CFN 8 to 11 differ from the model:
       ``BENCH FAIL record 4533: expected ... data 000071c0, got ... data
       0000149c``, with the sign-off's compiled mutant bench
       (``+signoff_mutant=107``); with no mutant on the run passes
   * - 4, ``tm_lane.sv`` line 466, lane 2's rec_done without reset
     - equivalent by reasoning, not proved. rec_done of an entry is read only
       together with its rec_valid bit (head_block and rec_ready), and feeds
       the next state only of kept records, which are valid. An entry becomes
       valid only by the append, which writes its done bit to 0, or by taking
       a kept record's done bit. rec_valid is reset, so no reset value of
       rec_done reaches any output
   * - 14, 18, 21, 97, 104
     - the same mutants as above (STATUS clear mask, permutation memory
       compare bit 4, scan_out gate, lane 2's quiet flag, lookahead table
       match); the reasons above stand
   * - 111, ``tm_mux.sv`` line 544, rd_req_q not cleared by cfg_clear
     - the former 110; the reason above stands

No bench run was written for 4, 14, 18, 21, 97, 104 and 111.

After the lanes' memory gates
-----------------------------

Commit 7aff70e gives each lane a second clock gate and moves the enable
expression of the lane's gate to two instances, so the mutants in that part
of ``tm_lane.sv`` were drawn anew. ``signoff run signoff/trch_mux.toml
--only design,bench,coverage,mutants`` on that commit (352 s for the
mutants) caught 26 of 30 and 17 of 20, as before, with 2 others proved
equivalent and 1 set aside. The survivors are the seven above: 4, 14, 18,
21, 104 and 111 keep their numbers, and lane 2's quiet flag, mutant 97 of the
earlier draw, is now mutant 100 (``tm_lane.sv`` line 557, quiet stuck at 0
in ``!quiet``, in the enable of the lane's u_cg). It holds u_cg open, which
costs power, and the reason given for 97 stands; as there, it is not
proved. No new survivor came with the change.

Release 1.4
-----------

The whole sign-off of trch_mux_eco2 and its release run caught 26 of 30 and
16 of 20 in control logic, with 2 others proved equivalent and none set
aside. The survivors are the seven above (4, 14, 18, 21, 100, 104 and 111, at
the line numbers of the patched copy) and mutant 90, ``tm_tintlv.sv`` line
692, lane 1's pm_men without reset. Release 1.3's runs set one mutant aside,
and this one was not set aside here, for a reason that was not looked into.

.. list-table::
   :header-rows: 1

   * - mutant
     - test or reason
   * - 90, ``tm_tintlv.sv`` line 692, lane 1's pm_men without reset
     - equivalent by reasoning, not proved. Without its reset pm_men keeps
       its power-up value while rst_n is low, and takes issue or fill_write
       from the first clock edge after the release. pm_wen and pm_ren are
       reset, so while pm_men may hold any value the permutation memory
       neither reads nor writes, and no output can see it. No bench run was
       written for it.


Release 1.5
-----------

The whole sign-off of trch_mux_eco3 caught 26 of 30 and 17 of 20 in control
logic, with 2 others proved equivalent and 1 set aside, and so did the
bench, coverage and mutants run of the same copy before it (``signoff run
signoff/trch_mux_eco3.toml --only lock,design,bench,coverage,mutants``). The
mutant set aside is 90 (lane 1's pm_men without reset), by the sign-off's
rule for a change of a memory's idle pins, as in release 1.3's runs; in
release 1.4's runs it survived, and why the rule took it in one and not the
other was not looked into. The survivors are the seven of release 1.3: 4, 14,
18, 21, 100 and 104 at the same lines, and 111 at ``tm_mux.sv`` line 548,
which ECO 3 moved by four lines. No new survivor came with ECO 3.
