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

The block to integrate is release 1.4: release 1.2's RTL with ECO 1, which
changes how ingress chooses a lane for a new TTI (the trch_mux interface
document, section Transport block), and ECO 2, which makes the TAP take a new
instruction on the falling edge of jtag_tck in Update-IR (section TAP), laid
out afresh. ``make signoff`` builds it into build/trch_mux_eco2, and its
hand-off views are in build/trch_mux_eco2/views. The sign-off runs named here
are the whole sign-off of release 1.4 (``trch_mux_eco2``, power over the
peak workload) and its power and IR runs over the sustained workload
(``trch_mux_eco2_workload``) and with BIST running (``trch_mux_eco2_bist``).
The figures below are release 1.4's.

Release 1.4
-----------

Release 1.4 is a new layout, so every mask and every view changed. The
ports, their pins, their order on each edge and the outline are those of
release 1.3 (the sign-off's frozen check against release 1.2's layout, which
release 1.3 kept), and so are the supply taps. What the block does at its
ports differs from release 1.3 only at jtag_bsr_mode, which now rises or
falls on the falling edge of jtag_tck in Update-IR, half a cycle before
release 1.3's. Its output budget is counted as before, from the rising edge,
so it must reach its load within 4 ns of that falling edge.

.. list-table:: Figures of release 1.4 against release 1.3
   :header-rows: 1

   * - figure
     - release 1.4
     - release 1.3
     - sign-off run or check
   * - setup, slow corner
     - func +0.590 ns, shift +0.141 ns
     - func +0.239 ns, shift +1.569 ns
     - trch_mux_eco2 slack
   * - hold, fast corner
     - shift +0.089 ns, func +0.097 ns
     - shift +0.101 ns, func +0.122 ns
     - trch_mux_eco2 slack
   * - power over the peak workload (first build of peak.hex)
     - 68.43 mW
     - 68.50 mW
     - trch_mux_eco2 power; release 1.3 by ``--only power,ir``
   * - power over the sustained workload (workload.hex)
     - 51.59 mW
     - 52.03 mW
     - trch_mux_eco2_workload power
   * - power over the BIST run
     - 22.86 mW
     - 23.62 mW
     - trch_mux_eco2_bist power
   * - static drop, peak workload, VDD and VSS
     - 4.19 and 4.27 mV (0.349% and 0.356%)
     - 4.11 and 4.47 mV (0.343% and 0.373%)
     - trch_mux_eco2 ir
   * - static drop, sustained workload, VDD and VSS
     - 3.96 and 3.68 mV (0.330% and 0.307%)
     - 3.79 and 3.71 mV (0.316% and 0.309%)
     - trch_mux_eco2_workload ir
   * - static drop, BIST, VDD and VSS
     - 1.44 and 1.85 mV (0.120% and 0.154%)
     - 1.70 and 1.56 mV (0.142% and 0.130%)
     - trch_mux_eco2_bist ir
   * - clk skew, slow and fast corner
     - 0.215 and 0.096 ns
     - 0.224 and 0.099 ns
     - ``make layout-checks``
   * - memory clock lead, slow and fast corner
     - 0.435 to 0.556 ns, 0.175 to 0.230 ns
     - 0.42 to 0.60 ns, 0.16 to 0.25 ns
     - ``make layout-checks``
   * - free spare cells
     - 1.73% of the logic instances, every cell within 141.3 um of a group
     - 1.54%, 143.0 um
     - ``make layout-checks``
   * - decap
     - 70.5% of the free row area
     - 70.6%
     - ``make layout-checks``
   * - scan chain 8
     - 110 flip-flops, seven on the falling edge
     - 109, two on the falling edge
     - scan_chains.rpt, ``make scan-sim``
   * - cells from synthesis
     - 66,104 (63,352 logic cells)
     - 66,152 (63,446)
     - trch_mux_eco2 size

To rebuild release 1.3, clone the repository, check out 89349b9, make build/
empty and run ``make signoff``. Release 1.2 is commit 417dfbc.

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

``make pin-table DESIGN=build/trch_mux_eco2`` writes this table, the supply
taps and the macro positions from release 1.4's final DEF. They are the same
as release 1.3's.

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
     - trch_mux_eco2
     - 68.43
     - VDD
     - 4.19
     - 0.349%
     - 326.2, 392.6
     - 21.8%
   * - peak workload, first build of peak.hex
     - trch_mux_eco2
     - 68.43
     - VSS
     - 4.27
     - 0.356%
     - 1804.8, 1130.6
     - 22.2%
   * - sustained workload (workload.hex)
     - trch_mux_eco2_workload
     - 51.59
     - VDD
     - 3.96
     - 0.330%
     - 653.2, 1550.0
     - 20.6%
   * - sustained workload (workload.hex)
     - trch_mux_eco2_workload
     - 51.59
     - VSS
     - 3.68
     - 0.307%
     - 170.4, 1318.8
     - 19.2%
   * - memory BIST (test=bist)
     - trch_mux_eco2_bist
     - 22.86
     - VDD
     - 1.44
     - 0.120%
     - 18.5, 846.1
     - 7.5%
   * - memory BIST (test=bist)
     - trch_mux_eco2_bist
     - 22.86
     - VSS
     - 1.85
     - 0.154%
     - 1801.7, 827.4
     - 9.7%

Budget your supply for 68.43 mW while frames are built and every lane codes,
and 51.59 mW while the lanes code alone. Over the peak workload 27.25 mW is in
the clock network (the sign-off's own split), 13.86 mW in the SRAMs, whose
TTI buffer and frame buffer are accessed every cycle of a build, and 0.11 mW
is leakage. The frame builder alone draws 12.70 mW over a build and 0.70 mW
over the sustained workload. BIST draws 22.86 mW, since over a memory test
only the memories, their wrappers and the free-running registers clock. The
worst points lie at a fill, decap or buffer cell (the coordinates are those
of the cell's origin). runs/power_window.rst compares the windows on this
layout and on release 1.3's.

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
exchange data with it, by 0.435 to 0.556 ns at the slow corner and 0.175 to
0.230 ns at the fast corner (``make layout-checks`` on this layout).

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
     - 2.123
     - 2.605
     - 0.920
     - 1.140
   * - clk
     - SRAM clock pins (A_CLK, B_CLK)
     - 16
     - 1.706
     - 2.116
     - 0.758
     - 0.915
   * - jtag_tck (rising edge)
     - flip-flops
     - 103
     - 0.837
     - 0.987
     - 0.368
     - 0.437
   * - jtag_tck (falling edge)
     - u_tap.extest_q, u_tap.ir_update_q[3:0], u_tap.tdo_q, u_tap.tdo_en_q
     - 7
     - 0.836
     - 0.987
     - 0.370
     - 0.438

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

The flow writes the chain order into ``build/trch_mux_eco2/scan_chains.rpt``. The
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
(the farthest at 142.3 um). Each group holds the same 11 cells.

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
logic instances, the farthest logic cell 141.3 um from a group, and decap in
70.5% of the row area that logic leaves free.

Hand-off views
--------------

``make eco2-views`` writes the views from the final database into
``build/trch_mux_eco2/views``. It empties the folder first, so you must run ``make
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
     - 0.868 (flow 0.868)
     - 0.220
     - 3.002
     - 0.100
   * - shift
     - 0.424
     - 0.324
     - 3.396
     - 0.105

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
