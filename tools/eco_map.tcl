# trch_mux ECO patch onto spare cells

lassign $argv patch_file netlist_file period
source flow/settings.tcl
source flow/backend_settings.tcl

# Library, with every cell but the spare groups' logic types barred
read_liberty $cell_lib_slow
set spare_types [lsort -unique [lsearch -all -inline -not $spare_masters sg13g2_dfrbpq_*]]
foreach cell [get_lib_cells */*] {
  set name [get_name $cell]
  if {$name ni $spare_types} { set_dont_use -quiet $name }
}
set_port_buffer -none

# Map the patch for depth, its ports on registers of a clock of the given period
read_rtl -top eco_patch $patch_file
create_clock -name patch -period $period
set_input_delay 0 -clock patch [all_inputs]
set_output_delay 0 -clock patch [all_outputs]
synthesize -goal speed
report_checks -path_count 3
report_cell_usage -flat
write_netlist -flat $netlist_file
