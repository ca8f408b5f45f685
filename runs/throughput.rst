Throughput over a sustained burst
=================================

The workload run measures coded bits a cycle from the first ingress word of a
burst to the STATUS capture that shows every lane idle. The old burst held
eight TTIs, four convolutional (4 x 400 bits) and four turbo (8 x 336 bits),
sent in groups of LANES with a barrier after each group. On three lanes it
measured 4.30, against the specification's goal of 5.4.

Measurement
-----------

The bench build of ``tb/run.sh`` now binds a monitor (``tb/trch_mux_load.sv``)
that counts, over the same window, how each lane spent its cycles and when
ingress waited. The sign-off bench does not compile it, because that bench
must drive the design through its ports alone. ``tb/README.rst`` defines each
count. The lines from the old burst on three lanes were::

   FIGURE coded_bits_per_cycle 4.30
   lane 0: busy 9403 cycles (74.6%), coding 9358 (74.2%), ... loader full 3689, table build before coding 0
   lane 1: busy 12429 cycles (98.6%), coding 11048 (87.6%), ... loader full 157, table build before coding 0
   lane 2: busy 8139 cycles (64.6%), coding 6802 (54.0%), ... loader full 114, table build before coding 0
   ingress: a word waiting 4086 cycles, 1269 of them with a lane not coding
   tail: last word 4773 cycles into the window, every lane idle at 12502, STATUS capture at 12606

A lane that codes runs at its peak (54,192 bits in 27,208 coding cycles, 2.0
a cycle), and the rate matcher was never held by the packer. The loss was the
tail. Ingress ended at 38% of the window, and lane 1 was left with two turbo
TTIs and one convolutional while lane 2 had one of each. The same work spread
evenly would have ended near cycle 9,990. On four lanes every lane got one TTI
of each kind and the old burst measured 7.51. The old figure therefore
described how eight TTIs divide over the lanes more than the lanes.

Sustained burst
---------------

The burst now holds sixteen TTIs, eight turbo (4 x 336 bits, K = 1408) and
eight convolutional (2 x 400 bits, two code blocks of 416), in that
alternation. Four TrCHs a cell, two of each kind, fill every TTI buffer
exactly (5,120 + 3,072 + 5,120 + 3,072 bits). The TTIs are half the old size
because the old eight already filled the buffers, and a TrCH can hold only one
TTI until its frames are built. Every TTI is still repeated by rate matching
at the old ratio (4236 to 5120 and 2544 to 3072), and the frames are read out
after the burst as before. The MAC keeps LANES TTIs open, sends one block of
each in turn, and opens the next TTI as soon as one has sent its last block.
The other scripts did not change when all cases were generated again.

The sustained burst measures less than the old one::

   FIGURE coded_bits_per_cycle 3.78
   lane 0: busy 13613 cycles (95.0%), coding 9404 (65.6%), ... loader full 6060, table build before coding 105
   lane 1: busy 13336 cycles (93.0%), coding 9404 (65.6%), ... loader full 4902, table build before coding 0
   lane 2: busy 14154 cycles (98.7%), coding 8536 (59.5%), ... loader full 56, table build before coding 105
   ingress: s_axis_tready low with a lane idle 67 cycles, 67 of them with a word waiting
   ingress: a word waiting 11372 cycles, 9558 of them with a lane not coding
   tail: last word 12139 cycles into the window, every lane idle at 14280, STATUS capture at 14336

Cause
-----

The lanes are now busy for 93% to 99% of the window but code for only 60% to
66%. For the rest they hold a TTI whose next code block has not arrived. A
word waits at ingress for 79% of the window, and in 9,558 of those cycles some
lane is not coding. This is head-of-line blocking at ingress. A lane keeps two
code blocks in its code-block memory, whatever their size, so a lane that
codes one block and holds the next stops the single stream as soon as the
next block at the head of the stream is its own. The blocks for the other
lanes wait behind it, and with one block of each open TTI in turn every lane
takes blocks at the pace of the slowest. Two convolutional code blocks fill a
lane's 512 x 16 memory although they use 832 of its 8,192 bits. Table builds
(at most 105 cycles a lane) and the STATUS polling (56 cycles) are small, and the tail
after the last word (2,141 cycles) is one turbo block's coding time.

