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

The block to integrate is release 1.3 (commit 89349b9): release 1.2 with
metal-only ECO 1, which changes how ingress chooses a lane for a new TTI
(the trch_mux interface document, lane choice). ``make signoff`` from a clean
checkout builds release 1.2's layout and then the ECO on it; both whole
sign-offs and the release run of trch_mux_eco1 on that build ended in SIGNOFF
PASS (runs/release_1_3.rst). Release 1.3's hand-off views are in
build/trch_mux_eco1/views, and release 1.2's in build/trch_mux/views of the
same build. The figures below are release 1.2's where the section on release
1.3 gives no other. The sign-off runs named here are the whole sign-offs
(``trch_mux`` for release 1.2, ``trch_mux_eco1`` for release 1.3) and their
power and IR runs with the BIST activity (``trch_mux_bist`` and
``trch_mux_eco1_bist``).

Release 1.3
-----------

ECO 1 uses 148 spare cells of release 1.2's layout and new routes on Metal2
to Metal5. No cell was added, moved, resized or removed, and the clock tree,
the scan chains, the pins and the outline are those of release 1.2.

.. list-table:: Masks, release 1.3 against release 1.2
   :header-rows: 1

   * - layers
     - change
   * - Metal2, Metal3, Metal4, Metal5 (drawing and fill)
     - changed
   * - Via1, Via2, Via3, Via4
     - changed
   * - Metal1, TopVia1, TopMetal1, TopVia2, TopMetal2
     - unchanged
   * - wells, Activ, GatPoly, implants, Cont, and the Activ and GatPoly fill
     - unchanged

``make eco1-masks`` compares the two GDS files layer by layer.

.. list-table:: Views, release 1.3 against release 1.2
   :header-rows: 1

   * - view
     - change
   * - GDS (trch_mux.gds)
     - the masks above
   * - LEF abstract (trch_mux.lef)
     - the same size, signal pins (with their antenna figures) and supply
       pins; the obstructions follow the new routes
   * - netlists (trch_mux.v, trch_mux_pg.v)
     - the spare cells taken now drive the new logic; the old choice's gates
       stay, their outputs unloaded
   * - parasitics (trch_mux_slow/typical/fast.spef)
     - changed with the routes
   * - timing models (trch_mux_MODE_CORNER.lib)
     - made again from the new layout; the files differ from release 1.2's,
       and no arc was compared with release 1.2's one by one
   * - constraints (trch_mux_func.sdc, trch_mux_shift.sdc)
     - the same budgets; the register that serves as each port's reference
       pin (the one nearest the mean clock arrival) may differ
   * - spare map (trch_mux_spare_cells.csv)
     - unchanged; runs/eco_1_spares.csv lists the 148 spares that the ECO
       took
   * - drop maps, clock latency
     - remade on the new layout

.. list-table:: Figures of release 1.3 that differ from release 1.2
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.2
     - sign-off run or check
   * - setup, slow corner, func
     - +0.239 ns
     - +0.760 ns
     - trch_mux_eco1 slack
   * - hold, fast corner, shift
     - +0.101 ns
     - +0.102 ns
     - trch_mux_eco1 slack
   * - power over the workload
     - 52.03 mW
     - 52.00 mW
     - trch_mux_eco1 power
   * - power over the BIST run
     - 23.62 mW
     - 23.60 mW
     - trch_mux_eco1_bist power
   * - static drop, workload, VDD and VSS
     - 3.79 and 3.71 mV (0.316% and 0.309%)
     - the same
     - trch_mux_eco1 ir
   * - static drop, BIST, VDD and VSS
     - 1.70 and 1.56 mV (0.142% and 0.130%)
     - 1.70 and 1.56 mV (0.141% and 0.130%)
     - trch_mux_eco1_bist ir
   * - free spare cells
     - 1.54% of the logic instances, every cell within 143.0 um of a group
       with a free spare
     - 1.72%, 141.4 um
     - ``make signoff-eco1`` (layout checks)
   * - whole TTIs back to back (S8), coded bits a cycle
     - 5.70
     - 3.90
     - trch_mux_eco1 bench, lanes run

