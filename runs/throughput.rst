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