Trials of the MAC order
-----------------------

The same sixteen TTIs were sent in other orders by a trial copy of the
generator, kept in the build folder and not committed. The prototype in the
second row of each pair changed the lane choice of tm_ingress: among lanes
that are working but free it takes the next one after the lane that started
last, where the RTL takes the lowest. It was built and run only for these
workload runs, and the RTL in the tree is unchanged.

.. list-table:: coded bits a cycle
   :header-rows: 1

   * - order
     - design
     - three lanes
     - four lanes
   * - LANES TTIs open, one block of each in turn (the workload)
     - RTL
     - 3.78
     - 4.48
   * -
     - lane choice prototype
     - 3.78
     - 4.48
   * - one TTI at a time, whole
     - RTL
     - 4.73
     - 4.26
   * -
     - lane choice prototype
     - 5.12
     - 5.34
   * - turbo TTIs first, LANES open
     - RTL
     - 4.70
     - 7.19
   * -
     - lane choice prototype
     - 4.70
     - 7.19
   * - turbo TTIs first, one at a time
     - RTL
     - 3.87
     - not run
   * -
     - lane choice prototype
     - 5.18
     - 7.29

With LANES TTIs open, the only free lane when a TTI opens is the one whose
TTI has just closed, so the lane choice cannot change the workload's figure.
It helps only a MAC that sends whole TTIs, where the RTL's lowest free lane
keeps giving TTIs to lane 0 while lanes 1 and 2 go idle (3,618 cycles of
s_axis_tready low with a lane idle on three lanes). No order and
no lane choice reached 5.4 on three lanes, so no RTL change is proposed from
these runs. The change that the counts point to is more code blocks a lane in
the code-block memory, so that small blocks do not stop the stream. It was not
prototyped.

Results
-------

.. list-table::
   :header-rows: 1

   * - burst
     - lanes
     - coded bits a cycle
     - lane busy (%)
     - lane coding (%)
     - word waiting, with a lane not coding (cycles)
     - tready low with a lane idle (cycles)
     - window (cycles)
   * - old, 8 TTIs in groups
     - 3
     - 4.30
     - 74.6, 98.6, 64.6
     - 74.2, 87.6, 54.0
     - 4086, 1269
     - 67
     - 12,606
   * - old, 8 TTIs in groups
     - 4
     - 7.51
     - 94.9 each
     - 94.3 each
     - 1785, 124
     - 98
     - 7,214
   * - sustained, 16 TTIs
     - 3
     - 3.78
     - 95.0, 93.0, 98.7
     - 65.6, 65.6, 59.5
     - 11,372, 9,558
     - 67
     - 14,336
   * - sustained, 16 TTIs
     - 4
     - 4.48
     - 92.2, 82.1, 69.5, 98.1
     - 56.4, 56.4, 45.8, 67.0
     - 9,149, 7,808
     - 1,444
     - 12,114

The runs that made them::

   tb/run.sh +test=workload +case=tests/cases/workload.hex
   LANES=4 CASE_DIR=build/lanes4 python3 -B model/gen_cases.py workload
   LANES=4 BENCH_BUILD=build/bench/rtl4 tb/run.sh +test=workload +case=build/lanes4/workload.hex
   signoff run signoff/trch_mux.toml --only lock,design,bench --out build/signoff_bench

The old burst was run from the previous commit's generator, with LANES=4 for
the four-lane row. The sign-off bench passed every run (design 14 of 14 items,
bench 16 of 16, 125 s) and reported ``bench_coded_bits_per_cycle=3.78``,
``bench_burst_start_ns=10905`` and ``bench_burst_end_ns=1.2757e+05``. The
workload run took 0.66 s of the specification's 20 s.

