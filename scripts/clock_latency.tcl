# Clock latency from the clock ports to the registers and memories

source flow/backend_common.tcl
set corner $::env(CORNER)
set views $build/views

# Read the final layout with this corner alone and the functional constraints after the tree
read_db $build/12_eco.odb
read_liberty [set cell_lib_$corner]
foreach lib [set macro_libs_$corner] { read_liberty $lib }
read_spef $views/trch_mux_$corner.spef
read_mode func

# Early and late arrival of a clock edge at a pin, from the clock port's edge
# The TAP's falling-edge registers sit behind an inverter in the tree, so the port's fall may reach the pin as a
# rise. Take whichever transition carries the arrival.
proc arrival {pin clock edge} {
  with_output_to_variable text { report_arrival -digits 4 $pin }
  set mark [expr {$edge eq "rise" ? "\\^" : "v"}]
  if {![regexp "\\($clock $mark\\) r (\\S+):(\\S+) f (\\S+):(\\S+)" $text -> rise_early rise_late fall_early fall_late]} {
    error "clock latency: no arrival of the $edge of $clock at [get_full_name $pin]"
  }
  set times [lsearch -all -inline -not [list $rise_early $rise_late $fall_early $fall_late] ---]
  if {[llength $times] != 2} { error "clock latency: both transitions of the $edge of $clock reach [get_full_name $pin]" }
  set offset [expr {$edge eq "rise" ? 0.0 : [get_property [get_clocks $clock] period] / 2.0}]
  return [lmap time $times { expr {$time - $offset} }]
}

set report [open $views/trch_mux_clock_latency_$corner.txt w]
puts $report "Clock latency of trch_mux at the $corner corner, func mode, propagated, from the final layout"
puts $report "written by scripts/clock_latency.tcl; times in ns from the clock port's edge, early min and late max\n"
puts $report [format "%-9s %-5s %-26s %6s %8s %8s %8s" clock edge sinks count min max spread]

# List the memories' clock pins, A_BIST_CLK aside since it shares the net of A_CLK
set memory_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach name {A_CLK B_CLK} {
    set pin [get_pins -quiet [string map {\\ {}} [$inst getName]]/$name]
    if {[llength $pin]} { lappend memory_pins $pin }
  }
}

# Measure each clock's flip-flops and memory clock pins
foreach clock {clk jtag_tck} {
  foreach edge {rise fall} {
    set groups [dict create flip-flops {} "SRAM clock pins" {}]
    foreach pin [all_registers -${edge}_clock $clock -edge_triggered -clock_pins] {
      set master [get_property [get_cells -of_objects $pin] ref_name]
      if {[string match RM_IHPSG13_* $master] || [string match sg13g2_*lgcp* $master]} continue
      dict lappend groups flip-flops [arrival $pin $clock $edge]
    }
    if {$clock eq "clk" && $edge eq "rise"} {
      dict set groups "SRAM clock pins" [lmap pin $memory_pins { arrival $pin $clock $edge }]
    }
    dict for {sinks times} $groups {
      if {![llength $times]} continue
      set early [tcl::mathfunc::min {*}[lmap time $times { lindex $time 0 }]]
      set late [tcl::mathfunc::max {*}[lmap time $times { lindex $time 1 }]]
      set line [format "%-9s %-5s %-26s %6d %8.3f %8.3f %8.3f" $clock $edge $sinks [llength $times] $early $late \
        [expr {$late - $early}]]
      puts $report $line
      puts "clock latency $corner: $line"
    }
  }
}
close $report
puts "clock latency: wrote $views/trch_mux_clock_latency_$corner.txt"
