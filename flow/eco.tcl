# trch_mux ECO on the routed design

source flow/backend_common.tcl

read_db $build/11_route.odb
read_scenes
source $wire_rc
set_dont_use $dont_use_cells
set_routing_layers -signal $route_layer_bottom-$signal_layer_top
set block [ord::get_db_block]
set scenes {func_slow func_fast shift_slow shift_fast}

# Extract the routed design
# The ECO extracts afresh rather than reading a sign-off run's parasitics, so that a clean checkout builds the
# same layout.
# The parasitics are read, then the constraints, then the parasitics again (read_scene_constraints).
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $build/12_eco_before.spef
read_spef $build/12_eco_before.spef
read_scene_constraints
read_spef $build/12_eco_before.spef
report_corner_slack "before the ECO" $scenes
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/12_eco_before_electrical.rpt

# Take out the plain fill so that repairs find room, keeping the decap
foreach inst [instances_of $fill_cells] { odb::dbInst_destroy $inst }

# Hold every cell in place but the ones that the repairs add or resize
set fixed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend fixed $inst
  }
}

# Repair slew, capacitance, setup and hold in both modes
# Sign-off scales the extracted capacitance by 1.12 at the slow corner, which the flow's nominal extraction
# does not, so capacitance and slew are repaired to 15% inside the limit, and setup to eco_setup_margin: on
# the clock-gated layout the sign-off read shift-mode recovery at rst_n 0.018 ns short, where the flow's own
# timing read +0.137 ns.
set eco_cap_margin 15
# Both modes also get a design-wide transition limit 15% inside the slow library's largest, for the repairs.
foreach mode {func shift} {
  set_mode $mode
  set_max_transition [expr {$eco_slew_limit * (100 - $eco_cap_margin) / 100.0}] [current_design]
}
global_route -start_incremental

# Repair slew and capacitance on every net, the scan controls' trees too
# Both modes hold scan_en and scan_mode constant by case analysis, so the timer disables every arc of their
# buffer trees, gives those nets no slew, and the repairs never see them; the sign-off reads their slews all
# the same (a sg13g2_buf_1 of the scan_en tree driving 1,757 um of wire read 2.546 ns there against 2.507 ns,
# where the flow read 0). The repairs of slew and capacitance therefore run with that case analysis lifted,
# and it is set again, with each mode's value from its constraint file, before the timing repairs.
proc mode_scan_value {mode} {
  set text [read [set channel [open constraints/trch_mux_$mode.sdc]]][close $channel]
  if {![regexp -line {^set scan_value ([01])$} $text - value]} { error "eco: no scan_value in trch_mux_$mode.sdc" }
  return $value
}
proc scan_case {on} {
  foreach mode {func shift} {
    set_mode $mode
    if {$on} {
      set_case_analysis [mode_scan_value $mode] [get_ports {scan_en scan_mode}]
    } else {
      unset_case_analysis [get_ports {scan_en scan_mode}]
    }
  }
}
proc repair_design_all_nets {} {
  global eco_cap_margin
  scan_case 0
  repair_design -cap_margin $eco_cap_margin -slew_margin $eco_cap_margin
  scan_case 1
}

# Trim the clock skew of clk by sizing leaf buffers (flow/skew_trim.tcl)
source flow/skew_trim.tcl
set trim [open $build/12_eco_skew_trim.rpt w]
puts $trim [join [skew_trim func_slow $skew_trim_window $skew_trim_rounds] \n]
puts $trim [join [lead_trim func_slow $macro_clock_lead $lead_trim_tolerance] \n]
close $trim

repair_design_all_nets
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
foreach inst $fixed { if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED } }
# The resized clock buffers stay where they are while legalization moves their neighbours, except where two of
# them now overlap: the later one of such a pair is left free to move.
set held {}
foreach inst $skew_trim_resized {
  set box [$inst getBBox]
  set clash 0
  foreach other $held {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} { set clash 1; break }
  }
  if {$clash} {
    puts "eco: [$inst getName] overlaps the resized [$other getName] and is left free to move"
    continue
  }
  $inst setPlacementStatus FIRM
  lappend held $inst
}
detailed_placement

# Repair the slew of cells that legalizing moved away from their loads
estimate_parasitics -placement
repair_design_all_nets
detailed_placement
check_placement -verbose
filler_placement -prefix FILL_ECO_ $fill_cells
global_connect
global_route -end_incremental

# Route the changed nets, then the antennas
detailed_route -output_drc $build/12_eco_drc.rpt -bottom_routing_layer $route_layer_bottom \
  -top_routing_layer $signal_layer_top -verbose 1
for {set round 1} {$round <= 2} {incr round} {
  set antennas [check_antennas -report_file $build/12_eco_antennas.rpt]
  puts "antennas after the ECO route, round $round: $antennas"
  if {!$antennas} break
  repair_antennas $antenna_cell -ratio_margin $antenna_margin
  check_placement -verbose
  detailed_route -output_drc $build/12_eco_drc.rpt -bottom_routing_layer $route_layer_bottom \
    -top_routing_layer $signal_layer_top -verbose 1
}
global_connect
if {[llength [set bare [unbuffered_ports]]]} { error "ports: [lmap bterm $bare { $bterm getName }] meet logic" }

write_db $build/12_eco.odb
write_def $build/final.def
write_verilog $build/final.v
write_verilog -include_pwr_gnd $build/final_pg.v

# Extract and report
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $build/12_eco.spef
read_spef $build/12_eco.spef
read_scene_constraints
read_spef $build/12_eco.spef
report_corner_slack "after the ECO" $scenes
report_macro_clocks $build/12_eco_macro_clock.rpt func_slow
puts [read [set channel [open $build/12_eco_macro_clock.rpt]]][close $channel]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/12_eco_electrical.rpt
# and again with the scan controls' case analysis lifted, for their trees
scan_case 0
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/12_eco_electrical_scan.rpt
scan_case 1

# Fail on a slew, capacitance or fan-out that the ECO left, once the database is written
set text [read [set channel [open $build/12_eco_electrical.rpt]]][close $channel]
append text [read [set channel [open $build/12_eco_electrical_scan.rpt]]][close $channel]
set violations [regexp -all -line {\(VIOLATED\)$} $text]
puts "eco: $violations slew, capacitance or fan-out violations left"
if {$violations} {
  puts $text
  error "eco: $violations electrical violations left, listed in $build/12_eco_electrical.rpt"
}
