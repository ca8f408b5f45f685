# Shared steps of the back end

source flow/common.tcl
source flow/backend_settings.tcl

# Read the cell and memory libraries of the given corners
proc read_corners {corners} {
  global cell_lib_slow cell_lib_typical cell_lib_fast macro_libs_slow macro_libs_typical macro_libs_fast
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner [set cell_lib_$corner]
    foreach lib [set macro_libs_$corner] { read_liberty -corner $corner $lib }
  }
}

# Read the constraints of a mode again once the tree is built, so that the port budgets follow it
proc read_mode {mode} {
  set ::clock_tree_built 1
  read_constraints constraints/trch_mux_$mode.sdc
  set_propagated_clock [all_clocks]
}

# Read both modes at both corners, each mode with its port budgets taken after the tree
proc read_scenes {} {
  global cell_lib_slow cell_lib_fast macro_libs_slow macro_libs_fast
  foreach lib [concat $cell_lib_slow $macro_libs_slow $cell_lib_fast $macro_libs_fast] { read_liberty $lib }
  set ::clock_tree_built 1
  foreach mode {func shift} {
    set_mode $mode
    foreach corner {slow fast} {
      set libs [concat [set cell_lib_$corner] [set macro_libs_$corner]]
      define_scene ${mode}_$corner -mode $mode -liberty [lmap lib $libs { file rootname [file tail $lib] }]
    }
    read_constraints constraints/trch_mux_$mode.sdc
    set_propagated_clock [all_clocks]
  }
}

# Read the constraints of both modes again, for the scenes that read_scenes defined
# A set_load or a port budget read after a parasitics file is timed wrongly until the file is read again, so
# the callers read the parasitics, then the constraints, then the parasitics again.
proc read_scene_constraints {} {
  set ::clock_tree_built 1
  foreach mode {func shift} {
    set_mode $mode
    read_constraints constraints/trch_mux_$mode.sdc
    set_propagated_clock [all_clocks]
  }
}

# Print setup and hold slack at each corner
proc report_corner_slack {label corners} {
  foreach corner $corners {
    puts [format "slack %s %s: setup %.3f ns, tns %.3f ns, hold %.3f ns" $label $corner \
      [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] [worst_slack -corner $corner -min]]
  }
}

# List the instances of the given masters
proc instances_of {patterns} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    foreach pattern $patterns {
      if {[string match $pattern $master]} { lappend found $inst; break }
    }
  }
  return $found
}

# List the signal ports whose net reaches any cell but one buffer or delay cell, clocks aside
proc unbuffered_ports {} {
  set block [ord::get_db_block]
  set clock_ports [lmap port [get_ports -quiet [all_inputs]] {
    if {![sta::is_clock_src [sta::get_port_pin $port]]} continue
    get_full_name $port
  }]
  set bare {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set terms [lmap term [$net getITerms] {
      if {[[[$term getInst] getMaster] getType] eq "CORE_ANTENNACELL"} continue
      set term
    }]
    set buffers [lmap term $terms {
      if {![regexp {^sg13g2_(buf|dlygate)} [[[$term getInst] getMaster] getName]]} continue
      set term
    }]
    if {[llength $buffers] != 1 || [llength $terms] != 1} { lappend bare $bterm }
  }
  return $bare
}

# Latest arrival of a rising clock edge at a pin
proc late_arrival {pin scene} {
  with_output_to_variable text { report_arrival -scene $scene -digits 4 $pin }
  if {![regexp {\(\S+ \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} { error "no clock arrival at [get_full_name $pin]" }
  return $late
}

# Clock pins of the registers that exchange data with a macro directly
proc macro_neighbours {inst} {
  set pins {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match *CLK [[$term getMTerm] getName]]} continue
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} continue
      set master [[$other getInst] getMaster]
      if {[$master isBlock] || ![$master isSequential]} continue
      lappend pins [get_pins [string map {\\ {}} "[[$other getInst] getName]/CLK"]]
    }
  }
  return [lsort -unique $pins]
}

# Write each macro's clock arrival against the registers that exchange data with it
proc report_macro_clocks {file scene} {
  set channel [open $file w]
  puts $channel [format "%-40s %10s %10s %8s" macro macro registers lead]
  foreach inst [lsort [lmap inst [[ord::get_db_block] getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }]] {
    set name [string map {\\ {}} [$inst getName]]
    set neighbours [macro_neighbours $inst]
    set registers [expr {[tcl::mathop::+ {*}[lmap pin $neighbours { late_arrival $pin $scene }]] / [llength $neighbours]}]
    set macro [late_arrival [get_pins $name/A_CLK] $scene]
    puts $channel [format "%-40s %10.3f %10.3f %8.3f" $name $macro $registers [expr {$registers - $macro}]]
  }
  close $channel
}
