# trch_mux ECO 1 route of the changed nets

source flow/backend_common.tcl
set eco $::env(ECO_DIR)

# Read the edited design, every other net held as special wiring
read_kit
read_def $eco/2_hold.def
set block [ord::get_db_block]
set_routing_layers -signal $route_layer_bottom-$signal_layer_top

# Route the changed nets
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $eco/3_route_congestion.rpt -verbose
detailed_route -output_drc $eco/3_route_drc.rpt -bottom_routing_layer $route_layer_bottom \
  -top_routing_layer $signal_layer_top -verbose 1
set antennas [check_antennas -report_file $eco/3_route_antennas.rpt]
puts "eco route: $antennas antenna violations"
write_def $eco/3_route.def
