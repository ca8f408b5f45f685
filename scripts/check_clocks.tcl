# trch_mux clock skew, insertion delay and memory clock lead

source flow/settings.tcl
source flow/backend_settings.tcl
foreach name {CORNER LAYOUT_DEF LAYOUT_SPEF} {
  if {![info exists ::env($name)]} { error "clocks: $name is not set" }
}
set corner $::env(CORNER)
if {$corner ni {slow fast}} { error "clocks: CORNER must be slow or fast, not $corner" }
foreach file [list $::env(LAYOUT_DEF) $::env(LAYOUT_SPEF)] {
  if {![file isfile $file]} { error "clocks: missing $file" }
}

# Limits
# Skew is held to the 0.25 ns that the tree is built to, because the port budgets count from the mean register
# arrival. Each memory clock must lead its registers by 0.5 ns within about one tree stage at the slow corner,
# and still lead them at the fast corner, where every delay of the tree shrinks to under half.
set skew_limit 0.25
set lead_target 0.5
set lead_tolerance 0.15

set failures 0
set checks 0
proc check {ok text} {
  global failures checks
  incr checks
  if {$ok} {
    puts "pass: $text"
  } else {
    puts "FAIL: $text"
    incr failures
  }
}

proc clean {name} { string map {\\ {}} $name }

# Layout terminal of a timing pin, whose instance name may carry escaped brackets in the layout
proc layout_term {pin} {
  global block
  set name [get_full_name $pin]
  set slash [string last / $name]
  set inst_name [string range $name 0 [expr {$slash - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]] }
  if {$inst eq "NULL"} { error "clocks: $name is not in the layout" }
  $inst findITerm [string range $name [expr {$slash + 1}] end]
}

# Read the layout at one corner alone
# A session with several corners would mix their latencies, so each corner runs in a session of its own.
puts "clocks: $corner corner, $::env(LAYOUT_DEF) with $::env(LAYOUT_SPEF)"
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_liberty [set cell_lib_$corner]
foreach lib [set macro_libs_$corner] { read_liberty $lib }
read_def $::env(LAYOUT_DEF)
read_sdc constraints/trch_mux_func.sdc
set block [ord::get_db_block]

# Latest and earliest rising edge at a pin, from the given edge of a clock
proc arrival {pin clock edge} {
  set sign [expr {$edge eq "rise" ? "\\^" : "v"}]
  with_output_to_variable text [list report_arrival -digits 4 $pin]
  if {![regexp "\\($clock $sign\\) r (-?\[\\d.\]+):(-?\[\\d.\]+)" $text -> early late]} {
    error "clocks: no arrival of $clock at [get_full_name $pin] in: $text"
  }
  list $early $late
}

# Find the register clock pins of each clock and their edges
# Falling-edge registers count their latency from the falling edge of the waveform. The waveform comes in the
# timer's own unit, so it is scaled by the period in the unit of the constraints.
set sinks {}
foreach clock {clk jtag_tck} {
  set pins {}
  set object [lindex [get_clocks $clock] 0]
  set scale [expr {[get_property $object period] / [$object period]}]
  foreach edge {rise fall} time [$object waveform] {
    set offset [expr {$time * $scale}]
    foreach pin [all_registers -clock $clock -${edge}_clock $clock -clock_pins] {
      if {[[[[layout_term $pin] getInst] getMaster] isBlock]} continue
      dict set pins [get_full_name $pin] [list $pin $edge $offset]
    }
  }
  if {![dict size $pins]} { error "clocks: no registers on $clock" }
  dict set sinks $clock $pins
}

# Find the memory clock pins
set macros {}
foreach inst [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} \
    [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }]] {
  set pins [lmap term [$inst getITerms] {
    if {![string match *CLK [[$term getMTerm] getName]]} continue
    get_pins "[clean [$inst getName]]/[[$term getMTerm] getName]"
  }]
  if {![llength $pins]} { error "clocks: [$inst getName] has no clock pin" }
  dict set macros [clean [$inst getName]] [list $inst $pins]
}
puts "clocks: [dict size $macros] memories"

# Propagate the tree with the extracted parasitics
set_propagated_clock [all_clocks]
read_spef $::env(LAYOUT_SPEF)

# Check that every net of the clock trees carries parasitics
proc tree_nets {term} {
  set nets {}
  while {1} {
    set net [$term getNet]
    if {$net eq "NULL"} { error "clocks: [[$term getInst] getName]/[[$term getMTerm] getName] has no net" }
    lappend nets $net
    if {[llength [$net getBTerms]]} break
    set driver NULL
    foreach other [$net getITerms] { if {[$other isOutputSignal]} { set driver $other } }
    if {$driver eq "NULL"} { error "clocks: net [$net getName] has no driver" }
    set inst [$driver getInst]
    set term [$inst findITerm CLK]
    if {$term eq "NULL"} { set term [$inst findITerm A] }
    if {$term eq "NULL"} { error "clocks: the tree passes [[$inst getMaster] getName] [$inst getName], which has no clock input" }
  }
  return $nets
}
set tree {}
foreach clock [dict keys $sinks] {
  foreach {name entry} [dict get $sinks $clock] {
    set pin [lindex $entry 0]
    foreach net [tree_nets [layout_term $pin]] { dict set tree [$net getName] $net }
  }
}
foreach {name entry} $macros {
  foreach term [[lindex $entry 0] getITerms] {
    if {[string match *CLK [[$term getMTerm] getName]]} { foreach net [tree_nets $term] { dict set tree [$net getName] $net } }
  }
}
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} { error "clocks: unparsed annotation report" }
set bare {}
foreach line [split $text \n] { dict set bare [string trim $line] 1 }
set open_nets {}
foreach {name net} $tree {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal] && [dict exists $bare "[clean [[$term getInst] getName]]/[[$term getMTerm] getName]"]} {
      lappend open_nets [clean $name]
    }
  }
  foreach bterm [$net getBTerms] { if {[dict exists $bare [$bterm getName]]} { lappend open_nets [clean $name] } }
}
set examples [expr {[llength $open_nets] ? ": [lrange $open_nets 0 4]" : ""}]
check [expr {![llength $open_nets]}] "parasitics on all [dict size $tree] nets of the clock trees ([llength $open_nets] without$examples)"

