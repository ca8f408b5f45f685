# trch_mux ECO 1 database, netlist, parasitics and timing

source flow/backend_common.tcl
set eco $::env(ECO_DIR)

# Read the spliced layout
read_kit
read_def $eco/4_splice.def
read_scenes
source $wire_rc
set block [ord::get_db_block]
set scenes {func_slow func_fast shift_slow shift_fast}
global_connect
check_supply_pins

# Check the antennas and the router's rules on the whole layout
set antennas [check_antennas -report_file $eco/final_antennas.rpt]
puts "eco final: $antennas antenna violations"

write_db $eco/12_eco.odb
write_def $eco/final.def
write_verilog $eco/final.v
write_verilog -include_pwr_gnd $eco/final_pg.v

# Extract and report
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $eco/12_eco.spef
read_spef $eco/12_eco.spef
read_scene_constraints
read_spef $eco/12_eco.spef
report_corner_slack "after ECO 1" $scenes
foreach scene {func_slow func_fast} {
  report_checks -scene $scene -path_delay min_max -through [get_nets eco1_*] -group_path_count 5 \
    -fields {slew cap fanout} -digits 3 > $eco/final_paths_$scene.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $eco/final_electrical.rpt
set text [read [set channel [open $eco/final_electrical.rpt]]][close $channel]
set violations [regexp -all -line {\(VIOLATED\)$} $text]
puts "eco final: $violations slew, capacitance or fan-out violations"
if {$violations || $antennas} { error "eco final: $violations electrical and $antennas antenna violations left" }
