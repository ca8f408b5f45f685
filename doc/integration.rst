trch_mux integration guide
==========================

trch_mux is the downlink transport-channel multiplexer of the NodeB baseband
chip, a hardened block in IHP SG13G2 with 13 SRAM macros. It runs its data
path on clk at 122.88 MHz and its TAP on jtag_tck at 25 MHz. Ingress enters on
the west edge from the MAC interface block, egress leaves on the east edge to
the spreader, and JTAG, scan, clocks and resets are on the north edge. The
block is routed on Metal1 to Metal5 and has its power grid on Metal5 and
TopMetal1. TopMetal2 belongs to the chip.

What the ports do is specified in the trch_mux interface document, and the
inside of the block is described in the trch_mux design plan.

The block to integrate is release 1.5: release 1.2's RTL with ECO 1, which
changes how ingress chooses a lane for a new TTI (the trch_mux interface
document, section Transport block), ECO 2, which makes the TAP take a new
instruction on the falling edge of jtag_tck in Update-IR (section TAP), and
ECO 3, which lets a queued frame build start at its turn while cell writes
are being checked (section Egress), laid out afresh. ``make signoff`` builds
it into build/trch_mux_eco3, and its hand-off views are in
build/trch_mux_eco3/views. The sign-off runs named here are the whole
sign-off of release 1.5 (``trch_mux_eco3``, power over the peak workload) and
its power and IR runs over the sustained workload
(``trch_mux_eco3_workload``) and with BIST running (``trch_mux_eco3_bist``).
The figures below are release 1.5's.

Release 1.5
-----------

Release 1.5 is a new layout, so every mask and every view changed. The
ports, their pins, their order on each edge and the outline are those of
releases 1.3 and 1.4 (the sign-off's frozen check against release 1.2's
layout, which release 1.3 kept), and so are the supply taps and the scan
chains' lengths. What the block does at its ports differs from release 1.4
only in when a frame build starts: at its turn in the queue, whatever ingress
carries. Release 1.4 held a queued build while any cell write was in its
three-cycle check, so cell writes sent back to back held it until they
stopped. A build now applies a cell write whose last word was taken at least
four cycles before its turn; with no build ahead, that is two edges before
the edge that samples the slot-0 request. Release 1.4 also applied a write
taken one edge before that edge, because it held the build for it. A cell
write applies exactly from its activation CFN if its last word is taken two
edges or more before the edge that samples the slot-0 request of the frame
before.

.. list-table:: Figures of release 1.5 against release 1.4
   :header-rows: 1

   * - figure
     - release 1.5
     - release 1.4
     - sign-off run or check
   * - setup, slow corner
     - func +0.379 ns, shift +1.995 ns
     - func +0.590 ns, shift +0.141 ns
     - trch_mux_eco3 slack
   * - hold, fast corner
     - shift +0.094 ns, func +0.118 ns
     - shift +0.089 ns, func +0.097 ns
     - trch_mux_eco3 slack
   * - power over the peak workload (first build of peak.hex)
     - 68.32 mW
     - 68.43 mW
     - trch_mux_eco3 power
   * - power over the sustained workload (workload.hex)
     - 51.71 mW
     - 51.59 mW
     - trch_mux_eco3_workload power
   * - power over the BIST run
     - 23.21 mW
     - 22.86 mW
     - trch_mux_eco3_bist power
   * - static drop, peak workload, VDD and VSS
     - 4.49 and 4.15 mV (0.374% and 0.346%)
     - 4.19 and 4.27 mV (0.349% and 0.356%)
     - trch_mux_eco3 ir
   * - static drop, sustained workload, VDD and VSS
     - 4.16 and 3.73 mV (0.347% and 0.311%)
     - 3.96 and 3.68 mV (0.330% and 0.307%)
     - trch_mux_eco3_workload ir
   * - static drop, BIST, VDD and VSS
     - 1.48 and 1.42 mV (0.123% and 0.119%)
     - 1.44 and 1.85 mV (0.120% and 0.154%)
     - trch_mux_eco3_bist ir
   * - clk skew, slow and fast corner
     - 0.224 and 0.090 ns
     - 0.215 and 0.096 ns
     - ``make layout-checks``
   * - memory clock lead, slow and fast corner
     - 0.405 to 0.551 ns, 0.170 to 0.245 ns
     - 0.435 to 0.556 ns, 0.175 to 0.230 ns
     - ``make layout-checks``
   * - clk latency to the flip-flops, slow and fast corner
     - 2.241 to 2.770 ns, 0.973 to 1.192 ns
     - 2.123 to 2.605 ns, 0.920 to 1.140 ns
     - ``make clock-latency``
   * - free spare cells
     - 1.73% of the logic instances, every cell within 141.8 um of a group
     - 1.73%, 141.3 um
     - ``make layout-checks``
   * - decap
     - 70.5% of the free row area
     - 70.5%
     - ``make layout-checks``
   * - cells from synthesis
     - 66,228 (63,421 logic cells)
     - 66,104 (63,352)
     - trch_mux_eco3 size

