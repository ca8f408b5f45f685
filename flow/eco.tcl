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
# the clock-gated layout the sign-off read a slew 1.5% over the limit on a net of the rst_n tree and shift-mode
# recovery at rst_n 0.018 ns short, where the flow's own timing read +0.137 ns.
set eco_cap_margin 15
# slew_margin alone left one net of the rst_n tree 0.5% over the slow library's 2.507 ns at sign-off, so both
# modes also get a design-wide transition limit 15% inside it for the repairs.
foreach mode {func shift} {
  set_mode $mode
  set_max_transition [expr {$eco_slew_limit * (100 - $eco_cap_margin) / 100.0}] [current_design]
}
global_route -start_incremental

# Trim the clock skew of clk by sizing leaf buffers (flow/skew_trim.tcl)
source flow/skew_trim.tcl
set trim [open $build/12_eco_skew_trim.rpt w]
puts $trim [join [skew_trim func_slow $skew_trim_window $skew_trim_rounds] \n]
puts $trim [join [lead_trim func_slow $macro_clock_lead $lead_trim_tolerance] \n]
close $trim

repair_design -cap_margin $eco_cap_margin -slew_margin $eco_cap_margin
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
foreach inst $fixed { if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED } }
foreach inst $skew_trim_resized { $inst setPlacementStatus FIRM }
detailed_placement

# Repair the slew of cells that legalizing moved away from their loads
estimate_parasitics -placement
repair_design -cap_margin $eco_cap_margin -slew_margin $eco_cap_margin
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

# Fail on a slew, capacitance or fan-out that the ECO left, once the database is written
set text [read [set channel [open $build/12_eco_electrical.rpt]]][close $channel]
set violations [regexp -all -line {\(VIOLATED\)$} $text]
puts "eco: $violations slew, capacitance or fan-out violations left"
if {$violations} {
  puts $text
  error "eco: $violations electrical violations left, listed in $build/12_eco_electrical.rpt"
}