Not checked
-----------

* The power and IR checks were not run on the new burst. Their window moved
  from 8,187 to 110,771 ns to 10,905 to 127,571 ns, and the lanes are busy for
  more of it, so the power figures in the README are those of the old burst.
* The goal of 5.4 is not met on three lanes, nor 7.2 on four.
* The lane choice prototype ran only the workload runs above, not the other
  bench runs, synthesis or the four-state simulator.
* The four-lane build ran only the workload run. The model does not model
  which lane takes a TTI, nor the lane's descriptor limit.
* The burst with ingress gaps (``+gaps``) was not measured.

More code blocks a lane
=======================

Each lane's code-block memory held two code blocks, one in each half, or one
block over the whole memory above 4,096 bits. Two convolutional blocks of 416
bits filled it, so a lane that coded one block and held the next stopped
the ingress stream whenever the next block was its own.

Change
------

The memory is now handed out in eighths of 64 words. A block takes one
eighth up to K = 1,024, a quarter up to 2,048, a half up to 4,096 and the
whole memory above, at the lowest free place aligned to its size. The lane
keeps up to eight block records (base eighth, mask of eighths, descriptor),
oldest first. The coder's natural-order reader looks up to eight blocks
ahead, and the turbo interleaver takes a 3-bit run_base in place of
run_half. The ports and the three-descriptor limit are unchanged.

The loader also holds back the last word of a TTI while the lane holds three
TTIs (hold_last). A first build with quarters and no hold failed the workload
run::

   BENCH FAIL record 864: STATUS flags expected 0000, got 0018 under mask 7fff

That lane had taken the last block of its third TTI, so it was neither idle
nor free, and the next TTI was refused with no_lane. By the same reasoning the
RTL with halves can reach that state with single-block TTIs, but no bench run
has shown it.

Reading the prototype against the plan found one more fault. A block that
was allocated in the cycle in which its TTI was aborted still got a record,
which no coder would ever pop, and a later TTI on the same descriptor would
have taken it as its own first block. The record is no longer appended when
the loader's TTI is dropped in that cycle. The old RTL had the same fault.
No bench run had shown it, and no unit case forces that exact cycle.

A new assertion in tm_lane (alloc_apart) checks that every new block lies
on free eighths at an aligned base.

Results
-------

Workload run on three lanes, with the monitor of ``tb/run.sh``::

   FIGURE coded_bits_per_cycle 5.50
   lane 0: busy 9754 cycles (98.9%), coding 9404 (95.3%), ... loader full 4367, table build before coding 105
   lane 1: busy 9771 cycles (99.1%), coding 9404 (95.3%), ... loader full 1741, table build before coding 0
   lane 2: busy 9376 cycles (95.1%), coding 8536 (86.5%), ... loader full 76, table build before coding 105
   ingress: a word waiting 6535 cycles, 626 of them with a lane not coding
   tail: last word 7302 cycles into the window, every lane idle at 9842, STATUS capture at 9863

Lanes 0 and 1 now code for 95% of the window, close to their limit, since
each has 9,404 cycles of coding work. Their loader-full cycles are now
mostly the held last word. A trial copy of the monitor, not committed,
split them on the prototype. With quarters lane 0 waited 4,890 cycles for
memory and 395 with its last word held, and with eighths it never waited for
memory and held its last word for 4,299 cycles.

.. list-table:: Workload run
   :header-rows: 1

   * - memory
     - lanes
     - coded bits a cycle
     - lane coding (%)
     - word waiting, with a lane not coding (cycles)
     - window (cycles)
   * - halves
     - 3
     - 3.78
     - 65.6, 65.6, 59.5
     - 11,372, 9,558
     - 14,336
   * - quarters (prototype)
     - 3
     - 5.00
     - 86.6, 86.6, 78.6
     - 7,530, 2,430
     - 10,856
   * - eighths
     - 3
     - 5.50
     - 95.3, 95.3, 86.5
     - 6,535, 626
     - 9,863
   * - halves
     - 4
     - 4.48
     - 56.4, 56.4, 45.8, 67.0
     - 9,149, 7,808
     - 12,114
   * - eighths (prototype)
     - 4
     - 6.39
     - 80.5, 80.5, 65.4, 95.6
     - 3,162, 259
     - 8,492

