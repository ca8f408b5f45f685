# Clock skew trim on the routed design, sourced by the ECO stage
#
# The tree builder balances the branches behind the clock gates against the free ones only coarsely: on the
# routed layout the register clocks of clk spread over about 0.28 ns at the slow corner, above the 0.25 ns that
# the layout checks hold. The spread comes from single leaves: the buffers that drive the registers, behind a
# gate or not. Each round times every register clock pin of clk at the slow corner of func and groups the pins
# by the buffer that drives them. For each leaf whose registers lie further than the window from the centre of the
# spread (midway between the earliest and the latest register), every
# size of the tree's buffers is tried in turn, and the one that brings the leaf nearest the centre stands, if it
# moves no other leaf on the same net above it out of the window. A bigger buffer is not always earlier: behind a
# gate, a smaller one loads the gate less. A leaf still early then gets a buffer of the smallest size in front of
# it where that brings it nearer. The buffers one level above the leaves are sized and delayed the same way. Leaves that
# nothing brings in are listed. Sizing keeps every cell in
# its place: a resized buffer keeps its origin, and legalization moves its neighbours if it grew, since a leaf
# buffer moved away from its registers would undo the trim. The ECO's repairs, legalization and routing follow.

proc skew_trim_pin_inst {pin} {
  set block [ord::get_db_block]
  set name [get_full_name $pin]
  set slash [string last / $name]
  set inst_name [string range $name 0 [expr {$slash - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]] }
  if {$inst eq "NULL"} { error "skew trim: $name is not in the layout" }
  list $inst [string range $name [expr {$slash + 1}] end]
}

