ECO 2: the TAP's instruction update on the falling edge
=======================================================

IEEE 1149.1 latches the instruction shifted into the instruction register onto
its parallel output on the falling edge of TCK in Update-IR, and from then on
it is the current instruction. The TAP of releases 1.0 to 1.3 loaded the
instruction register from ``ir_next`` on the rising edge that leaves
Update-IR, and ``bsr_mode_q`` with it, so jtag_bsr_mode entered and left
EXTEST half a jtag_tck cycle after the standard's edge. A chip that drives its
pads from jtag_bsr_mode switched them half a cycle late.

The change
----------

eco/tap_update.patch, applied by make after eco/lane_choice.patch to a copy
of the tree (build/trch_mux_eco2/src), changes rtl/tm_tap.sv:

- ``ir_update_q`` and ``extest_q`` are loaded on the falling edge of jtag_tck:
  from the shift register in Update-IR, with IDCODE (and 0) in
  Test-Logic-Reset, and cleared to IDCODE (and 0) by jtag_trst_n.
- ``reset_q`` (rising edge) is 1 while the controller is in
  Test-Logic-Reset, and the current instruction is IDCODE while it is 1, so
  Test-Logic-Reset still selects IDCODE from the rising edge that enters it.
- jtag_bsr_mode is ``extest_q & ~reset_q & ~scan_mode``. The two registers
  change on opposite edges, so the output does not glitch, as a decode of
  four instruction bits could.
- The capture, shift and update controls take the current instruction
  instead of ``ir_next``, which differed from it only in Update-IR and on
  entry to Test-Logic-Reset, where none of the three can be 1.

The new flip-flops are five falling-edge ones (four of ``ir_update_q`` and
``extest_q``) and one rising-edge one, against the five of ``ir_q`` and
``bsr_mode_q`` that go. Release 1.3's spare flip-flops (two
sg13g2_dfrbpq_1 in each group) hang on clk's tree and have no scan input, so
a metal-only ECO would have had to move clock sinks between trees and leave
the update stage out of scan. The patched copy is therefore laid out afresh
with the main flow (eco2.mk), as release 1.4. The scan stitch puts
falling-edge flip-flops at the head of their chain, so chain 8 now starts
with the TAP's seven: ``extest_q``, ``ir_update_q[0]`` to ``[3]``,
``tdo_en_q`` and ``tdo_q``, and holds 110 flip-flops (release 1.3: 109).

The constraints keep jtag_bsr_mode's output budget of 16 ns against the
rising edge, which leaves it 4 ns after the falling edge at the 40 ns period.

Tests
-----

The patch also changes the copy's bench and the TAP unit bench:

- The bench's TAP model expects, at the rising edge that ends Update-IR, the
  mode of the instruction just shifted in (it used to skip the mode there).
- The tap run scans EXTEST, SAMPLE/PRELOAD, EXTEST and BYPASS in and checks
  jtag_bsr_mode a quarter cycle before and a quarter cycle after the falling
  edge in Update-IR, entering and leaving EXTEST twice.
- The unit bench's model does the same at every rising edge.
- tests/faults/tdo_rising_edge.patch moves with the lines of tm_tap.sv.

On the copy patched with eco/lane_choice.patch alone, with the new bench,
the tap run ends in BENCH FAIL with 11 failed checks, among them::

   BENCH FAIL jtag_bsr_mode in Update-IR of 0000 after the falling edge: expected 1, got 0
   BENCH FAIL jtag_bsr_mode in Update-IR of 0001 after the falling edge: expected 0, got 1
   BENCH FAIL jtag_bsr mode/update/shift/capture are 0000, expected 1000, in TAP state UPDATE_IR with instruction 0001, scan_mode 0

and the unit bench of the TAP fails (``tests/unit/run_infra.sh tap``). With
the patch both pass, and the bench check of trch_mux_eco2 passes 16 of 16
runs.

Layout
------

``make eco2`` built the copy from synthesis to the ECO stage with the main
flow's scripts and settings: 66,117 cells from synthesis, 12,516 registers,
51.82% utilization at the floorplan (release 1.2: 51.78%). Slack of the
flow's own reports, slow corner, func mode, and the worst hold of either
corner:

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ns)
     - hold (ns)
   * - clock tree
     - +1.040
     - +0.080
   * - global route
     - +0.876
     - +0.077
   * - detailed route
     - +0.868
     - +0.067
   * - ECO
     - +0.868
     - +0.100

In shift mode the ECO stage reads +0.423 ns of setup at the slow corner
(release 1.2: +1.701 ns). Its worst path is the 8 ns bound from rst_n, which
shift mode hands to every clk register's reset, to the reset pins of the
egress TFCI registers. The final DEF's sha256 begins 0c08ea2c, and release
1.2's layout, rebuilt in the same build, kept its own (8af15041).

The frozen check of signoff/trch_mux_eco2.toml compares the ports, the pins,
their order on each edge and the outline with release 1.2's final DEF, which
release 1.3 kept, and passed.
