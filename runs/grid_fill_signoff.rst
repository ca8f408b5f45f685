Grid offset, fill spacing and the whole sign-off
================================================

The frozen RTL (7e13fb1) was laid out again from the power grid on with the
Metal5 strap offset corrected, the GDS was filled twice, and the whole
sign-off ran on the result (``signoff run signoff/trch_mux.toml -j 8
--record``, 96 minutes). The layout was built by
the flow of commit 1b165a1 and streamed and filled by that of commit e42be98.
Its one failure, a capacitance at the slow corner, was then repaired at the
ECO stage.

Power grid
----------

The grid script gave pdngen the offset of each Metal5 strap's lower edge,
but pdngen places the strap's centre line at the offset. Every strap sat
0.7 um below the middle of its row, 0.18 um from the other net's via landing
on the rail, and the first DRC found 5,664 M5.b markers there. With the offset
at 5.5 rows, the straps lie mid-row. Detailed routing ended with no marker,
and the sign-off DRC found no M5.b.

Fill
----

The first fill of the new layout aligned the squares to each free area on its
own, to pack more of them between the Metal2 routes. Where two free areas
met, their squares came closer than the 0.42 um that the deck asks for::

   fail rule/M2Fil.b: 144 of 'Min. Metal2:filler space = 0.42'
   fail rule/M3Fil.b: 134 of 'Min. Metal3:filler space = 0.42'
   fail rule/M4Fil.b: 37 of 'Min. Metal4:filler space = 0.42'

Every pass now keeps one grid over the whole die, and extra passes on grids
shifted by half a pitch reach the gaps. Each pass only fills area that lies
0.45 um or more from all earlier fill, so passes cannot come too close to
each other. The deck's density rules (``make density``, 9 minutes) then
flag only TopMetal2::

   Violated rules are : {'TM2.c'}

.. list-table:: Fill area
   :header-rows: 1

   * - layer
     - squares aligned to each area (mm2)
     - one grid a pass, shifted passes (mm2)
   * - Metal1
     - 0.259
     - 0.237
   * - Metal2
     - 1.304
     - 1.126
   * - Metal3
     - 1.160
     - 1.035
   * - Metal4
     - 1.576
     - 1.399
   * - Metal5
     - 1.590
     - 1.455

The Metal2 window that was at 24.31% in the earlier fill is no longer
flagged. TopMetal2 is left empty because it belongs to the chip, so its
global minimum of 25% stands open in signoff/pending.

Power and static drop
---------------------

The sign-off now measures power over the workload's burst, from the first
ingress word to the STATUS read that finds every lane idle (8,187 to
110,771 ns of the run), and feeds each rail at its five taps only. With BIST
running, the window is the BIST run (26,651 to 394,451 ns of the bist run).

.. list-table::
   :header-rows: 1

   * - run
     - power (mW)
     - static drop
     - limit
   * - workload burst
     - 67.2
     - 0.43% (5.2 mV)
     - 1.6%
   * - BIST
     - 79.3
     - 0.49% (5.8 mV)
     - 1.6%

The earlier figure of 37.3 mW was averaged over the whole workload run,
idle stretches included. BIST draws more than the burst, mostly in the
registers and their clocks (48.5 mW sequential, 22.5 mW of it clock) and in
the memories (7.7 mW against 1.5 mW).

Own checks
----------

Each of these was seen failing on a damaged copy (tests/scan/README.rst,
tests/xprop/README.rst and scripts/README.rst say how), and passed on this
layout. After the ECO below, scan-sim, xprop-sim and layout-checks passed
again on the new layout, with the same figures but a clk skew of 0.229 ns at
the slow corner:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make scan-sim``
     - nine chains (six of 1,506 flops, two of 1,505 on clk, 109 on
       jtag_tck) shift their patterns through exactly, every flop in its
       reported place
   * - ``make xprop-sim``, ``xprop-sim-rtl``
     - no control output unknown after reset in 1,200 clk cycles, on the
       routed netlist and on the RTL
   * - ``make layout-checks``
     - utilization 53.00%; spare cells 1.53% of 90,448 logic instances,
       farthest cell 141.5 um from a group; decap 70.1% of the free row area;
       clk skew 0.234 ns slow and 0.101 ns fast; memory clock lead 0.49 to
       0.65 ns at the slow corner

