# Abstract and timing-model readback in the router

source flow/settings.tcl
set views $::env(VIEWS_DIR)
set work $::env(READBACK_DIR)
set model $::env(MODEL)
set layout_def $::env(LAYOUT_DEF)

# Read the abstract with the technology LEF
read_lef $tech_lef
read_lef $views/trch_mux.lef
set master [[ord::get_db] findMaster trch_mux]
if {$master eq "NULL"} { error "readback: trch_mux.lef holds no macro trch_mux" }
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
set signals [lsort [lmap term [$master getMTerms] { if {[$term getSigType] in {POWER GROUND}} continue; $term getName }]]
set supplies [lsort [lmap term [$master getMTerms] { if {[$term getSigType] ni {POWER GROUND}} continue; $term getName }]]
puts [format "readback: abstract %s %.2f x %.2f um, %d signal pins, supplies %s" [$master getName] $width $height \
  [llength $signals] $supplies]

# Compare the outline with the die of the final DEF
set channel [open $layout_def]
set head [read $channel 65536]
close $channel
if {![regexp -line {^UNITS DISTANCE MICRONS (\d+)} $head -> def_units] ||
    ![regexp -line {^DIEAREA \( 0 0 \) \( (\d+) (\d+) \)} $head -> die_x die_y]} {
  error "readback: no UNITS or DIEAREA from the origin in $layout_def"
}
set die_width [expr {$die_x / double($def_units)}]
set die_height [expr {$die_y / double($def_units)}]
if {abs($die_width - $width) > 0.0005 || abs($die_height - $height) > 0.0005 || [join [$master getOrigin]] ne "0 0"} {
  error "readback: abstract outline $width x $height um differs from the die $die_width x $die_height um"
}
if {$supplies ne {VDD VSS}} { error "readback: abstract supplies $supplies, expected VDD VSS" }
puts "readback: pass abstract outline equals the die of [file tail $layout_def]"

# Read the timing model and compare its pins with the abstract's
read_liberty $views/$model.lib
set cell [get_lib_cells $model/trch_mux]
set pins [lsort [lmap pin [get_lib_pins $model/trch_mux/*] {
  set name [get_name $pin]
  if {$name in {VDD VSS}} continue
  set name
}]]
if {$pins ne $signals} {
  set only_model [lmap pin $pins { if {$pin in $signals} continue; set pin }]
  set only_lef [lmap pin $signals { if {$pin in $pins} continue; set pin }]
  error "readback: $model pins differ from the abstract, model only: $only_model, abstract only: $only_lef"
}
puts "readback: pass $model has the abstract's [llength $pins] signal pins"

# Instantiate the model in a wrapper with the netlist's ports
set channel [open $views/trch_mux.v]
set declarations {}
set names {}
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range name]} {
    lappend declarations $line
    lappend names $name
  } elseif {[llength $declarations]} {
    break
  }
}
close $channel
set wrapper [file join $work wrapper_$model.v]
set channel [open $wrapper w]
puts $channel "module trch_mux_top ([join $names {, }]);"
puts $channel [join $declarations \n]
puts $channel "trch_mux u_block ([join [lmap name $names { string cat .$name ($name) }] {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $wrapper
link_design trch_mux_top

# Report a setup, a hold and a clock-to-output arc of the model against ideal clocks
set period [expr {[string match *_func_* $model] ? 8.138 : 40.0}]
create_clock -name clk -period $period [get_ports clk]
create_clock -name jtag_tck -period 40.0 [get_ports jtag_tck]
set data_in [get_ports {s_axis_tvalid eg_req jtag_tms}]
set data_out [get_ports {s_axis_tready eg_valid jtag_tdo}]
set_input_delay -clock clk 0 [get_ports {s_axis_tvalid eg_req}]
set_input_delay -clock jtag_tck 0 [get_ports jtag_tms]
set_output_delay -clock clk 0 [get_ports {s_axis_tready eg_valid}]
set_output_delay -clock jtag_tck 0 [get_ports jtag_tdo]
set found 0
foreach {direction ports} [list -from $data_in -to $data_out] {
  foreach port $ports {
    foreach delay {max min} {
      with_output_to_variable text { report_checks -path_delay $delay $direction $port -format end -digits 3 }
      if {![regexp -line {^\S+(?: \(\S+\))?\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((?:MET|VIOLATED)\)} $text -> \
          required arrival slack]} {
        puts "readback: FAIL $model has no $delay arc $direction [get_name $port]"
        continue
      }
      incr found
      puts [format "readback: %s %s %s %s: required %s ns, arrival %s ns, slack %s ns" $model $delay \
        [string range $direction 1 end] [get_name $port] $required $arrival $slack]
    }
  }
}
if {$found != 12} { error "readback: $model gave [expr {12 - $found}] of 12 arcs no path" }
puts "readback: pass $model loads and times through the wrapper"