The clock skew (0.224 ns slow) and the memories' clock leads (0.42 to 0.60
ns slow, 0.16 to 0.25 ns fast) are the same as release 1.2's. To rebuild
release 1.2 alone, clone the repository, check out 417dfbc, make build/
empty and run ``make signoff``; a build of release 1.3 also holds release
1.2's layout and views under build/trch_mux.

From release 1.1 (commit 5e14906) to 1.2 the block gates the clocks of its
load-enable registers and of its lanes' logic over BIST. The pins did not
change: the same 151 signal pins and two supplies, with the same names,
directions, layers and rectangles in the LEF abstract, and the same outline.
The abstract's antenna figures and its obstructions changed with the new
routing, as did the power, IR, clock latency and timing views given below.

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

``make pin-table`` writes this table, the supply taps and the macro
positions from ``build/trch_mux/final.def``.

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
of the testbench run. Because the chip's own drop from its bumps to the taps
adds to the block's, the last column gives the share of the 2% that the block
uses at 1.25 times its power.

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
   * - sustained workload (test=workload)
     - trch_mux
     - 52.00
     - VDD
     - 3.79
     - 0.316%
     - 200.2, 257.0
     - 19.7%
   * - sustained workload (test=workload)
     - trch_mux
     - 52.00
     - VSS
     - 3.71
     - 0.309%
     - 1779.1, 1553.1
     - 19.3%
   * - memory BIST (test=bist)
     - trch_mux_bist
     - 23.60
     - VDD
     - 1.70
     - 0.141%
     - 828.2, 756.6
     - 8.8%
   * - memory BIST (test=bist)
     - trch_mux_bist
     - 23.60
     - VSS
     - 1.56
     - 0.130%
     - 1812.5, 1372.1
     - 8.1%

Of the workload's power, 24.04 mW is in the clock network (the sign-off's
own split; its tree buffers alone 21.73 mW), 2.49 mW in the SRAMs and
0.11 mW is leakage; release 1.1 drew 80.94 mW. BIST draws 23.60 mW, 7.65 mW
of it in the SRAMs (release 1.1: 79.79 mW), since over a memory test only
the memories, their wrappers and the free-running registers clock. The worst
VDD point lies near the south-west corner over the workload, and the worst
VSS point near the north edge east of the lanes (each at a fill or decap
cell; the coordinates are those of the cell's origin).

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
exchange data with it, by 0.42 to 0.60 ns at the slow corner and 0.16 to
0.25 ns at the fast corner (``make layout-checks`` on this layout).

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
     - flip-flops, the 254 spare flip-flops among them
     - 12,660
     - 2.148
     - 2.663
     - 0.949
     - 1.183
   * - clk
     - SRAM clock pins (A_CLK, B_CLK)
     - 16
     - 1.765
     - 2.159
     - 0.786
     - 0.961
   * - jtag_tck (rising edge)
     - flip-flops
     - 107
     - 0.757
     - 0.895
     - 0.328
     - 0.394
   * - jtag_tck (falling edge)
     - u_tap.tdo_q, u_tap.tdo_en_q
     - 2
     - 0.769
     - 0.870
     - 0.337
     - 0.385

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
captured by the chip on the next rising edge. In shift mode the data ports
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
     - 109, with u_tap.tdo_en_q and u_tap.tdo_q (falling edge) at its head

The flow writes the chain order into ``build/trch_mux/scan_chains.rpt``. The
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

The block contains 1,397 spare cells in 127 groups: 126 on a grid of 14 by 9
points, about 200 um apart, and one more (group 90_00) where a memory pushed
a grid group aside, so every logic cell lies within 150 um of a group. Each
group holds the same 11 cells.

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

``make layout-checks`` on this layout reports the spare cells at 1.72% of the
logic instances, the farthest logic cell 141.4 um from a group, and decap in
70.6% of the row area that logic leaves free.

Hand-off views
--------------

``make views`` writes the views from the final database into
``build/trch_mux/views``. It empties the folder first, so you must run ``make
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
   * - trch_mux_ir_workload.*, trch_mux_ir_bist.*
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
     - 0.872 (flow 0.872)
     - 0.211
     - 2.928
     - 0.115
   * - shift
     - 1.702
     - 0.316
     - 3.406
     - 0.108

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