On four lanes the window is set by lane 3, which codes 8,120 cycles where
lane 2 codes 5,552. That is how the sixteen TTIs divide over four lanes, and
deeper buffering cannot change it.

Synthesis at the slow corner, with ideal clocks:

.. list-table:: Synthesis
   :header-rows: 1

   * - memory
     - cells
     - registers
     - worst slack, ideal clocks (ns)
     - slack, layout estimate (ns)
   * - halves
     - 79,052
     - 12,155
     - -1.154
     - 0.21
   * - eighths
     - 83,005
     - 12,515
     - -1.195
     - 0.25

The worst path is in the turbo interleaver's row offset (rslot to
s2_offset), as before the change, not in the record or allocation logic.
The halves rows are those of the RTL before the change, as the prototype's
record gives them, and the rows marked prototype were not run again. The
other eighths rows come from the integrated RTL.

Checks
------

* Every bench run of the design description passed with ``tb/run.sh``
  (12 of 12). The sign-off bench passed (design 14 of 14 items, bench 16 of
  16, coverage 3 of 3) and reported ``bench_coded_bits_per_cycle=5.5`` and
  ``bench_egress_latency_cycles=7``.
* The mutants check passed (2 of 2 items, 790 s). Its seven survivors are the
  ones listed in ``mutants.rst`` (14, 18, 21, 97, 104, 110, 112), with the
  line numbers of tm_lane.sv moved by the change.
* The lane unit benches passed, 13 of 13, with three new runs. lane_queue
  and lane_queue_stalls send a TTI of ten convolutional code blocks of 500
  bits, a turbo half block of 2,516 bits, a small block, a turbo whole block
  of 5,024 bits and a last TTI. lane_abort_middle aborts a TTI of two code
  blocks that stands between records of the TTIs before and after it. The
  bench now checks every cycle that the records' eighths are disjoint and
  that every loader write falls in its own record, that no record of an
  aborted TTI is left, that the lane is free within two cycles of the last
  word of a TTI, and, where the run asks for them, that eight records, a
  half or whole block waiting with eighths free, a held last word and an
  abort between live records were seen. The lane benches now build with
  assertions on.

.. list-table:: Lane unit runs
   :header-rows: 1

   * - run
     - most records
     - placement waits (cycles)
     - last word held (cycles)
     - aborts between live records
   * - lane_queue
     - 8
     - 6,527
     - 916
     - 0
   * - lane_queue_stalls
     - 8
     - 6,536
     - 918
     - 0
   * - lane_abort_middle (records 5 and 6 of 8)
     - 8
     - 0
     - 2,329
     - 1

Each new check was seen to fail on a hand-broken copy of the RTL in the build
folder:

.. list-table:: Broken copies
   :header-rows: 1

   * - change
     - run
     - failure
   * - allocator blind to eighths 4 to 7
     - lane_queue
     - alloc_apart fired, and with the simulator's error limit raised the
       bench reported ``record 5 takes eighths 00010000, already taken
       00011111``
   * - hold_last tied to 0
     - lane_queue
     - ``lane not free 915 cycles after the last word of a TTI``
   * - allocation refused beyond four records
     - lane_queue
     - ``at most 4 records, expected 8``
   * - abort drops only the oldest record
     - lane_abort_middle
     - ``record 5 of an aborted TTI left``, and two TTIs never finished
   * - loader base one eighth off
     - lane_queue
     - ``port A write to 74 outside its block``
   * - run_base bit 2 dropped in tm_tintlv
     - tintlv
     - ``K 530 position 0: address -3618, expected 478``

