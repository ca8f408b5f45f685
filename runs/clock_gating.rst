Clock gating of the load-enable registers
=========================================

The specification asks for clock gating throughout. Release 1.1 has seven
clock gates in the RTL (one in each lane, the TTI buffer manager, the
multiplexer, egress and BIST), and behind them 9,865 of the 12,780 registers
(spare flip-flops included) are load-enable registers that recirculate their
value through a multiplexer and take every clock edge while their unit's gate
is open. This change lets synthesis turn those enables into clock gates of the
kit (sg13g2_slgcp_1, with its test input on scan_en), and, for the BIST
run's power, gives each lane's memories and their wrappers a gate of their
own in the RTL (attempt 3 below). The bench and its cases are unchanged.
Release 1.2 (commit 417dfbc, ``release_1_2.rst``) carries this change and is
signed off.

The figures below name their runs. "Release 1.1" is the clean-checkout build
of commit 5e14906 (``runs/release_1_1.rst``); the power figures are the
sign-off's own power check over the workload's burst (10,905 to 91,171 ns of
test=workload) and over the BIST run (26,651 to 394,451 ns of test=bist),
grouped by ``scripts/power_classes.py`` from the check's instance file, so
that the classes sum to the check's total.

Measurements before the change
------------------------------

Power by class, release 1.1 (mW):

.. list-table::
   :header-rows: 1

   * - class
     - cells
     - workload
     - BIST
   * - flip-flops
     - 12,515
     - 50.33
     - 48.65
   * - spare flip-flops
     - 252
     - 1.64
     - 1.64
   * - clock gates
     - 7
     - 0.03
     - 0.03
   * - clock tree buffers
     - 2,098
     - 21.69
     - 21.19
   * - other buffers, inverters and delay cells
     - 27,667
     - 1.64
     - 0.52
   * - memories
     - 13
     - 2.49
     - 7.65
   * - ties, decap and fill
     - 244,265
     - 0.08
     - 0.08
   * - other logic
     - 54,404
     - 3.04
     - 0.03
   * - total
     - 341,221
     - 80.94
     - 79.79

