# trch_mux clock tree

source flow/backend_common.tcl

read_db $build/8_spares.odb
read_corners {slow fast}
read_constraints constraints/trch_mux_func.sdc
source $wire_rc
set_dont_use $dont_use_cells
set_routing_layers -signal $route_layer_bottom-$signal_layer_top
set block [ord::get_db_block]
source tools/cts_options.tcl

# Put one buffer between each port and its logic
# buffer_ports leaves out the ports that case analysis holds constant (scan_en, scan_mode, scan_out), which get
# theirs by insert_buffer.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
foreach bterm [unbuffered_ports] {
  # Keep brackets out of the new names, since parasitics files escape them differently
  set name [string map {[ _ ] {}} [$bterm getName]]
  insert_buffer -buffer_cell $port_buffer -net [$bterm getNet] -buffer_name port_buffer_$name -net_name port_$name
}
if {[llength [set bare [unbuffered_ports]]]} { error "ports: [lmap bterm $bare { $bterm getName }] still meet logic" }
detailed_placement

# Keep the port nets as they are, since later repairs would otherwise join logic to them again
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} || [$bterm getNet] eq "NULL" || [$bterm getName] in {clk jtag_tck}} continue
  set_dont_touch [[$bterm getNet] getName]
}

# Build the trees of clk and jtag_tck
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -sink_clustering_size $cts_cluster_size \
  {*}$cts_tool_options
estimate_parasitics -placement

# Give each macro its clock earlier than the registers around it
# The tree balances a macro's clock pins with the registers, so the pins are moved to a buffer of their own
# on a net higher in the same branch. The first net up the branch that is early enough and can take one more
# load is chosen.
set lead_report [open $build/9_cts_macro_clock.rpt w]
puts $lead_report [format "%-40s %10s %10s %10s %8s" macro before registers after lead]
set macro_index 0
foreach inst [lsort [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }]] {
  set name [string map {\\ {}} [$inst getName]]
  set clock_terms [lmap term [$inst getITerms] { if {![string match *CLK [[$term getMTerm] getName]]} continue; set term }]
  set clock_pins [lmap term $clock_terms { get_pins "$name/[[$term getMTerm] getName]" }]
  set neighbours [macro_neighbours $inst]
  if {![llength $neighbours]} { error "clock lead: no register exchanges data with $name" }
  set register_arrival [expr {[tcl::mathop::+ {*}[lmap pin $neighbours { late_arrival $pin slow }]] / [llength $neighbours]}]
  set before [late_arrival [lindex $clock_pins 0] slow]
  set target [expr {$register_arrival - $macro_clock_lead}]

  # Walk up the branch
  set net [[lindex $clock_terms 0] getNet]
  set chosen NULL
  while {1} {
    set driver NULL
    foreach term [$net getITerms] { if {[$term isOutputSignal]} { set driver $term } }
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} break
    set upper [[[$driver getInst] findITerm A] getNet]
    set upper_arrival [late_arrival [get_pins [string map {\\ {}} "[[$driver getInst] getName]/A"]] slow]
    if {$upper_arrival <= $target - 0.15 && [llength [$upper getITerms]] <= $cts_cluster_size} {
      set chosen $upper
      break
    }
    set net $upper
  }
  if {$chosen eq "NULL"} { error "clock lead: no net early enough for $name" }

  # Note the arrival at the loads already on the chosen net, which the memory's buffer will load
  set chosen_driver NULL
  foreach term [$chosen getITerms] { if {[$term isOutputSignal]} { set chosen_driver [$term getInst] } }
  set siblings [lmap term [$chosen getITerms] {
    if {[$term isOutputSignal]} continue
    get_pins [string map {\\ {}} "[[$term getInst] getName]/[[$term getMTerm] getName]"]
  }]
  set sibling_before [lmap pin $siblings { late_arrival $pin slow }]

  # Move the clock pins and buffer them off the branch
  foreach term $clock_terms {
    $term disconnect
    $term connect $chosen
  }
  lassign [[lindex $clock_terms 0] getAvgXY] - x y
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  insert_buffer -buffer_cell $macro_clock_buffer -load_pins $clock_pins -buffer_name macro_clock_$macro_index \
    -net_name macro_clock_$macro_index -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + 4.0}]]
  estimate_parasitics -placement

  # Size the chosen net's driver so that its other loads keep their arrival
  # Behind a lane's memory gate the chosen net can be a small buffer's, which also drives the memory wrappers'
  # registers: with the memories' buffers on it, a sg13g2_buf_2 slowed them by up to 0.45 ns on the routed
  # layout. Of the tree's sizes, the one that brings the other loads nearest their arrival before stands.
  set driver_master [[$chosen_driver getMaster] getName]
  if {[lsearch -exact $cts_buffers $driver_master] >= 0} {
    set best $driver_master
    set best_error 1e30
    foreach size $cts_buffers {
      $chosen_driver swapMaster [[ord::get_db] findMaster $size]
      set offset 0.0
      foreach pin $siblings time $sibling_before { set offset [expr {max($offset, abs([late_arrival $pin slow] - $time))}] }
      if {$offset < $best_error - 0.001} {
        set best $size
        set best_error $offset
      }
    }
    $chosen_driver swapMaster [[ord::get_db] findMaster $best]
    puts [format "clock lead: %s drives the buffer of %s; sized %s to %s, its other loads %.3f ns from their arrival before" \
      [$chosen_driver getName] $name $driver_master $best $best_error]
  }
  set after [late_arrival [lindex $clock_pins 0] slow]
  puts $lead_report [format "%-40s %10.3f %10.3f %10.3f %8.3f" $name $before $register_arrival $after \
    [expr {$register_arrival - $after}]]
  incr macro_index
}
close $lead_report
puts [read [set channel [open $build/9_cts_macro_clock.rpt]]][close $channel]