The clk tree's latency rose by 0.12 to 0.17 ns at the slow corner: balance
your tree against the table under Clocks and resets, not release 1.4's.

To rebuild release 1.4, clone the repository, check out 3a6872f, make build/
empty and run ``make signoff``. Release 1.3 is commit 89349b9 and release 1.2
commit 417dfbc.

From release 1.1 (commit 5e14906) to 1.2 the block gates the clocks of its
load-enable registers and of its lanes' logic over BIST. The pins did not
change: the same 151 signal pins and two supplies, with the same names,
directions, layers and rectangles in the LEF abstract, and the same outline.

Outline and pins
----------------

The block is a rectangle of 2,878.08 by 1,795.50 um, 1.6 times as wide as
tall, with its origin at the lower left corner. The LEF abstract has the same
SIZE and no ORIGIN offset, and the GDS top cell ``trch_mux`` spans exactly
that box, with the die boundary on 189/4. Every signal pin is 0.2 by 0.72 um
(Metal2 on the north edge) or 0.72 by 0.2 um (Metal3 on the east and west
edges), with its outer edge on the die edge, and has a label of its name on
the layer's text datatype. The positions below are the pin centres, counted
from the origin along the edge.

.. include:: integration_pins.rst

``make pin-table DESIGN=build/trch_mux_eco3`` writes this table, the supply
taps and the macro positions from release 1.5's final DEF. They are the same
as releases 1.3's and 1.4's.

Macros
~~~~~~

The SRAMs are placed as shown below. They block Metal1 to Metal4, and the
block routes only Metal5 over them. The abstract obstructs Metal1 to
TopMetal1 wherever the block has shapes, so the chip routes over the block
only on TopMetal2.

.. include:: integration_macros.rst

Power
-----

Supply taps
~~~~~~~~~~~

The block is fed only at ten supply pins on TopMetal1, one under each of the
chip's TopMetal2 taps. VDD has three taps on the north edge and two on the
south edge, and VSS has two on the north edge and three on the south edge.
Each pin is 16 by 20 um and lies on the TopMetal1 strap below it, with one
side on the die edge. The chip lands its TopVia2 array and TopMetal2 tap on
that pin. The sign-off feeds each rail at the middle of each pin, 10 um inside
the die edge.

.. include:: integration_taps.rst

The TopMetal1 straps run north to south across the core at the width given
in the table, each rail on a 100 um pitch, so VDD and VSS alternate 50 um
apart. Metal5 straps of 1.4 um
every 22.68 um run east to west and carry the current between the TopMetal1
straps. Each SRAM has its own Metal5 grid over its Metal4 supply pins.

TopMetal2 over the block
~~~~~~~~~~~~~~~~~~~~~~~~

The block draws no TopMetal2 routing and no TopMetal2 supply. You can route
signals and your own supply over the block on TopMetal2. These rules apply:

- The block's GDS holds floating TopMetal2 fill on the kit's fill datatype
  (134/22), kept 3 um from the die edge and out of a keep-out area around
  each of the ten taps. You can remove this fill where you route your own
  TopMetal2 over the block, and you must then fill that area again to the
  deck's density rules.
- Around each tap the fill keeps out of a 40 x 40 um square that starts at
  the die edge and is centered on the tap's 16 um wide TopMetal1 pin. It
  holds your TopVia2 array over the 16 x 20 um pin and your TopMetal2 tap
  with the fill's 3 um spacing to it. The fill itself consists of 8 um
  squares on an 11 um pitch, about 52% of the die.
- The LEF abstract has obstructions on Metal1 to TopMetal1 and none on
  TopMetal2, because the chip routes its supply taps there and may route
  signals there. The abstract of this build was searched, and no TopMetal2
  appears in it, neither in a pin nor in an obstruction.

