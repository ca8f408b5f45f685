Runs
====

Each row is one run of the flow. Timing is setup and hold at the slow corner
in func mode with ideal clocks; overflow is that of global placement, with the
global route after detailed placement in brackets where it was run. Area is the cells and
memories that the router reports, with their share of the core (utilization). The records beside this file give the
decisions.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2), utilization
   * - development netlist, first grid (``pdn_metal5_straps.rst``)
     - power grid
     - not timed
     -
     -
     -
     - not run
     - not placed
   * - development netlist, early check (``early_constraints.rst``)
     - detailed placement
     - +0.75
     - 0
     - not reported
     - 0.100
     - not run
     - 2,122,393, core not recorded
   * - four-lane RTL, scan data timed (``scan_data_checks.rst``)
     - detailed placement
     - -9.86
     - -506.93
     - not reported
     - 0.099
     - not run
     - 3,204,534, core not recorded
   * - four-lane RTL, scan data checks cut (``scan_data_checks.rst``)
     - detailed placement
     - -3.84
     - -457.19
     - not reported
     - 0.099
     - not run
     - 3,205,553, core not recorded
   * - three-lane RTL ae4b624d (``placement.rst``, ``equivalence.rst``)
     - detailed placement, global route
     - +0.70
     - 0
     - -0.64
     - 0.100 (4 edges one track over)
     - not run
     - 2,727,803, 53.8%
   * - three-lane RTL ae4b624d, first route (``cts_route_first.rst``, ``eco_both_modes.rst``)
     - ECO, GDS
     - +0.392
     - 0
     - +0.130
     - none reported
     - 0 (router)
     - not kept (see below)
   * - RTL 1e90cc2, first full pass (``first_full_pass.rst``)
     - ECO, GDS, whole sign-off
     - +0.618
     - 0
     - +0.126
     - none reported
     - 0 (router), sign-off DRC cut short
     - not kept (see below)
   * - RTL 7e13fb1, spares before the tree (``first_full_pass.rst``)
     - ECO, GDS
     - +0.705
     - 0
     - +0.089
     - none reported
     - 0 (router)
     - 2,817,463, 56% (rebuilt)
   * - RTL 7e13fb1, grid offset and fill (``grid_fill_signoff.rst``)
     - ECO, GDS, whole sign-off
     - +0.676 (sign-off +0.524)
     - 0
     - +0.092 (sign-off +0.096)
     - none reported
     - 0 (router); sign-off DRC: TopMetal2 density only
     - 2,823,420, 56% (rebuilt)
   * - RTL 7e13fb1, ECO capacitance margin (``grid_fill_signoff.rst``)
     - ECO, GDS, sign-off slack, electrical, clocks
     - +0.679 (sign-off +0.528)
     - 0
     - +0.092 (sign-off +0.096)
     - none reported
     - 0 (router)
     - 2,823,500, 56%
   * - code-block memory in eighths, frozen outline (``throughput.rst``)
     - scan stitch, both equivalence proofs
     - +0.586
     - 0
     - -0.636 (memory inputs, before the tree)
     - 0.0995
     - not run
     - 2,786,495, 55% (54.11% at the floorplan)
   * - code-block memory in eighths, release 1.0 build 10d9da4 (``closure_signoff.rst``, ``release_1_0.rst``)
     - ECO, GDS, whole sign-off
     - +0.738 (sign-off +0.583)
     - 0
     - +0.078 (sign-off +0.085)
     - none reported
     - 0 (router); sign-off DRC passed with fill
     - 2,877,621, 57%
   * - record queue with constant indices bc5f67c, first layout (``rtl_check_closure.rst``)
     - ECO
     - -1.193 (a 65-buffer chain from placement)
     - -13.627
     - +0.090
     - 0.098 (the global placement of the next row, which the repair follows)
     - not run
     - not measured (build not kept)
   * - wires cut at 400 um in placement repair 30806aa (``rtl_check_closure.rst``)
     - ECO, GDS, views
     - +0.791
     - 0
     - +0.090
     - 0.098
     - not run
     - 2,897,544 (cells in rows and macros), 57.2%
   * - clock tree with no skew on purpose 106e629, 4b6556c (``rtl_check_closure.rst``)
     - ECO, GDS, views, whole sign-off (SIGNOFF PASS)
     - +0.562
     - 0
     - +0.088
     - 0.098
     - 0 (router)
     - 2,896,239 (cells in rows and macros), 57.2% (54.34% at the floorplan)
   * - non-default rule on the clock tree 75e86fb, signed off (``rtl_check_closure.rst``)
     - ECO, GDS, views, whole sign-off
     - +0.597 (sign-off +0.473)
     - 0
     - +0.088 (sign-off +0.085)
     - 0.098
     - 0 (router); sign-off DRC passed with fill
     - 2,888,115 (cells in rows and macros), 57.0% (54.34% at the floorplan)
   * - readback against the same delay model, design review S11 case 8b694b7,
       signed off (``rtl_check_closure.rst``)
     - ECO, GDS, views, whole sign-off; the same final DEF as 75e86fb
     - +0.597 (sign-off +0.473)
     - 0
     - +0.088 (sign-off +0.085)
     - 0.098
     - 0 (router); sign-off DRC passed with fill
     - 2,888,115 (cells in rows and macros), 57.0% (54.34% at the floorplan)
   * - release 1.1: table-index assertions, 5e14906, signed off with the
       release run too (``release_1_1.rst``)
     - clean checkout, ``make signoff``; the same final DEF as 8b694b7
     - +0.597 (sign-off +0.473)
     - 0
     - +0.088 (sign-off +0.085)
     - 0.098
     - 0 (router); sign-off DRC passed with fill
     - 2,888,115 (cells in rows and macros), 57.0% (54.34% at the floorplan)

   * - clock gates inferred for the load enables, 7c385e3
       (``clock_gating.rst``)
     - ECO, GDS, views, whole sign-off: SIGNOFF FAIL on shift recovery
       (-0.018 ns) and one slew pin
     - +0.449 (flow, func); sign-off -0.018 (shift recovery)
     - 0
     - +0.080 (flow); sign-off +0.070
     - not read
     - 0 (router); sign-off DRC passed with fill
     - about 2,851,900 (the sign-off's cell area of 1.551e6 um2 and the
       macros), 56.3% (51.82% at the floorplan)
   * - release 1.2: the lanes' memory gates and the layout fixes, 4fd2938
       and 400c5f6 (``clock_gating.rst``, ``release_1_2.rst``)
     - clean checkout, ``make signoff``, twice (the same final DEF): SIGNOFF
       FAIL on drc alone, a Metal3 density window at 4fd2938 and fill off the
       5 nm grid at 400c5f6; not signed off
     - +0.872 (sign-off +0.760)
     - 0
     - +0.115 (sign-off +0.102, shift)
     - not read
     - 0 (router); sign-off drc failed on the fill (``release_1_2.rst``)
     - about 2,854,800 (the sign-off's cell area of 1,553,878 um2 and the
       macros), 56.3% (51.78% at the floorplan)
   * - release 1.2: fill grids on the 5 nm grid, 417dfbc (includes
       c2a4c1b), signed off with the release run too (``release_1_2.rst``)
     - clean checkout, ``make signoff``; the same final DEF as 4fd2938
     - +0.872 (sign-off +0.760)
     - 0
     - +0.115 (sign-off +0.102, shift)
     - not read
     - 0 (router); sign-off drc passed with fill
     - about 2,854,800 (the sign-off's cell area of 1,553,878 um2 and the
       macros), 56.3% (51.78% at the floorplan)
   * - release 1.3: metal-only ECO 1, lane choice by load, on release 1.2's
       routed database, 89349b9 (``eco_1.rst``, ``release_1_3.rst``)
     - clean checkout, ``make signoff``: release 1.2 again, then the ECO and
       the whole sign-off of trch_mux_eco1
     - +0.278 (sign-off +0.239)
     - 0
     - +0.107 (sign-off +0.101, shift)
     - not run (only the changed nets were routed)
     - 0 (router); sign-off drc passed with fill
     - release 1.2's cells: the sign-off's cell area of 1,553,878 um2 and the
       macros, 56.3%
   * - release 1.4: release 1.2's RTL with ECO 1 and ECO 2 (the TAP's update
       on the falling edge), laid out afresh, 3a6872f (``eco_2.rst``,
       ``release_1_4.rst``)
     - ECO, GDS, views, ``make signoff`` with the whole sign-off of
       trch_mux_eco2
     - +0.868 (sign-off +0.590 func, +0.141 shift)
     - 0
     - +0.100 (sign-off +0.089, shift)
     - 0.0996 (24 tracks over on 24 edges after the global route's repair)
     - 0 (router); sign-off drc passed with fill
     - about 2,846,951 (the sign-off's cell area of 1,546,021 um2 and the
       macros), 56.2% (51.82% at the floorplan)
   * - release 1.5: release 1.2's RTL with ECO 1, ECO 2 and ECO 3 (frame
       builds at their turn while cell writes are checked), laid out afresh,
       8eeb7b6 (``eco_3.rst``, ``release_1_5.rst``)
     - GDS, views, ``make signoff`` with the whole sign-off of trch_mux_eco3
     - +0.436 (sign-off +0.379 func, +1.995 shift)
     - 0
     - +0.102 (sign-off +0.094, shift)
     - 0.0992 (108 tracks over on 83 edges after the global route's repair)
     - 0 (router); sign-off drc passed with fill
     - about 2,844,383 (the sign-off's cell area of 1,543,454 um2 and the
       macros), 56.1% (51.85% at the floorplan)

WNS and hold of the routed rows are the ECO stage's own report, extracted
with the flow's rules, func mode, the hold figure being the worse of the slow
and fast corners. The sign-off's own slack check passed on every row that it ran on.

The area of the routed rows is the router's design area at the ECO stage, over
the core of 5,066,578 um2; for the rows from commit 30806aa on it is the
logic cell area in the rows that the decap check reports plus the macros
(1,587,185 and 1,300,930 um2 on the last two rows), over the same core. The rows marked rebuilt were built again from the
flow of their commit (9de8fb9 and e42be98) into a clean build folder, to the
ECO stage, and their ECO reports gave the same setup and hold as the rows, so
the rebuilt layouts are taken to be those runs. The first route and the first
full pass were built by back-end scripts from before the back end was
committed, and their databases were not kept, so their area can no longer be
measured. The early rows on the development netlist and the four-lane RTL
kept their area but not their core, and the flow then sized each core to 53%
at the floorplan.

The static drop of the grid is in ``pdn_ir_straps.rst`` and the cell counts in
``first_synthesis.rst``.
