Power window of the peak workload
=================================

The specification applies the static drop limit at 1.25 times the peak
workload's power, with every lane repeating and the TTI and frame buffers
busy. Up to release 1.3 the sign-off's power and ir checks integrated over
the throughput window of workload.hex, from its first ingress word after
START to the STATUS read after STOP. Every slot request of that case follows
STOP, so no frame was built and no slot read inside the window: both frame
buffers, the builds' reads of the TTI buffers and the egress formatter were
idle. The 52.03 mW and the 0.316% of release 1.3 were those of coding alone.

The case and the window
-----------------------

peak.hex (model/gen_cases.py, tests/power/README.rst) keeps the lanes coding
TTIs with repetition while frames of all four cells are built and slot
requests of all four cells are read. The reference model takes no ingress
word while a build may run, so sends and builds take turns, and over the
case's whole window the builds run for 65.7% of the time and the lanes for
77% to 87%. The first build of the window (cell 0's frame 7, 645 to 2,905
clk cycles after the window opens, 295,621 to 314,013 ns) has all three lanes
coding cell 3's TTIs through it, and slot requests of all four cells, so the
sign-off takes that build's span as the peak workload's window. The locked
bench prints no figure for it, so the configurations give it as times, and
the monitor of tests/power names the build's cycles.

Results
-------

Each figure comes from ``signoff run CONFIG --only power,ir`` (typical
corner, func mode, fed at the ten taps) on the layout named, with the window
given. Drop is the worse of VDD and VSS, from the ir check's figures and
scripts/ir_views.py.

.. list-table::
   :header-rows: 1

   * - layout
     - window
     - power (mW)
     - frame builder (mW)
     - SRAMs (mW)
     - worst drop
   * - release 1.3 (trch_mux_eco1)
     - workload.hex, as recorded
     - 52.03
     -
     -
     - 3.79 mV, 0.316%
   * - release 1.3
     - peak.hex, whole window
     - 51.59
     - 5.15
     - 4.91
     - 3.54 mV, 0.295%
   * - release 1.3
     - peak.hex, first build
     - 68.50
     - 12.67
     - 13.86
     - 4.47 mV, 0.373%
   * - release 1.4 (trch_mux_eco2)
     - workload.hex
     - 51.59
     - 0.70
     - 2.49
     - 3.96 mV, 0.330%
   * - release 1.4
     - peak.hex, whole window
     - 51.24
     - 5.17
     - 4.91
     - 3.34 mV, 0.278%
   * - release 1.4
     - peak.hex, first build (the sign-off's window)
     - 68.43
     - 12.70
     - 13.86
     - 4.27 mV, 0.356%

The frame builder's column sums the instances under u_mux. The clock tree's
buffers carry names of their own and are not in it. Over the first build the
frame builder draws 12.70 mW
against 0.70 mW over workload.hex, and the SRAMs 13.86 mW against 2.49 mW,
since the build reads a TTI buffer and writes a frame buffer every cycle.
The lanes draw about the same as over workload.hex. The whole window of
peak.hex draws less than workload.hex's, because its lanes rest between the
cells' sets. The drop at 68.43 mW is 0.356%, against the limit of 1.6% at the
measured power, so at 1.25 times that power the block uses 22% of the 2%.

The power bound of 64 mW was set over workload.hex's window, 21% below
release 1.1 over the same window. It stays there: make signoff holds it on
the run over workload.hex (51.59 mW), and the configurations no longer carry
it as a goal, since over the peak window the same block draws 68.43 mW.

Not measured
------------

- The other three builds of peak.hex's window were not measured one by one.
  They build other cells' frames from their own TTI buffers, with the lanes
  coding another cell's set, and the first is taken as their like.
- A window in which builds run back to back with every lane coding the
  whole time does not occur in any case, because the reference model does
  not let ingress run during a build. Its power would lie above the first
  build's by the lanes' share of the gaps, which is not measured.
- Idle power, glitch power (the activity comes from a run without cell
  delays) and the power of the chip's own drop are not in these figures.