The coverage checks of the bench were also seen to fail on runs that lack
the case: lane_conv vectors with a placement wait asked for, and lane_abort
at abort_after 1700 with an abort between live records asked for.

Layout
------

The outline is now frozen, so the floorplan keeps it and prints the
utilization::

   floorplan: cells 1440759 um2 (flip-flops as scan cells), macros 1300930 um2
   floorplan: core 2857.92 x 1772.82 um, die 2878.08 x 1795.50 um, aspect 1.603, utilization 54.11%

Global placement ended at an overflow of 0.0995. Before repair the worst
setup slack was -0.269 ns on two endpoints (u_tti.din_q), and after repair
+0.586 ns with no negative slack. The worst hold slack was -0.636 ns at the
parameter table's A_DIN, which is left to the clock tree (design review
R13), as before. The router gave a design area of 2,786,495 um2 (55%). Both
equivalence proofs passed (RTL against synthesis with registers free, and
synthesis against the stitched netlist register by register). The floorplan
check passed 107 of 107, and the early sign-off passed sdc, constrained and
exceptions (21, 19 and 3 items).

The utilization and floorplan checks now hold the frozen outline exactly and
the utilization to a ceiling of 63%, derived in scripts/README.rst.
``make layout-checks-selftest`` passed 13 of 13 cases, three of them new
(every other cell copied, the die one site wider, the top row taken out). It
ran on the floorplan of this run and, for the spare, decap and clock cases,
on the routed layout of the main checkout, since this run has none. The
floorplan check has no self-test. It was run once on a copy of the
stitched DEF with the die one site wider and on one without its top row, and
failed with ``die 2878.56 x 1795.50 um against the frozen 2878.08 x 1795.50
um`` and ``core 2857.92 x 1769.04 um at (10.08, 11.34) against the frozen
...``, and on a floorplan with every other cell copied with ``utilization at
the floorplan 68.36% against a ceiling of 63%``. The floorplan stage, run on
a copy of the flow with the ceiling set to 50%, stopped with ``floorplan:
utilization 54.11% is above the ceiling of 50% for the frozen 2857.92 x
1772.82 um core``.

The runs that made these figures::

   make lint
   tests/unit/run_lane.sh
   tb/run.sh +test=workload +case=tests/cases/workload.hex   (and the other eleven runs)
   TMPDIR=build/tmp signoff run signoff/trch_mux.toml --only lock,design,bench,coverage --out build/signoff_fn -j 3
   TMPDIR=build/tmp signoff run signoff/trch_mux.toml --only mutants --out build/signoff_mutants -j 3
   make stitch equiv BUILD=build/flow THREADS=4
   make check-floorplan BUILD=build/flow THREADS=4
   signoff run signoff/trch_mux.toml --early build/flow/trch_mux/6_stitch.def --out build/signoff_early

Not checked
-----------

* The clock tree, routing, the ECO and the whole sign-off were not run, so
  slack, IR drop, DRC and the spare and decap figures of this RTL are not
  known. No layout near the new utilization has been routed.
* The change to the lane was not reviewed as the plan was, from the
  requirements and the plan alone.
* The four-lane build and the quarters build ran only on the prototype.
* No unit case forces an abort in the very cycle of an allocation, the
  fault fixed above.
* The sign-off checks size, gatesim, rtl, structure and the four-state
  simulation were not run on this RTL.
* The burst with ingress gaps and the power and IR checks were not run.

Later runs
----------

The items above were then run on commit 10d9da4 by ``make signoff`` from a
clean checkout (``closure_signoff.rst``, ``release_1_0.rst``): the layout
routed with no violation, setup +0.583 ns and hold +0.085 ns at sign-off, the
drop 0.52% at 82.84 mW, the sign-off's goals check read 5.5 against 5.4, and
size, gatesim and structure passed. The rtl check failed on the new record
arrays, whose names synthesis and the check's reader do not share. The change
was reviewed from the requirements, the plan and the interface specification
(design review S7 to S12). The four-lane and gaps runs were not repeated.