# Measure the registers of each clock
set register_mean {}
foreach clock [dict keys $sinks] {
  set latencies {}
  foreach {name entry} [dict get $sinks $clock] {
    lassign $entry pin edge offset
    set latency [expr {[lindex [arrival $pin $clock $edge] 1] - $offset}]
    dict set sinks $clock $name [list $pin $edge $offset $latency]
    lappend latencies [list $latency $name]
  }
  set latencies [lsort -real -index 0 $latencies]
  lassign [lindex $latencies 0] earliest earliest_pin
  lassign [lindex $latencies end] latest latest_pin
  set mean [expr {[tcl::mathop::+ {*}[lmap item $latencies { lindex $item 0 }]] / [llength $latencies]}]
  dict set register_mean $clock $mean
  puts [format "clocks: %s at the %s corner, %d register clock pins, late arrival min %.3f max %.3f mean %.3f ns" \
    $clock $corner [llength $latencies] $earliest $latest $mean]
  puts "clocks: earliest $earliest_pin, latest $latest_pin"
  puts "clocks: insertion delay reported only, since the specification sets no limit on it"
  check [expr {$latest - $earliest <= $skew_limit}] \
    [format "%s skew among registers %.3f ns at the %s corner, limit %.2f ns" $clock [expr {$latest - $earliest}] $corner $skew_limit]
}

# Follow a net through buffers, inverters and delay cells to the clocked cells on it
proc neighbour_registers {net from} {
  set found {}
  set visited {}
  set queue [list [list $net $from]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net from
    if {$net eq "NULL" || [dict exists $visited [$net getName]] || [$net getSigType] ne "SIGNAL"} continue
    dict set visited [$net getName] 1
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if {$inst eq $from} continue
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      if {[regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]]} {
        foreach other [$inst getITerms] {
          if {$other ne $term && [[$other getMTerm] getSigType] eq "SIGNAL"} { lappend queue [list [$other getNet] $inst] }
        }
      } elseif {[$inst findITerm CLK] ne "NULL"} {
        dict set found "[clean [$inst getName]]/CLK" 1
      }
    }
  }
  dict keys $found
}

# Measure each memory clock against the registers that exchange data with it
if {$corner eq "slow"} {
  set lead_low [expr {$lead_target - $lead_tolerance}]
  set lead_high [expr {$lead_target + $lead_tolerance}]
  set lead_rule [format "%.2f to %.2f ns" $lead_low $lead_high]
} else {
  set lead_low 0.0
  set lead_high 1e9
  set lead_rule "above 0"
}
set clk_registers [dict get $sinks clk]
puts [format "%-36s %8s %8s %10s %8s %8s %12s" memory arrival spread registers mean lead "lead on all"]
set leads {}
foreach {name entry} $macros {
  lassign $entry inst pins
  set arrivals [lmap pin $pins { lindex [arrival $pin clk rise] 1 }]
  set macro_arrival [tcl::mathfunc::max {*}$arrivals]
  set spread [expr {$macro_arrival - [tcl::mathfunc::min {*}$arrivals]}]
  set neighbours {}
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] ne "SIGNAL" || [string match *CLK [[$term getMTerm] getName]]} continue
    foreach pin [neighbour_registers [$term getNet] $inst] {
      if {[dict exists $clk_registers $pin]} { dict set neighbours $pin [lindex [dict get $clk_registers $pin] 3] }
    }
  }
  if {![dict size $neighbours]} { error "clocks: no clk register exchanges data with $name" }
  set mean [expr {[tcl::mathop::+ {*}[dict values $neighbours]] / [dict size $neighbours]}]
  set lead [expr {$mean - $macro_arrival}]
  lappend leads $lead
  puts [format "%-36s %8.3f %8.3f %10d %8.3f %8.3f %12.3f" $name $macro_arrival $spread [dict size $neighbours] $mean $lead \
    [expr {[dict get $register_mean clk] - $macro_arrival}]]
  check [expr {$lead >= $lead_low && $lead <= $lead_high}] \
    [format "%s clock leads its %d registers by %.3f ns at the %s corner, limit %s" $name [dict size $neighbours] $lead $corner $lead_rule]
}
puts [format "clocks: memory clock lead %.3f to %.3f ns at the %s corner" [tcl::mathfunc::min {*}$leads] \
  [tcl::mathfunc::max {*}$leads] $corner]

puts "[expr {$checks - $failures}] passed, $failures failed"
if {$failures} { exit 1 }