# Read the constraints again so that the port budgets follow the tree
read_mode func
estimate_parasitics -placement
report_corner_slack "func after the tree" {slow fast}

# Repair slew, capacitance and fan-out, then setup and hold at both corners
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# Check the buffer tree of scan_en down to every scan flop
set levels 0
set widest 0
set repeaters 0
set reached 0
set nets [list [[$block findBTerm scan_en] getNet]]
while {[llength $nets]} {
  incr levels
  set next {}
  foreach net $nets {
    set loads [lmap term [$net getITerms] { if {[$term isOutputSignal]} continue; set term }]
    set widest [expr {max($widest, [llength $loads])}]
    foreach term $loads {
      if {[[$term getMTerm] getName] eq "SCE"} { incr reached }
      if {![regexp {^sg13g2_(buf|inv)_} [[[$term getInst] getMaster] getName]]} continue
      incr repeaters
      foreach output [[$term getInst] getITerms] { if {[$output isOutputSignal]} { lappend next [$output getNet] } }
    }
  }
  set nets [lmap net $next { if {$net eq "NULL"} continue; set net }]
}
set scan_flops [llength [lmap inst [$block getInsts] { if {[$inst findITerm SCE] eq "NULL"} continue; set inst }]]
puts "scan_en: $repeaters buffers and inverters in $levels levels, at most $widest loads a net, $reached of $scan_flops scan flops"
if {$widest > $cts_cluster_size} { error "scan_en: a net of its tree drives $widest loads" }
if {$reached != $scan_flops} { error "scan_en: the tree reaches $reached of $scan_flops scan flops" }

# Check that repair kept a buffer at every port
if {[llength [set bare [unbuffered_ports]]]} { error "ports: [lmap bterm $bare { $bterm getName }] meet logic" }

# Report
estimate_parasitics -placement
report_corner_slack "func after repair" {slow fast}
report_clock_skew
report_design_area
report_worst_paths $build/9_cts_paths.rpt 20

write_db $build/9_cts.odb
write_def $build/9_cts.def