proc skew_trim_arrival {scene pin} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
  if {![regexp {\(clk \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
    error "skew trim: no arrival of clk at [get_full_name $pin] in: $text"
  }
  return $late
}

# Register clock pins of clk by leaf driver: {driver {pin ...}}
proc skew_trim_leaves {} {
  set leaves {}
  foreach pin [all_registers -clock clk -rise_clock clk -clock_pins] {
    lassign [skew_trim_pin_inst $pin] inst term_name
    if {[[$inst getMaster] isBlock]} continue
    set net [[$inst findITerm $term_name] getNet]
    set driver NULL
    foreach term [$net getITerms] { if {[$term isOutputSignal]} { set driver [$term getInst] } }
    if {$driver eq "NULL"} { error "skew trim: the clock net of [get_full_name $pin] has no driver" }
    dict lappend leaves $driver $pin
  }
  return $leaves
}

# Earliest and latest arrival over the pins of a leaf
proc skew_trim_span {scene pins} {
  set times [lsort -real [lmap pin $pins { skew_trim_arrival $scene $pin }]]
  list [lindex $times 0] [lindex $times end]
}

# Distance of a span from the window round the centre, 0 inside it
proc skew_trim_miss {span centre window} {
  lassign $span first last
  expr {max(0.0, $last - $centre - $window, $centre - $window - $first)}
}

set skew_trim_resized {}
set skew_trim_delays {}

# The buffers one level above the leaves: {driver {pin ...}} with the register pins of all its leaves
proc skew_trim_parents {leaves} {
  set parents {}
  dict for {leaf pins} $leaves {
    set input [$leaf findITerm A]
    if {$input eq "NULL"} continue
    set driver NULL
    foreach term [[$input getNet] getITerms] { if {[$term isOutputSignal]} { set driver [$term getInst] } }
    if {$driver eq "NULL"} continue
    dict lappend parents $driver {*}$pins
  }
  return $parents
}

proc skew_trim {scene window rounds} {
  set report {}
  set leaves [skew_trim_leaves]
  lappend report {*}[skew_trim_level $scene $window $rounds $leaves leaves 1]
  lappend report {*}[skew_trim_level $scene $window $rounds [skew_trim_parents $leaves] "buffers above the leaves" 1]
  set all [lsort -real [concat {*}[lmap {driver pins} $leaves { lmap pin $pins { skew_trim_arrival $scene $pin } }]]]
  lappend report [format "after the trim: %.4f to %.4f ns, spread %.4f ns, %d buffers resized, %d put in front of early leaves" \
    [lindex $all 0] [lindex $all end] [expr {[lindex $all end] - [lindex $all 0]}] [llength $::skew_trim_resized] \
    [llength $::skew_trim_delays]]
  puts [lindex $report end]
  return $report
}

# Put a buffer of the tree's smallest size in front of a leaf, and take it out again unless it brings the leaf
# nearer the window without moving another leaf under the same net out of it. Returns the leaf's distance from
# the window as it then stands.
proc skew_trim_delay {scene driver pins centre window miss others spans leaves} {
  global cts_buffers
  set block [ord::get_db_block]
  set input [$driver findITerm A]
  set upper [$input getNet]
  set index [llength $::skew_trim_delays]
  set name skew_trim_delay_$index
  lassign [$input getAvgXY] - x y
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  insert_buffer -buffer_cell [lindex $cts_buffers 0] -load_pins [list [get_pins [string map {\\ {}} [$driver getName]]/A]] \
    -buffer_name $name -net_name $name -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  # The new buffer is the driver of the leaf's input now, whatever name it was given
  set net [$input getNet]
  set buffer NULL
  foreach term [$net getITerms] { if {[$term isOutputSignal]} { set buffer [$term getInst] } }
  if {$net eq $upper || $buffer eq "NULL"} { error "skew trim: no buffer was put in front of [$driver getName]" }
  set trial [skew_trim_miss [skew_trim_span $scene $pins] $centre $window]
  set harm 0
  foreach other $others {
    set before [skew_trim_miss [dict get $spans $other] $centre $window]
    set after [skew_trim_miss [skew_trim_span $scene [dict get $leaves $other]] $centre $window]
    if {$after > $before + 0.001} { set harm 1; break }
  }
  if {!$harm && $trial < $miss - 0.002} {
    lappend ::skew_trim_delays $buffer
    return $trial
  }
  # Take the buffer out again
  [$buffer findITerm A] disconnect
  [$buffer findITerm X] disconnect
  $input disconnect
  $input connect $upper
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  return $miss
}

# One level of the trim: each driver with the register pins below it
proc skew_trim_level {scene window rounds leaves label {allow_delay 0}} {
  global cts_buffers
  set db [ord::get_db]
  set report {}
  # Drivers that share the net above them
  set siblings {}
  dict for {driver pins} $leaves {
    set input [$driver findITerm A]
    if {$input eq "NULL"} continue
    dict lappend siblings [[$input getNet] getName] $driver
  }
  for {set round 1} {$round <= $rounds} {incr round} {
    set spans {}
    set all {}
    dict for {driver pins} $leaves {
      set times [lmap pin $pins { skew_trim_arrival $scene $pin }]
      set times [lsort -real $times]
      dict set spans $driver [list [lindex $times 0] [lindex $times end]]
      lappend all {*}$times
    }
    set all [lsort -real $all]
    # The window is centred between the earliest and the latest register, since the spread is what counts
    set centre [expr {([lindex $all 0] + [lindex $all end]) / 2.0}]
    lappend report [format "%s, round %d: %d registers under %d drivers, %.4f to %.4f ns, spread %.4f ns, centre %.4f ns" \
      $label $round [llength $all] [dict size $leaves] [lindex $all 0] [lindex $all end] \
      [expr {[lindex $all end] - [lindex $all 0]}] $centre]
    puts [lindex $report end]
    set changed 0
    set left {}
    dict for {driver span} $spans {
      set miss [skew_trim_miss $span $centre $window]
      if {$miss <= 0.0} continue
      set master [[$driver getMaster] getName]
      if {[lsearch -exact $cts_buffers $master] < 0} {
        lappend left [format "%s (%s) off by %.3f ns" [$driver getName] $master $miss]
        continue
      }
      set others {}
      set input [$driver findITerm A]
      # A leaf that got a buffer in front of it in an earlier round has no siblings on its new net
      set key [[$input getNet] getName]
      foreach other [expr {[dict exists $siblings $key] ? [dict get $siblings $key] : {}}] {
        if {$other ne $driver} { lappend others $other }
      }
      set best $master
      set best_miss $miss
      foreach size $cts_buffers {
        if {$size eq $master} continue
        $driver swapMaster [$db findMaster $size]
        set trial [skew_trim_miss [skew_trim_span $scene [dict get $leaves $driver]] $centre $window]
        set harm 0
        foreach other $others {
          set before [skew_trim_miss [dict get $spans $other] $centre $window]
          set after [skew_trim_miss [skew_trim_span $scene [dict get $leaves $other]] $centre $window]
          if {$after > $before + 0.001} { set harm 1; break }
        }
        if {!$harm && $trial < $best_miss - 0.002} {
          set best $size
          set best_miss $trial
        }
      }
      $driver swapMaster [$db findMaster $best]
      # A leaf still early gets a buffer of the smallest size in front of it, if that brings it nearer
      if {$best_miss > 0.0 && $allow_delay && [lindex [dict get $spans $driver] 0] < $centre - $window} {
        set trial [skew_trim_delay $scene $driver [dict get $leaves $driver] $centre $window $best_miss $others \
          $spans $leaves]
        if {$trial < $best_miss} {
          set best_miss $trial
          incr changed
          foreach other $others { dict set spans $other [skew_trim_span $scene [dict get $leaves $other]] }
        }
      }
      if {$best ne $master} {
        # The ECO holds it in place while legalization makes room round it (skew_trim_resized)
        if {$driver ni $::skew_trim_resized} { lappend ::skew_trim_resized $driver }
        incr changed
        foreach other $others { dict set spans $other [skew_trim_span $scene [dict get $leaves $other]] }
      }
      if {$best_miss > 0.0} {
        lappend left [format "%s (%s) off by %.3f ns" [$driver getName] $best $best_miss]
      }
    }
    lappend report "$label, round $round: $changed buffers resized, [llength $left] still outside: [lrange $left 0 9]"
    puts [lindex $report end]
    if {!$changed} break
  }
  return $report
}

# Memory clock lead after the trim
# The trim moves the registers round a memory against its clock, whose buffer the clock tree stage put in. Each
# memory whose lead lies further than the tolerance from the target gets the size of its clock buffer that brings
# the lead nearest the target.
proc lead_trim {scene target tolerance} {
  global cts_buffers
  set db [ord::get_db]
  set report {}
  foreach inst [lsort [lmap inst [[ord::get_db_block] getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }]] {
    set name [string map {\\ {}} [$inst getName]]
    set neighbours [macro_neighbours $inst]
    set registers [expr {[tcl::mathop::+ {*}[lmap pin $neighbours { late_arrival $pin $scene }]] / [llength $neighbours]}]
    set clock_pin [get_pins $name/A_CLK]
    set lead [expr {$registers - [late_arrival $clock_pin $scene]}]
    if {abs($lead - $target) <= $tolerance} continue
    set net [[$inst findITerm A_CLK] getNet]
    set buffer NULL
    foreach term [$net getITerms] { if {[$term isOutputSignal]} { set buffer [$term getInst] } }
    if {$buffer eq "NULL" || [lsearch -exact $cts_buffers [[$buffer getMaster] getName]] < 0} {
      lappend report [format "lead of %s %.3f ns, no buffer of the tree drives its clock" $name $lead]
      continue
    }
    set master [[$buffer getMaster] getName]
    set best $master
    set best_lead $lead
    foreach size $cts_buffers {
      $buffer swapMaster [$db findMaster $size]
      set trial [expr {$registers - [late_arrival $clock_pin $scene]}]
      if {abs($trial - $target) < abs($best_lead - $target) - 0.002} {
        set best $size
        set best_lead $trial
      }
    }
    $buffer swapMaster [$db findMaster $best]
    if {$best ne $master && $buffer ni $::skew_trim_resized} { lappend ::skew_trim_resized $buffer }
    set line [format "lead of %s %.3f ns, clock buffer %s to %s: %.3f ns" $name $lead $master $best $best_lead]
    # A lead still too long gets one more buffer of the tree's smallest size in front of the memory's clock pins
    if {$best_lead > $target + $tolerance} {
      set terms [lmap term [$net getITerms] { if {[$term isOutputSignal]} continue; set term }]
      set pins [lmap term $terms { get_pins "$name/[[$term getMTerm] getName]" }]
      lassign [[lindex $terms 0] getAvgXY] - x y
      set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
      set index [llength $::skew_trim_resized]
      insert_buffer -buffer_cell [lindex $cts_buffers 0] -load_pins $pins -buffer_name lead_trim_$index \
        -net_name lead_trim_$index -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + 8.0}]]
      set best_lead [expr {$registers - [late_arrival $clock_pin $scene]}]
      append line [format ", with a %s in front: %.3f ns" [lindex $cts_buffers 0] $best_lead]
    }
    lappend report $line
  }
  foreach line $report { puts $line }
  return $report
}