The GDS in the views holds the TopMetal2 fill and no other TopMetal2 shape.

Power and IR drop
~~~~~~~~~~~~~~~~~

The specification's limit is a static drop of 2% of 1.2 V per rail at 1.25
times the power of the peak workload, which runs every lane with repetition
while the TTI and frame buffers are busy. The drop is proportional to the
load current, so the sign-off applies 1.6% at the workload's own power. Power
is taken at the typical corner (1.2 V, 25 C) in func mode, with the activity
of a testbench run. The peak workload is the first frame build of the case
peak.hex (295,621 to 314,013 ns of the run ``+test=workload
+case=tests/cases/peak.hex``), in which all three lanes code TTIs with
repetition while the build reads a TTI buffer and writes a frame buffer and
slot requests of all four cells are read. The sustained workload
(workload.hex, 10,905 to 91,171 ns) holds coding alone, since its slot
requests come after its window. Because the chip's own drop from its bumps to
the taps adds to the block's, the last column gives the share of the 2% that
the block uses at 1.25 times its power.

.. list-table:: Power and static IR drop
   :header-rows: 1

   * - activity
     - sign-off run
     - power (mW)
     - rail
     - worst drop (mV)
     - of 1.2 V
     - worst point (um)
     - share of the 2%
   * - peak workload, first build of peak.hex
     - trch_mux_eco3
     - 68.32
     - VDD
     - 4.49
     - 0.374%
     - 665.2, 1632.8
     - 23.4%
   * - peak workload, first build of peak.hex
     - trch_mux_eco3
     - 68.32
     - VSS
     - 4.15
     - 0.346%
     - 298.6, 1523.3
     - 21.6%
   * - sustained workload (workload.hex)
     - trch_mux_eco3_workload
     - 51.71
     - VDD
     - 4.16
     - 0.347%
     - 665.2, 1632.8
     - 21.7%
   * - sustained workload (workload.hex)
     - trch_mux_eco3_workload
     - 51.71
     - VSS
     - 3.73
     - 0.311%
     - 685.4, 177.7
     - 19.4%
   * - memory BIST (test=bist)
     - trch_mux_eco3_bist
     - 23.21
     - VDD
     - 1.48
     - 0.123%
     - 662.6, 1571.9
     - 7.7%
   * - memory BIST (test=bist)
     - trch_mux_eco3_bist
     - 23.21
     - VSS
     - 1.42
     - 0.119%
     - 2196.0, 351.9
     - 7.4%

