# trch_mux global placement

source flow/common.tcl

read_db $build/4_pdn.odb
read_libraries
read_constraints constraints/trch_mux_func.sdc
source $wire_rc
set_dont_use $dont_use_cells
set_routing_layers -signal $route_layer_bottom-$signal_layer_top

# Stop on an untimed endpoint or an illegal macro
check_constrained $build/5_gpl_unconstrained.rpt
check_macros

# Place
global_placement -timing_driven -routability_driven -density $place_density

# Repair slew, capacitance and fan-out, then setup
# Unbounded, the repair of a net that runs from one lane to the TTI buffers' write ports (127 loads over 850 um)
# grew a daisy chain of 65 buffers, 5.5 ns at the slow corner, which setup repair judged out of reach and left at
# -1.8 ns. With wires cut at 400 um the repair builds shorter stages and setup repair closes the placement.
estimate_parasitics -placement
repair_design -max_wire_length $place_max_wire
repair_timing -setup -setup_margin 0.0

# Report
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area

# Check the supply pins of the new cells
check_supply_pins

write_db $build/5_gpl.odb
write_def $build/5_gpl.def
write_verilog $build/5_gpl.v