The spare-cell check first failed on the hand-off map, which the spare stage
wrote before later legalization moved 81 spare cells by up to 11.3 um. The
map is now written from the final layout.

Capacitance at the ECO
----------------------

The whole sign-off found one output over its capacitance limit at the slow
corner, in both modes::

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst g_lane[1].u_lane.u_packer.h_data[16]$_DFFE_PP_/Q 312.6 fF (at most 300)

The flow's extraction is nominal, and sign-off scales capacitance by 1.12 at
the slow corner, so the ECO's repairs now keep capacitance 15% inside the
limit. The ECO also stopped reading a sign-off run's parasitics where one
was left in the build, so that a clean checkout builds the same layout. On
the new ECO (flow of commit 99067bd), ``signoff run ... --only
parasitics,slack,electrical,clocks`` passed:

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - capacitance over the limit
     - 1 pin, 312.6 fF
     - none
   * - setup slack, sign-off (ns)
     - +0.524
     - +0.528
   * - hold slack, sign-off (ns)
     - +0.096
     - +0.096
   * - setup and hold, ECO stage, func (ns)
     - +0.676, +0.092
     - +0.679, +0.092

Hand-off views
--------------

Each timing model is written in a session with one corner and one mode, from
a copy of the mode's constraints without ``set_driving_cell``, since a
driving cell enters every arc of the model. eg_valid's clock-to-output reads
1.05 ns in the fast model and 2.39 ns in the slow one.

Whole sign-off
--------------