Budget your supply for 68.32 mW while frames are built and every lane codes,
and 51.71 mW while the lanes code alone. Over the peak workload 27.15 mW is in
the clock network (the sign-off's own split), 13.86 mW in the SRAMs, whose
TTI buffer and frame buffer are accessed every cycle of a build, and 0.11 mW
is leakage. On release 1.4's layout the frame builder alone drew 12.70 mW
over a build and 0.70 mW over the sustained workload (runs/power_window.rst;
not measured again on release 1.5's). BIST draws 23.21 mW, since over a
memory test only the memories, their wrappers and the free-running registers
clock. The worst points lie at a fill or decap cell, or at a pin of lane 0's
permutation memory for VDD over both workloads (the coordinates are those of
the cell's origin). runs/power_window.rst compares the windows on release
1.4's layout and on release 1.3's.

``make ir-views SIGNOFF_OUT=build/signoff/RUN`` writes, for one sign-off
run, ``trch_mux_ir_ACTIVITY.csv`` with the worst drop of each rail and
``trch_mux_ir_ACTIVITY.txt`` with the power figures into the views folder,
and a drop map of each rail (``trch_mux_ir_ACTIVITY_VDD.png`` and ``_VSS.png``,
north up, 6 um a pixel, the taps in white and the worst point as a black
cross).

Clocks and resets
-----------------

clk and jtag_tck each enter on one Metal2 pin of the north edge and drive
their own tree inside the block. The two clocks are asynchronous and cross
only through synchronizers. Your tree must balance against the latency from
the clock pin to the block's registers given below. Inside, most registers
sit behind one to three clock gates (a unit's, a lane's second one and one
that synthesis inferred), which the latency includes. For the memories' input
hold, each SRAM's clock arrives before the mean clock of the registers that
exchange data with it, by 0.405 to 0.551 ns at the slow corner and 0.170 to
0.245 ns at the fast corner (``make layout-checks`` on this layout).

.. list-table:: Clock latency from the clock pin, func mode, propagated
   :header-rows: 1

   * - clock
     - sinks
     - count
     - slow min (ns)
     - slow max (ns)
     - fast min (ns)
     - fast max (ns)
   * - clk
     - flip-flops, the 252 spare flip-flops among them
     - 12,658
     - 2.241
     - 2.770
     - 0.973
     - 1.192
   * - clk
     - SRAM clock pins (A_CLK, B_CLK)
     - 16
     - 1.837
     - 2.268
     - 0.801
     - 0.988
   * - jtag_tck (rising edge)
     - flip-flops
     - 103
     - 0.872
     - 1.029
     - 0.382
     - 0.449
   * - jtag_tck (falling edge)
     - u_tap.extest_q, u_tap.ir_update_q[3:0], u_tap.tdo_q, u_tap.tdo_en_q
     - 7
     - 0.883
     - 1.016
     - 0.389
     - 0.451

Min is the earliest arrival and max the latest, with the 5% OCV derates and
the extracted parasitics of the final layout. ``make clock-latency`` measures
them on ``12_eco.odb`` with one corner loaded at a time and writes
``trch_mux_clock_latency_slow.txt`` and ``_fast.txt`` into the views folder.

Port budgets
~~~~~~~~~~~~

Every data port is registered at the block boundary. The budgets are the
delays that the chip may use outside the block. They are counted from the
rising edge of the port's clock as it arrives at the block's registers (the
mean arrival), so they hold when your tree clocks the registers at the other
end at the same time as the block's own. The minimum delays are 0. Every input, clocks included, is timed with a
sg13g2_buf_2 driver.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - clock
     - modes
     - input delay (ns)
     - output delay (ns)
     - load (fF)
   * - ingress
     - s_axis_*
     - clk
     - func, shift
     - 3.7
     - 3.7
     - 20
   * - egress
     - eg_*
     - clk
     - func, shift
     - 3.3
     - 3.3
     - 20
   * - JTAG and boundary-register controls
     - jtag_tms, jtag_tdi, jtag_bsr_tdo, jtag_tdo, jtag_tdo_en, jtag_bsr_*
     - jtag_tck
     - func, shift
     - 16
     - 16
     - 50
   * - scan
     - scan_en, scan_mode, scan_in[7:0], scan_out[7:0]
     - clk
     - shift (scan_in also in func)
     - 16
     - 16
     - 50
   * - scan
     - scan_in[8], scan_out[8]
     - jtag_tck
     - shift (scan_in also in func)
     - 16
     - 16
     - 50

jtag_tdo and jtag_tdo_en are launched on the falling edge of jtag_tck and
captured by the chip on the next rising edge. jtag_bsr_mode is also launched
on the falling edge (in Update-IR), and its budget is counted from the rising
edge as for the other outputs, so it must reach its load within 4 ns of the
falling edge. In shift mode the data ports
keep the same absolute budgets against the 40 ns clock. scan_out is held at
0 in func mode and has no budget there. rst_n and jtag_trst_n have no budget
against a clock. Each must reach its registers within 8 ns of the pin.

Resets
~~~~~~

rst_n resets the clk domain. It is asserted asynchronously and released
through a two-stage synchronizer, and must stay low for at least 16 clk
cycles. jtag_trst_n resets the TAP asynchronously, must stay low for at least
one jtag_tck cycle, and must be released while jtag_tms is 1. It must also be
low while the chip's power-on reset is active, because the TAP has no other
power-up reset.

A reset of clk alone clears every configuration, open TTI and built frame,
clears the STATUS flags and stops a BIST run, while the SRAM contents remain.
You must write the configuration again after it. While rst_n is low and for
two clk edges after it rises, s_axis_tready and eg_valid are 0 and slot
requests are ignored, and s_axis_tready is 0 for one edge more. A reset of jtag_tck alone leaves the data path and a
running BIST undisturbed. The trch_mux interface document (section Resets)
gives the full behaviour.

Test
----

Scan chains
~~~~~~~~~~~

The block has full scan with mux-D scan flip-flops in nine chains, from
scan_in[n] to scan_out[n]. For shift, drive scan_mode and scan_en to 1 and run
both clocks at 25 MHz. The eight clk chains shift together on clk while
jtag_tck rests, and chain 8 shifts on jtag_tck while clk rests. Change the
inputs and read scan_out while the clocks are low. scan_en also drives the
test input of every clock gate, so that in shift every register clocks.

.. list-table::
   :header-rows: 1

   * - chain
     - scan_in, scan_out
     - clock
     - flip-flops
   * - 0 to 5
     - [0] to [5]
     - clk
     - 1,551 each
   * - 6, 7
     - [6], [7]
     - clk
     - 1,550 each
   * - 8
     - [8]
     - jtag_tck
     - 110, with the TAP's seven falling-edge flip-flops at its head
       (u_tap.extest_q, u_tap.ir_update_q[0] to [3], u_tap.tdo_en_q,
       u_tap.tdo_q)

The flow writes the chain order into ``build/trch_mux_eco3/scan_chains.rpt``. The
scan shift simulation of the routed netlist (``make scan-sim``) is described
in the Scan shift simulation guide of the tests.

While scan_mode is 1, rst_n reaches every clk register directly and bypasses
the reset synchronizer, every SRAM is disabled, and the four ``jtag_bsr_*``
outputs are held at 0, so scan patterns that pass through the TAP never reach
the pad ring. While scan_mode is 0, scan_out is 0. In functional use you must
tie scan_en and scan_mode to 0.

Memory BIST
~~~~~~~~~~~

Memory BIST runs March C- on every SRAM, both ports of the code-block
memories included, and is controlled through the TAP:

1. Stop traffic: no ``s_axis_*`` word and no slot request may arrive during the
   run (each sets the STATUS flag bist_blocked).
2. Hold rst_n and jtag_trst_n at 1, scan_en and scan_mode at 0, and run clk
   at its functional frequency.
3. Write 0 and then 1 into BIST_CTRL (instruction 0011). The change from 0 to
   1 starts the run.
4. Done rises 44,257 or 44,258 clk cycles after the rising edge of jtag_tck
   that ends Update-DR of the BIST_CTRL write. Read BIST_RESULT (instruction
   0100) from then on until done (bit 15) is 1, which it shows up to two
   jtag_tck cycles after it rose. Bits 14:0 hold one fail bit a memory.

BIST destroys the memory contents, so you must write the configuration again
after a run.

Boundary register
~~~~~~~~~~~~~~~~~

The boundary register belongs to the chip's pad ring. The block's TAP
selects it for EXTEST (0000) and SAMPLE/PRELOAD (0001) and drives its controls.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - connect to
   * - jtag_bsr_capture
     - out
     - capture of the boundary cells, 1 in Capture-DR
   * - jtag_bsr_shift
     - out
     - shift of the boundary cells, 1 in Shift-DR
   * - jtag_bsr_update
     - out
     - update of the boundary cells, 1 in Update-DR
   * - jtag_bsr_mode
     - out
     - pad control by the boundary register, 1 while EXTEST is selected
   * - jtag_bsr_tdo
     - in
     - serial output of the last boundary cell

The boundary cells shift on jtag_tck, which you also take to the pad ring.
With EXTEST or SAMPLE/PRELOAD selected, jtag_tdo follows jtag_bsr_tdo during
Shift-DR.

Spare cells and decap
---------------------

The block contains 1,386 spare cells in 126 groups on a grid of 14 by 9
points, about 200 um apart, so every logic cell lies within 150 um of a group
(the farthest at 141.8 um in this layout). Each group holds the same 11
cells.

.. list-table::
   :header-rows: 1

   * - cell
     - in each group
   * - sg13g2_nand2_2
     - 2
   * - sg13g2_nor2_2
     - 2
   * - sg13g2_inv_2
     - 2
   * - sg13g2_buf_2
     - 2
   * - sg13g2_mux2_1
     - 1
   * - sg13g2_dfrbpq_1
     - 2

The map ``trch_mux_spare_cells.csv`` in the views folder gives each spare
cell's group, instance name, cell type and lower left corner in um, from the
final placement. The inputs of every spare cell are tied to a tie cell of the
inactive level, and the spare flip-flops are clocked from clk with their
reset held inactive. A metal-only ECO disconnects the inputs of the spare
cells that it uses from their tie cells, connects them to the changed logic,
and reroutes only the changed nets, so the base layers stay as they are.

``make layout-checks`` on this layout reports the spare cells at 1.73% of the
logic instances, the farthest logic cell 141.8 um from a group, and decap in
70.5% of the row area that logic leaves free.

Hand-off views
--------------

``make eco3-views`` writes the views from the final database into
``build/trch_mux_eco3/views``. It empties the folder first, so you must run ``make
clock-latency`` and ``make ir-views`` after it. Each timing model and each parasitics file is
written in a run of the router with only its own corner and mode loaded, because with
several corners loaded the fast model takes the slow corner's delays and hides
hold misses in the chip. The models are written from the constraints without
the input drivers, so that the chip's own drivers enter the arcs.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - mode, corner
   * - trch_mux.gds
     - layout with metal and active fill merged
     -
   * - trch_mux.lef
     - abstract with pins, obstructions on Metal1 to TopMetal1
     -
   * - trch_mux_func_slow.lib, _typical.lib, _fast.lib
     - timing model
     - func, each corner
   * - trch_mux_shift_slow.lib, _typical.lib, _fast.lib
     - timing model
     - shift, each corner
   * - trch_mux.v, trch_mux_pg.v
     - final netlist, without and with supplies
     -
   * - trch_mux_slow.spef, _typical.spef, _fast.spef
     - extracted parasitics
     - each corner
   * - trch_mux_func.sdc, trch_mux_shift.sdc
     - standalone constraints of the block, after the clock tree
     - func, shift
   * - trch_mux_spare_cells.csv
     - spare-cell map
     -
   * - trch_mux_ir_peak.*, trch_mux_ir_workload.*, trch_mux_ir_bist.*
     - IR summary, power figures and drop maps
     - func, typical
   * - trch_mux_clock_latency_slow.txt, _fast.txt
     - clock latency to the registers and SRAMs
     - func, slow and fast

The corners are slow (1.08 V, 125 C), typical (1.2 V, 25 C) and fast
(1.32 V, -40 C, with the SRAMs' fast view at -55 C). The kit's extraction
rules hold one process corner, so the three SPEF files carry the same nominal
extraction. The sign-off scales wire capacitance by corner, and the SPEF files
do not. The standalone SDC files source nothing, name no path, and name the
scan flip-flops in any library. Their port delays refer, by -reference_pin, to
the clock pin of the register whose clock arrival is nearest the mean at both
the slow and the fast corner, the register that the flow's own timing uses. The folders ``model_sdc_func`` and
``model_sdc_shift`` are working copies for the models and are not part of
the hand-off.

What was checked
~~~~~~~~~~~~~~~~

``make views-readback`` reads each view once in the tool that consumes it and
fails on a mismatch or on anything that it cannot read:

- The router reads the abstract with the technology LEF, and the outline
  equals the die of the final DEF. Each of the six models loads, has exactly
  the abstract's 151 signal pins, and times a setup, a hold and a
  clock-to-output arc in a wrapper.
- KLayout reads the GDS. The top cell and the die boundary equal the LEF
  outline, and each of the 161 pin shapes of the LEF has a label of its name
  and a covering pin shape on its layer, inside its rectangle.
- The open timer reads the netlist, the three SPEF files and each
  standalone SDC, with every query matching. Every endpoint is constrained,
  and the worst setup and hold in each mode at both corners must match the
  flow's own report of the ECO stage within 2 ps. The flow's timer times the
  inputs of a gate that carry one signal as switching together, and the open
  timer one by one, so the comparison is with the flow's figures timed one
  by one. All eight match.

.. list-table:: Slack of the views in the open timer (ns)
   :header-rows: 1

   * - mode
     - slow setup
     - slow hold
     - fast setup
     - fast hold
   * - func
     - 0.437 (flow 0.436)
     - 0.220
     - 2.659
     - 0.102
   * - shift
     - 2.104
     - 0.305
     - 3.409
     - 0.097

These checks do not cover the following, which remain with the chip:

- Timing of the block inside the chip. The models were only loaded and
  timed alone. Flat timing of the chip with the block's netlist and SPEF was
  not run. The model writer leaves out path exceptions given with -through or
  -to, so the models may be tighter than the block.
- The typical SPEF was read in the timer, but the flow has no typical figure
  to compare with. No model was compared against the flat timing of the
  block. The func models give the nine scan_out pins no arc, because
  scan_out is constant in func mode.
- The strict antenna deck at the chip level. The block passes the kit's
  antenna check, but nets of the chip that end on the block's pins are not
  judged by it.
- TopMetal2 density over the whole chip, since the chip removes and adds
  TopMetal2 fill over the block.
- DRC and LVS of the block inside the chip, and the chip's own IR drop added
  to the block's.