By unit (mW, workload / BIST; a unit's clock tree buffers count in it, the
tree of clk above the units' gates in "top"): each lane 20.31, 20.49, 21.23 /
19.32, 19.43, 19.40 (of which flip-flops 13.6 to 13.7 and tree 5.0 to 5.2);
ingress 5.06 / 5.36; TTI buffer manager 4.25 / 4.93; multiplexer 0.69 / 2.47;
top 8.54 / 7.88 (the tree of clk 5.64, spare flip-flops 1.64); the rest under
0.2 each. The flip-flops' power is nearly all internal power at the clock pin.
Over the BIST run every register of a lane clocks, since each lane's gate
opens on mbist_busy, so BIST draws as much as the workload.

Idle: not measured. No run of the locked bench prints figures that bound a
stretch without traffic, and the sign-off's power window takes FIGURE names
or times; a time given on the command line (``-D power_from=10000.0`` on the
test=tap run) was refused ("power.from_ns must be a time within the run's
142065 ns, or the name of a FIGURE that the run prints").

Load enables
------------

``scripts/enable_banks.py`` groups the registers of a netlist by the enable
of their gate. On the synthesized netlist with inferred gates (below) it
finds 9,486 load-enable registers on 497 distinct enables, and 722 other
flip-flops; 2,058 registers sit behind the lanes' own gates with no enable
of their own (686 a lane), 157 in the TTI buffer manager, 69 in the
multiplexer and 23 in egress:

.. list-table:: Registers a bank, synthesized netlist
   :header-rows: 1

   * - registers a bank
     - banks
     - registers
   * - 4 to 7
     - 104
     - 549
   * - 8 to 15
     - 249
     - 2,535
   * - 16 to 31
     - 56
     - 1,194
   * - 32 to 63
     - 63
     - 2,628
   * - 64 to 127
     - 22
     - 1,884
   * - 128 to 255
     - 3
     - 696

With ``--activity`` it reads the activity that the sign-off's power check
writes (``activity/activity.tcl``) and gives each bank's share of active
cycles, the toggle rate of its gates' GCLK over that of clk. Over the
workload's burst the gated registers are clocked in 5.0% of the cycles. The
largest banks are the lanes' descriptor tables (``ent_*``, 54 to 110
registers a bank, three entries a lane) and the coder's and rate matcher's
block parameters, all active in 0.0 to 0.1% of the cycles; the packer's
header registers (80 a lane) in 6.5 to 7.1%, the TTI buffer manager's write
data (64 a buffer) in 5.2%, egress's slot registers, ingress's parameter
word and the multiplexer's FIFO words in under 0.1%. These banks, a few
hundred registers in each lane that load once a TTI or a block, carry most of
the saving.

Inference
---------

``set_clock_gating -cells sg13g2_slgcp_1`` in the synthesis script inferred
11 gates for 51 bits, all in the TAP, and said of the rest "no gate for 40
bits in small sets and 1739 with a late or untimed enable" (SEQ-011). The
help of the synthesis tool says that the enable of a kept register keeps its
multiplexer, but the keep list was not the cause: with the register policy
``free`` and no keep list, with the unit hierarchy flattened, with power
weighted (``-power 1``), with ``-max_bits 8`` and ``-min_bits 16`` or 32, and
with the RTL's unit gates replaced by wires, it still gated only the TAP.
Synthesis with a reduced constraint file (clocks and 1 ns port delays) gated
9,466 bits with 1,812 gates, so the constraints were the cause. Adding the
constraint file's parts one at a time to the reduced one found them: the
bound on the asynchronous resets written as exceptions
(``set_max_delay -from [get_ports {rst_n jtag_trst_n}]`` and its
``set_false_path -hold``) stopped inference on its own, and so did leaving
rst_n, scan_en and scan_mode without an input delay. Every register's clear
comes from rst_n through the reset synchronizer, and the tool keeps the
multiplexer of every register that an exception or an untimed input reaches.
Uncertainty, derates, case analysis, driving cells, loads, port budgets and
the crossing bounds each left inference whole.

So synthesis alone reads ``constraints/trch_mux_synth.sdc``: the functional
constraints with rst_n bounded by an input delay of clk that leaves the same
8 ns, jtag_trst_n by an input delay of 0 on jtag_tck (with 32 ns, as the same
8 ns, synthesis worked on paths through the TAP's clears and missed jtag_tck
by 12 ns by its estimate), and scan_en and scan_mode timed as inputs of clk.
The layout and the sign-off read the functional and shift constraints as
before. An RTL gate for each bank was the other way, and was not needed.

Smallest bank. The tool's default gave 1,813 gates of 3 to 6 registers. A
gate costs about 31 um2 against a multiplexer's 18 and its own clock pin's
power, while the kit's fanout limit of 8 binds every clock net and the tree
builder may leave a gated net of ten registers or fewer with no tree. The
choice is ``-min_bits 4 -max_bits 8``: a gate drives at most eight registers,
which one leaf of the tree can do within the fanout limit, and a bank of
fewer than four registers keeps its multiplexers, since a gate and a leaf
there cost about what the multiplexers do and save a few clock pins at most.
Synthesis then infers 1,370 gates for 9,454 bits (4 to 8 registers a gate,
and one of 32 in the TAP on jtag_tck, whose tree is a few buffers) and
leaves 187 bits in small sets with their multiplexers: 65,988 cells against
84,338 before (synthesis counts, with buffers and ties), by its estimate
2,443,300 um2 against 2,571,078 um2, and the clock met by 0.24 ns.

Test input. Synthesis ties the test input (SCE) of each inferred gate low
through the units' tie cells. The scan stage (``flow/scan_swap.tcl``) connects
it to scan_en, so that scan shift clocks every register, and fails if a gate
keeps a tied SCE. The clock tree stage's check then found scan_en on 13,892
of 13,892 SCE pins (12,515 scan flip-flops and 1,377 gates) through a buffer
tree of at most 8 loads a net.

Equivalence. ``write_hints`` in the synthesis script writes the hints for
the inferred gates; their first line says the proof needs
``clock_gates: as_enables``, which the equivalence jobs now give.

Clock tree and skew
-------------------

Gated registers gain the gate's stage (about 0.2 ns at the slow corner, with
the leaf buffer behind it), and the tree builder balances branches behind
gates against free ones coarsely. Each trial below was built from the same placement
(the clock tree stage of the first layout, at 4 threads), routed, and checked
with ``scripts/check_clocks.tcl`` (the layout checks' clock check) on the
ECO's layout, before the skew trim below existed; the spread is over every register of clk at the slow corner,
against the project's 0.25 ns.

.. list-table::
   :header-rows: 1

   * - trial
     - tree options
     - routed skew, slow
     - result
   * - first layout (THREADS 4)
     - ``-max_skew 0`` (release 1.1's)
     - 0.413 ns
     - tree 0.223 ns by the builder; memories' leads 0.47 to 0.57 ns
   * - skew bound
     - ``-max_skew 0.1``
     - 0.340 ns
     - the builder's own skew 0.120 ns; 0.05 gave the same tree
   * - smaller clusters
     - ``-max_skew 0.1 -sink_clustering_max_diameter 50``
     - 0.317 ns
     -
   * - sharper sink slew
     - ``-max_skew 0.1 -max_sink_slew 0.08``
     - 0.276 ns
     - kept
   * - slew 0.06
     - ``-max_skew 0.1 -max_sink_slew 0.06``
     - 0.376 ns
     - latency 2.8 to 3.0 ns by the builder
   * - no insertion delay
     - ``-no_insertion_delay``
     - not routed
     - 2.0 ns of skew by the builder
   * - gate clones
     - ``-clone_clock_gates``
     - not routed
     - the same tree, no clone made

The spread left was not in one kind of branch: free registers, registers
behind a unit's gate and registers behind an inferred gate each spread over
0.2 to 0.3 ns, and the extremes were single leaves (the memory wrappers'
output registers and some spare flip-flops). ``flow/skew_trim.tcl``, run in
the ECO stage on the extracted parasitics, times every register clock pin of
clk at the slow corner, and tries every size of the tree's buffers on each
leaf that lies more than 0.11 ns from the median, keeping the size that brings
it nearest if no other leaf under the same net leaves the window; then the
same one level up. A first version that only sized leaves up made the spread
worse (0.354 ns): a bigger buffer loads its parent, and behind a gate a
smaller one is earlier, since it loads the gate less. A second let
legalization move the resized buffers, which undid the trim (0.870 ns); they
are now held in place and their neighbours move. The trim moved three
memories' clock leads to 0.59 to 0.64 ns, against the 0.35 to 0.65 ns that
the clock check holds; the ECO now puts a buffer in front of a memory's clock
pins where its lead is more than 0.08 ns above the 0.5 ns aim, since sizing
its clock buffer either way made it earlier.

The build of record for the figures below is the clean build of commit
7c385e3's flow (``make THREADS=8`` from an empty build folder, then the
scan stage and the ECO again as the commits before it changed them; the
stamps of ``make`` found nothing left to redo at 7c385e3):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - clock gates
   * - tree of clk, by the builder (latency, skew)
     - 1.95 ns mean latency (sign-off), 0.12 ns
     - 2.67 to 2.80 ns, 0.126 ns
   * - skew trim (ECO, before its routing)
     - none
     - 0.262 to 0.222 ns; 12 buffers resized, the clock buffer of the
       ingress parameter memory sized up (lead 0.378 to 0.410 ns)
   * - register skew of clk, routed, slow / fast
     - 0.219 / 0.111 ns
     - 0.222 / 0.133 ns (limit 0.25 ns)
   * - memory clock lead, slow / fast
     - 0.486 to 0.592 / 0.202 to 0.252 ns
     - 0.447 to 0.607 / 0.190 to 0.258 ns (limits 0.35 to 0.65 / above 0)
   * - worst setup slack at an inferred gate's enable, slow corner
     - no inferred gate
     - +1.045 ns (``g_lane[0].u_lane.clockgate$_258``; on jtag_tck
       +35.2 ns)
   * - worst hold slack at an inferred gate's enable, fast corner
     - no inferred gate
     - +0.25 ns (``u_mux.clockgate$_214``; on jtag_tck +0.51 ns)
   * - slack after the ECO (flow's report), func slow setup / fast hold
     - +0.597 / +0.088 ns
     - +0.449 / +0.080 ns; shift slow setup +0.137 ns, shift fast hold
       +0.047 ns
   * - utilization at the floorplan
     - 54.34%
     - 51.82% (cells 1,324,321 um2 against 1,452,304 um2)
   * - spare cells, farthest cell
     - 1.45%, 141.9 um
     - 1.71% (the same 1,386 spare cells over fewer logic cells), 142.3 um
   * - decap
     - 70.2%
     - 70.4%

The gate slacks come from a session of the router on the ECO's database with
its extracted parasitics, read, then the constraints, then read again,
timing the GATE pins of the 1,371 inferred gates. ``make layout-checks``
passed 5 of 5, ``make scan-sim`` shifted all nine chains, ``make xprop-sim``
found the 20 control outputs known after reset on the final netlist, ``make
bist-fault-sim`` passed, and ``make equiv`` proved both steps.

Power after the change
----------------------

Over the workload's burst, by the whole sign-off of the build of 7c385e3
(``make THREADS=8 signoff`` on the build above, build/signoff/trch_mux),
grouped by ``scripts/power_classes.py`` (mW):

.. list-table::
   :header-rows: 1

   * - class
     - release 1.1
     - first layout (no skew bound)
     - 7c385e3
   * - flip-flops
     - 50.33
     - 19.17
     - 19.28
   * - spare flip-flops
     - 1.64
     - 1.64
     - 1.64
   * - clock gates
     - 0.03 (7)
     - 2.22 (1,377)
     - 2.29 (1,377)
   * - clock tree buffers
     - 21.69 (2,098)
     - 14.35 (3,575)
     - 22.43 (3,521)
   * - other buffers, inverters and delay cells
     - 1.64
     - 1.45
     - 1.44
   * - memories
     - 2.49
     - 2.49
     - 2.49
   * - ties, decap and fill
     - 0.08
     - 0.08
     - 0.08
   * - other logic
     - 3.04
     - 2.96
     - 2.99
   * - total
     - 80.94
     - 44.35
     - 52.65

By unit at 7c385e3 (mW): lanes 11.68, 11.99 and 12.85 (flip-flops about 5.0,
tree 4.5 to 4.8, gates 0.65 each); ingress 1.54; TTI buffer manager 2.95;
multiplexer 0.70; top 10.62 (its tree of clk 7.74, spare flip-flops 1.64).

The flip-flops' share fell from 50.3 to 19.3 mW, the gated registers being
clocked in 5% of the cycles. The clock tree went from 14.4 mW on the first
layout to 22.4 mW once the tree was built for skew: the register clock slews
of 0.08 ns and the skew bound take bigger and more buffers at the free
branches. The workload figure stays 18% under the 64 mW goal.

Over the BIST run: 39.99 mW on the first layout (flip-flops 15.08, tree
13.19, gates 1.85, memories 7.65), against release 1.1's 79.79 mW, with no
change of the lanes' gate enable in the RTL: the inferred gates of the lanes'
registers stay shut while BIST runs. At 7c385e3 the BIST run of ``make signoff`` drew 47.87 mW (flip-flops
15.18, tree 20.94, gates 1.89, memories 7.65), 0.07 mW over the 47.8 mW aim,
so ``make signoff``'s check of that figure fails: the tree built for skew
costs 7.8 mW more than the first layout's over the BIST run, as over the
workload. This is the first attempt at the BIST aim on a layout that meets
the skew; the aim is open, and the tree's power (the sink slew of 0.08 ns,
the delay buffers of the free branches) is where to look.

The first layout's figures come from ``signoff run --only power`` on that
layout (THREADS 4, no skew bound, before the trim), the workload and the BIST
run.

The cells: 65,988 from synthesis against 84,338 (release 1.1, same count),
1,370 inferred gates, about 18,350 fewer cells, most of them the
recirculating multiplexers; cell area in the rows at the floorplan 1,324,321
against 1,452,304 um2.

Decisions and open items
------------------------

The whole sign-off of the build of 7c385e3 (``make THREADS=8 signoff`` on the
build above; not a clean checkout, but ``make`` found every stage current)::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 13 s
   PASS  structure    6 of 6 items passed, 35 s
   PASS  equiv        6 of 6 items passed, 128 s
   PASS  bench        16 of 16 items passed, 162 s
   PASS  placement    3 of 3 items passed, 216 s
   PASS  crossings    9 of 9 items passed, 242 s
   PASS  antenna      1 of 1 items passed, 243 s
   PASS  grid         7 of 7 items passed, 494 s
   PASS  parasitics   3 of 3 items passed, 840 s
   FAIL  electrical   17 of 19 items passed, 842 s
           fail slew/func/slow_1p08V_125C: 1 pins over; worst load_slew21728/A 2.546 ns (at most 2.507)
           fail slew/shift/slow_1p08V_125C: 1 pins over; worst load_slew21728/A 2.546 ns (at most 2.507)
   FAIL  slack        38 of 39 items passed, 856 s
           fail recovery/shift/slow_1p08V_125C: -0.018337 ns (at least 0), rst_n to u_ingress.count[3]$_DFFE_PN0P_/RESET_B; 6 of 1941 endpoints miss, by 0.09516 ns
   PASS  corners      12 of 12 items passed, 857 s
   PASS  coverage     3 of 3 items passed, 864 s
   PASS  constrained  19 of 19 items passed, 1060 s
   PASS  exceptions   3 of 3 items passed, 1060 s
   PASS  clocks       16 of 16 items passed, 1060 s
   PASS  sdc          21 of 21 items passed, 1060 s
   PASS  routing      6 of 6 items passed, 1544 s
   PASS  macros       19 of 19 items passed, 1558 s
   PASS  power        4 of 4 items passed, 1593 s
   PASS  gatesim      24 of 24 items passed, 1617 s
   PASS  ir           2 of 2 items passed, 2013 s
   PASS  lvs          13 of 13 items passed, 2109 s
   PASS  rtl          7 of 7 items passed, 2396 s
   PASS  mutants      2 of 2 items passed, 2511 s
   PASS  drc          3 of 3 items passed, 4314 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       2 of 2 items passed, 134 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL trch_mux (not signed off): 28 passed; failed: slack, electrical; not applicable: frozen, rebuilt, levels, record

The rest of that ``make signoff`` (93 minutes, exit status 1): the BIST
run's power and ir checks passed, and its bound failed
(``FAIL power over the BIST run: power_mw = 47.868, at most 47.8``); the
static drop was 0.317% on VDD over the workload and 0.264% with BIST; the
views readback passed 9 of 9 (func slow setup 0.4499 ns against the flow's
0.4488 ns); scan-sim, xprop-sim on the netlist and the RTL, bist-fault-sim
and the five layout checks passed.

It failed two checks: shift-mode recovery at rst_n by 0.018 ns (6 of 1,941
endpoints), where the flow's own timing of the ECO read +0.137 ns, and the
slew at one pin (``load_slew21728/A``, 2.546 ns against the slow library's
2.507 ns). Both were taken at the time for the sign-off's capacitance, 1.12
times the flow's nominal extraction at the slow corner, on long nets of the
rst_n tree. The slew pin was later found on the tree of the scan controls,
which the flow did not time at all (next section). Three ECO changes were tried on
the same routed database, each checked with ``signoff run --only
slack,electrical`` on its own layout:

.. list-table::
   :header-rows: 1

   * - change
     - slack
     - electrical
     - kept
   * - setup repaired to 0.2 ns (``eco_setup_margin``)
     - 39 of 39 (setup +0.063 ns, hold +0.070 ns)
     - the slew pin at 2.521 ns
     - yes (commit 74d5524)
   * - slew repaired 15% inside the limit (``-slew_margin``) and a
       design-wide max_transition 15% inside it
     - as above
     - the same pin at 2.521 ns: the repair did not take that net, a
       sg13g2_buf_1 driving 1,757 um of wire
     - yes (no effect seen, harmless)
   * - the ECO's repairs also cut wires at 400 um, as placement does
     - fails: func setup -0.223 ns at the enable of ``u_tti.u_cg``, where
       the flow's own timing read +0.114 ns
     - 19 of 19
     - no

So the layout of commit 74d5524 passes slack, misses the slew limit at one
pin by 0.5%, and has not had a whole sign-off; the third trial's 0.34 ns
between the flow's and the sign-off's timing of a unit gate's enable is not
explained.

After the first whole sign-off
------------------------------

The slew pin. In a session of the router on that layout, the driver of
``load_slew21728/A`` (``max_length13674``, a sg13g2_buf_1 with 1,757 um of
wire) showed a slew of 0 at its output and its A to X arc "disabled by
constant": the net belongs to the buffer tree of scan_en or scan_mode, which
both modes hold constant by case analysis, so the flow's timer gave the
whole tree no slew and no repair could see it. With that case analysis
lifted the same session read 2.13 ns there and 0.335 pF against a 0.300 pF
limit. The ECO now runs its slew and capacitance repairs with the case
analysis lifted and sets it again, with each mode's value from its
constraint file, before the timing repairs; its closing electrical report is
written both ways (``12_eco_electrical.rpt`` and
``12_eco_electrical_scan.rpt``) and fails on a violation in either (commit
a425b78). Rerun on the routed database of the build above, the repair added
21 buffers on 12 nets and resized two, and ``signoff run --only
electrical,slack`` on the new layout passed 19 of 19 and 39 of 39 (setup
+0.096 ns, hold +0.070 ns). The third trial's gap between the flow's and
the sign-off's timing of a unit gate's enable was not looked into further,
since that trial is not kept.

The BIST aim. Three attempts:

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - result
   * - 1
     - the inferred gates alone (the build above)
     - 47.87 mW over the BIST run, 0.07 mW over the aim
   * - 2
     - RTL: a second gate in each lane, u_cg_mem, for the memories and
       their wrappers, with the old enable; the lane's u_cg without
       mbist_busy; both fed from clk
     - not laid out: the clock tree stage found no net early enough for the
       lanes' memories' clock lead (``clock lead: no net early enough for
       g_lane[0].u_lane.u_cbmem.u_macro``), since behind their own gate the
       memories sit on a branch of a few dozen registers whose top is
       already late
   * - 3
     - RTL: as 2, with u_cg fed from u_cg_mem (commit 7aff70e)
     - 23.60 mW over the BIST run, 52.00 mW over the workload (the layout
       of commit 4fd2938, below)

Attempt 2 and 3 change the RTL, which redraws the mutants near the edit; the
sign-off's mutants check on commit 7aff70e caught 26 of 30 and 17 of 20, as
before, and the survivor in the lane's gate enable (lane 2's quiet flag,
mutant 97 of the earlier draw) is now mutant 100. The bench (16 of 16), the
coverage check and the unit lane benches (13 of 13) pass on it.