The whole sign-off of the layout of commit e42be98 failed on one check,
electrical, and left two items open: TopMetal2 density and the throughput
goal. Every other check passed, DRC with the main and the extra rules among
them. Lines from its report::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 12 s
   PASS  structure    6 of 6 items passed, 33 s
   PASS  crossings    9 of 9 items passed, 125 s
   PASS  placement    3 of 3 items passed, 134 s
   PASS  antenna      1 of 1 items passed, 237 s
   PASS  grid         7 of 7 items passed, 282 s
   PASS  bench        16 of 16 items passed, 312 s
   PASS  equiv        6 of 6 items passed, 365 s
   PASS  parasitics   3 of 3 items passed, 388 s
   FAIL  electrical   17 of 19 items passed, 389 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst g_lane[1].u_lane.u_packer.h_data[16]$_DFFE_PP_/Q 312.6 fF (at most 300)
           fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst g_lane[1].u_lane.u_packer.h_data[16]$_DFFE_PP_/Q 312.6 fF (at most 300)
   PASS  slack        39 of 39 items passed, 391 s
   PASS  corners      12 of 12 items passed, 393 s
   PASS  exceptions   3 of 3 items passed, 712 s
   PASS  constrained  19 of 19 items passed, 721 s
   PASS  clocks       16 of 16 items passed, 721 s
   PASS  sdc          21 of 21 items passed, 725 s
   PASS  coverage     3 of 3 items passed, 754 s
   PASS  gatesim      24 of 24 items passed, 809 s
   PASS  power        4 of 4 items passed, 810 s
   PASS  lvs          13 of 13 items passed, 1201 s
   PASS  ir           2 of 2 items passed, 1372 s
   PASS  routing      6 of 6 items passed, 1380 s
   PASS  macros       19 of 19 items passed, 1386 s
   PASS  rtl          7 of 7 items passed, 1634 s
   PASS  mutants      2 of 2 items passed, 1898 s
   OPEN  drc          3 of 4 items passed, 3750 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1439.04, 897.75) in trch_mux [open: TopMetal2 global density 0% again
   N/A   levels       no macro is a hardened block with a gds and no netlist
   OPEN  goals        1 of 2 items passed, 0 s
           fail bench_coded_bits_per_cycle: 4.3 (at least 7.2) [open: 4.30 coded bits a cycle over the workload burst against 7.2. The goal assumes four lanes (90%
   PASS  faults       2 of 2 items passed, 201 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL trch_mux (not signed off): 27 passed; failed: electrical; open: drc, goals; not applicable: frozen, rebuilt, levels, record

The capacitance failure is repaired in the ECO above. The whole sign-off
then ran again, with ``--record``, on the layout of the flow of commit
99067bd (``--out build/signoff/trch_mux_b``, 95 minutes). It ended in
SIGNOFF OPEN, with 28 checks passed and only TopMetal2 density and the
throughput goal open, both listed in signoff/pending. Its figures are in
runs/signoff.csv. Lines from its report::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 16 s
   PASS  structure    6 of 6 items passed, 37 s
   PASS  placement    3 of 3 items passed, 146 s
   PASS  crossings    9 of 9 items passed, 180 s
   PASS  antenna      1 of 1 items passed, 196 s
   PASS  bench        16 of 16 items passed, 361 s
   PASS  equiv        6 of 6 items passed, 361 s
   PASS  coverage     3 of 3 items passed, 422 s
   PASS  grid         7 of 7 items passed, 510 s
   PASS  parasitics   3 of 3 items passed, 563 s
   PASS  electrical   19 of 19 items passed, 696 s
   PASS  slack        39 of 39 items passed, 775 s
   PASS  corners      12 of 12 items passed, 782 s
   PASS  gatesim      24 of 24 items passed, 820 s
   PASS  constrained  19 of 19 items passed, 884 s
   PASS  exceptions   3 of 3 items passed, 884 s
   PASS  clocks       16 of 16 items passed, 884 s
   PASS  sdc          21 of 21 items passed, 884 s
   PASS  macros       19 of 19 items passed, 976 s
   PASS  power        4 of 4 items passed, 1042 s
   PASS  lvs          13 of 13 items passed, 1493 s
   PASS  ir           2 of 2 items passed, 1920 s
   PASS  routing      6 of 6 items passed, 1927 s
   PASS  rtl          7 of 7 items passed, 1943 s
   PASS  mutants      2 of 2 items passed, 2452 s
   OPEN  drc          3 of 4 items passed, 4952 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1439.04, 897.75) in trch_mux [open: TopMetal2 global density 0% again
   N/A   levels       no macro is a hardened block with a gds and no netlist
   OPEN  goals        1 of 2 items passed, 0 s
           fail bench_coded_bits_per_cycle: 4.3 (at least 7.2) [open: 4.30 coded bits a cycle over the workload burst against 7.2. The goal assumes four lanes (90%
   PASS  faults       2 of 2 items passed, 353 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN trch_mux (not signed off): 28 passed; open: drc, goals; not applicable: frozen, rebuilt, levels, record


Weaknesses in the report
------------------------

The mutants check passed (at least 26 of 30 and 14 of 20 caught), but ten
mutants survived the bench and still need better tests. Among them are the
lane's quiet flag stuck at 0 at its clock gate (``tm_lane.sv``, line 457),
a TTI buffer's full event stuck at 1 (``tm_tti.sv``, line 301), an abort
that matches any TrCH (``tm_ingress.sv``, line 408), the coder's start stuck
at 1 (``tm_lane_coder.sv``, line 256), one bit of a memory's BIST compare
stuck at 0 (``tm_sram_1p256x16.sv``, line 63), a bit of the STATUS clear mask
inverted (``tm_tap.sv``, line 178) and scan_mode stuck at 1 at a scan-out
gate (``tm_scan_out_gate.sv``, line 12), which the scan shift simulation
checks but the bench does not.

The rtl check is not a full proof: 23 of 39,278 compare points (CRC
registers of the lane loader) rest on 20,000 random cycles. Crossings lists
rst_n in shift mode and jtag_trst_n as "other", not verified. Both resets are
timed by set_max_delay alone, with no port budget.

Not run
-------

The strict antenna deck, and timing of the block inside the chip.
