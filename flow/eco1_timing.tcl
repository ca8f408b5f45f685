# trch_mux ECO 1 arrival and required times on release 1.2's layout

source flow/backend_common.tcl
set eco $::env(ECO_DIR)
set base [file dirname $::env(ECO_BASE)]

# Time release 1.2's layout at the slow corner in functional mode
read_db $::env(ECO_BASE)
read_corners {slow}
set ::clock_tree_built 1
read_spef $base/12_eco.spef
read_constraints constraints/trch_mux_func.sdc
set_propagated_clock [all_clocks]
read_spef $base/12_eco.spef
set block [ord::get_db_block]

# Write the arrival at the driver of each net that the patch taps, and the required time at each changed register
set channel [open $eco/cuts.txt]
set written [open $eco/timing.txt w]
foreach line [split [read $channel] \n] {
  if {[llength $line] < 3} continue
  lassign $line kind port name
  if {$kind eq "input"} {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "eco timing: no net $name" }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { error "eco timing: net $name has no driver" }
    set pin [get_pins [$driver getName]]
    set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
    puts $written [format "arrival %s %.4f" $name $arrival]
  } else {
    set pin [get_pins $name/D]
    set required [expr {min([get_property $pin arrival_max_rise] + [get_property $pin slack_max_rise], \
      [get_property $pin arrival_max_fall] + [get_property $pin slack_max_fall])}]
    puts $written [format "required %s %.4f" $name $required]
  }
}
close $channel
close $written
puts "eco timing: wrote $eco/timing.txt"