Attempt 3's first layout spread the register clocks of clk over 0.644 ns
before the ECO's trim: the 50 registers a lane behind u_cg_mem (the
wrappers' read data and compare registers) came 0.1 to 0.45 ns after the
rest. A trace of their clock path showed the clock tree stage had hung both
memories' clock buffers of lane 1 on a net driven by a sg13g2_buf_2 that also
drives those registers' branch, whose slew rose to 0.41 ns. The stage now
sizes that driver so that its other loads keep their arrival (commit
86c3b53; sg13g2_buf_2 to sg13g2_buf_16 in lane 1, the other loads within
0.027 ns). The same layout brought three more flow faults to light, each
fixed in a commit of its own: a spare group pushed aside by a memory left a
cell 150.1 um from every group, so the spare stage adds groups where needed
(f109645, one group added); the skew trim stopped on a leaf that had a delay
buffer put in front of it in an earlier round (3714ed6); and two resized
clock buffers that both grew overlapped while held in place (ef7dfbc).

Figures of the layout of commit 4fd2938 (``make THREADS=8`` in the working
build folder, every stage redone since synthesis; the clean-checkout build
of the same commit is recorded in ``runs/release_1_2.rst``):

.. list-table::
   :header-rows: 1

   * - figure
     - build of 7c385e3
     - commit 4fd2938
   * - synthesis: clock gates, registers behind them
     - 1,370 inferred, 9,454
     - 1,370 inferred, 9,454 (and one more RTL gate a lane)
   * - utilization at the floorplan
     - 51.82%
     - 51.78%
   * - register skew of clk, routed, slow / fast
     - 0.222 / 0.133 ns
     - 0.224 / 0.099 ns (before the ECO's trim 0.274 ns)
   * - memory clock lead, slow / fast
     - 0.447 to 0.607 / 0.190 to 0.258 ns
     - 0.419 to 0.604 / 0.157 to 0.250 ns
   * - worst setup / hold slack at an inferred gate's enable
     - +1.045 / +0.25 ns
     - +1.08 ns (``u_ingress.clockgate$_91``) / +0.25 ns
       (``u_tti.clockgate$_110``)
   * - worst setup / hold slack at the enable of a unit gate (the lanes'
       u_cg and u_cg_mem, the TTI write path's, the multiplexer's and
       egress's)
     - not read
     - +1.39 ns (``u_egress.u_cg``) / +0.86 ns (``g_lane[0].u_lane.u_cg``)
   * - spare cells, farthest cell
     - 1.71%, 142.3 um
     - 1.72% (127 groups), 141.4 um
   * - decap
     - 70.4%
     - 70.6%
   * - sign-off slack, electrical, clocks (``--only``)
     - slack failed (shift recovery), electrical failed (one slew pin)
     - 39 of 39 (setup +0.760 ns, hold +0.102 ns), 19 of 19, 16 of 16
   * - power over the workload's burst
     - 52.65 mW
     - 52.00 mW
   * - power over the BIST run
     - 47.87 mW
     - 23.60 mW

The gate slacks come, as before, from a session of the router on the ECO's
database with its extracted parasitics, at the slow corner for setup and
the fast corner for hold.

Power by class, commit 4fd2938 (mW, ``scripts/power_classes.py`` on the
sign-off's power check, ``--only power`` with and without the BIST window):

.. list-table::
   :header-rows: 1

   * - class
     - cells
     - workload
     - BIST
   * - flip-flops
     - 12,515
     - 19.29
     - 4.48
   * - spare flip-flops
     - 254
     - 1.66
     - 1.66
   * - clock gates
     - 1,380
     - 2.31
     - 0.29
   * - clock tree buffers
     - 3,123
     - 21.73
     - 8.92
   * - other buffers, inverters and delay cells
     - 22,168
     - 1.46
     - 0.50
   * - memories
     - 13
     - 2.49
     - 7.65
   * - ties, decap and fill
     - 245,040
     - 0.08
     - 0.08
   * - other logic
     - 43,142
     - 2.99
     - 0.02
   * - total
     - 327,635
     - 52.00
     - 23.60

By unit, workload / BIST (mW): lanes 11.42, 12.13, 12.41 / 1.25, 1.32, 1.27;
ingress 1.54 / 1.64; TTI buffer manager 2.91 / 4.94; multiplexer 0.70 /
2.47; top 10.54 / 9.88 (its tree of clk 7.64 in both, spare flip-flops
1.66); u_mbist 0.03 / 0.54. Over BIST a lane now draws about a sixth of
what it drew at 7c385e3 (7.7 mW); what is left is the tree of clk above the
units' gates, the free-running registers, the spare flip-flops and the
memories themselves.

Decisions:

* Inference, not RTL gates, for the load enables: with synthesis's own
  constraint file, inference gates every bank that the histogram shows worth
  a gate.
* Four to eight registers a gate, for the reasons under "Inference".
* One RTL change, for BIST: a second gate in each lane for the memories and
  their wrappers, since the inferred gates alone left the BIST run over its
  aim; fed from the first so that the memories keep an early net for their
  lead (attempt 2 above found none).
* A skew bound and sink slew in the tree, and a trim in the ECO, rather than
  more gates on the free branches: the spread was within each kind of
  branch, not between kinds.

Open:

* Idle power: not measured (above).
* Two tie cells stay with no load after the scan stage.
* The register skew has 0.026 ns of room at the slow corner, and the spare
  cells' share (1.72%) 0.03 point below its upper bound, since the spare
  cells stayed while the logic shrank.
* On the final netlist the repair's buffers split some enables, so
  ``enable_banks.py`` counts more banks there than in the synthesized
  netlist; the histogram above is the synthesized netlist's.
* The third ECO trial's 0.34 ns between the flow's and the sign-off's timing
  of a unit gate's enable was not explained.
* The synthesis constraint file differs from the sign-off's on purpose (the
  reset bounds and the scan controls); the sign-off times the netlist with
  the functional and shift constraints.
