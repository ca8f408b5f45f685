# trch_mux floorplan and scan check

source flow/settings.tcl
set placed_def $::env(PLACED_DEF)
set floorplan_def $::env(FLOORPLAN_DEF)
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

# Check the routing layers of the settings
set layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
check [expr {[lsearch $layers $signal_layer_top] >= 0 && [lsearch $layers $signal_layer_top] <= [lsearch $layers Metal5]}] \
  "top signal layer $signal_layer_top is Metal5 or lower"
check [expr {[lsearch $layers $route_layer_bottom] >= 0 && [lsearch $layers $route_layer_bottom] <= [lsearch $layers $signal_layer_top]}] \
  "routing layers $route_layer_bottom to $signal_layer_top"
check [expr {$supply_layer_top eq "TopMetal1"}] "top supply layer $supply_layer_top leaves TopMetal2 to the chip"
foreach script [glob flow/*.tcl] {
  set text [read [set channel [open $script]]][close $channel]
  set bad [regexp -all -inline {set_routing_layers[^\n]*} $text]
  foreach line $bad {
    check [string match {*$route_layer_bottom-$signal_layer_top*} $line] "$script routes signals on the settings' layers"
  }
}

# Read the placed design
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $placed_def
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

# Check the utilization of the netlist after the scan swap, before any repair
set text [read [set channel [open $floorplan_def]]][close $channel]
set components [string range $text [string first "\nCOMPONENTS" $text] [string first "\nEND COMPONENTS" $text]]
set cell_area 0.0
set counted 0
foreach {- master} [regexp -all -inline -line {^\s*- \S+ (\S+)} $components] {
  set found [$db findMaster $master]
  if {$found eq "NULL"} { error "check: $floorplan_def names an unknown master $master" }
  set cell_area [expr {$cell_area + double([$found getWidth]) * [$found getHeight]}]
  incr counted
}
if {!$counted} { error "check: no components in $floorplan_def" }
set floorplan_utilization [expr {100.0 * $cell_area / (double([$core dx]) * [$core dy])}]
check [expr {$floorplan_utilization <= 100.0 * $utilization_max}] \
  [format "utilization at the floorplan %.2f%% against a ceiling of %.0f%% (%d cells and macros)" \
    $floorplan_utilization [expr {100.0 * $utilization_max}] $counted]

# Check the outline frozen at RTL freeze, in database units
set frozen_die [list 0 0 [expr {round(2878.08 * $dbu)}] [expr {round(1795.50 * $dbu)}]]
set frozen_core [list [expr {round(10.08 * $dbu)}] [expr {round(11.34 * $dbu)}] \
  [expr {round((10.08 + 2857.92) * $dbu)}] [expr {round((11.34 + 1772.82) * $dbu)}]]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
check [expr {$die_box eq $frozen_die}] [format "die %.2f x %.2f um against the frozen 2878.08 x 1795.50 um" \
  [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
check [expr {$core_box eq $frozen_core}] [format "core %.2f x %.2f um at (%.2f, %.2f) against the frozen 2857.92 x 1772.82 um at (10.08, 11.34)" \
  [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] [expr {double([$core xMin]) / $dbu}] \
  [expr {double([$core yMin]) / $dbu}]]
check [expr {$core_rows == 469 && $core_sites == 5954}] "settings give $core_rows rows of $core_sites sites, frozen 469 of 5954"

# Check every macro
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
check [expr {[llength $macros] == 15 || [llength $macros] == 13}] "[llength $macros] memories placed"
set halo [expr {round($macro_halo * $dbu)}]
set blockages [lmap blockage [$block getBlockages] { $blockage getBBox }]
foreach inst $macros {
  set name [clean [$inst getName]]
  set box [$inst getBBox]
  check [expr {[$inst getOrient] in {R0 MX}}] "$name is [$inst getOrient]"
  check [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name is fixed"
  set x [expr {[$box xMin] - [$core xMin]}]
  set y [expr {[$box yMin] - [$core yMin]}]
  check [expr {$x % round(0.48 * $dbu) == 0 && $y % round(3.78 * $dbu) == 0}] "$name lies on the site and row grid"
  check [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax]
               && [$box yMax] <= [$core yMax]}] "$name lies inside the core"
  set covered 0
  foreach blockage $blockages {
    if {[$blockage xMin] <= [$box xMin] - $halo && [$blockage yMin] <= [$box yMin] - $halo
        && [$blockage xMax] >= [$box xMax] + $halo && [$blockage yMax] >= [$box yMax] + $halo} { set covered 1 }
  }
  if {!$covered} {
    set covered [expr {[$box xMin] - $halo <= [$core xMin] || [$box yMin] - $halo <= [$core yMin]
                       || [$box xMax] + $halo >= [$core xMax] || [$box yMax] + $halo >= [$core yMax]}]
    foreach blockage $blockages {
      if {[$blockage xMin] <= max([$box xMin] - $halo, [$core xMin]) && [$blockage yMin] <= max([$box yMin] - $halo, [$core yMin])
          && [$blockage xMax] >= min([$box xMax] + $halo, [$core xMax]) && [$blockage yMax] >= min([$box yMax] + $halo, [$core yMax])} {
        set covered 2
      }
    }
    set covered [expr {$covered == 2}]
  }
  check $covered "$name has a keep-out of $macro_halo um"
}
set close 0
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    set gap_x [expr {max([$a xMin] - [$b xMax], [$b xMin] - [$a xMax])}]
    set gap_y [expr {max([$a yMin] - [$b yMax], [$b yMin] - [$a yMax])}]
    set gap [expr {max($gap_x, $gap_y)}]
    if {$gap < $halo} {
      incr close
      check 0 [format "%s and %s stand %.2f um apart" [clean [[lindex $macros $i] getName]] \
        [clean [[lindex $macros $j] getName]] [expr {double($gap) / $dbu}]]
    }
  }
}
check [expr {$close == 0}] "no two memories closer than $macro_halo um"

# Check the pin sides
proc pin_side {bterm} {
  global die
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box yMin] <= [$die yMin]} { return south }
  return inside
}
set misplaced 0
foreach {side patterns} [list west $pins_west east $pins_east north $pins_north] {
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set listed 0
    foreach pattern $patterns { if {[string match $pattern $name]} { set listed 1 } }
    if {!$listed} continue
    if {![llength [$bterm getBPins]]} { check 0 "$name has no pin"; continue }
    set found [pin_side $bterm]
    if {$found ne $side} { incr misplaced; check 0 "$name is on the $found edge, planned $side" }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {[lsearch $layers $layer] > [lsearch $layers $signal_layer_top]} { incr misplaced; check 0 "$name has a pin on $layer" }
      }
    }
  }
}
set west_y [lmap bterm [$block getBTerms] {
  if {![string match s_axis_* [$bterm getName]]} continue
  [[lindex [$bterm getBPins] 0] getBBox] yCenter
}]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
check [expr {abs(([tcl::mathfunc::min {*}$west_y] + [tcl::mathfunc::max {*}$west_y]) / 2 - $middle) < [$die dy] / 10}] \
  "ingress pins in the middle of the west edge"
check [expr {$misplaced == 0}] "signal pins on their planned edges"
set frames [lmap inst $macros { if {![string match {u_mux.g_frame*} [clean [$inst getName]]]} continue; $inst getBBox }]
set east_y [lmap bterm [$block getBTerms] {
  if {![string match eg_* [$bterm getName]]} continue
  [[lindex [$bterm getBPins] 0] getBBox] yCenter
}]
if {[llength $frames] == 2 && [llength $east_y]} {
  set low [tcl::mathfunc::min {*}[lmap box $frames { $box yMin }]]
  set high [tcl::mathfunc::max {*}[lmap box $frames { $box yMax }]]
  check [expr {[tcl::mathfunc::min {*}$east_y] >= $low && [tcl::mathfunc::max {*}$east_y] <= $high}] \
    "egress pins level with the frame buffers"
} else {
  check 0 "egress pins level with the frame buffers: frame buffers or egress pins not found"
}
foreach net_name {VDD VSS} north_count {3 2} {
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} { check 0 "$net_name has no pins"; continue }
  set sides [lmap bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    expr {[$box yMax] >= [$die yMax] ? "north" : ([$box yMin] <= [$die yMin] ? "south" : "inside")}
  }]
  set layers_used [lsort -unique [lmap bpin [$bterm getBPins] { [[lindex [$bpin getBoxes] 0] getTechLayer] getName }]]
  check [expr {[llength [lsearch -all $sides north]] == $north_count && [llength [lsearch -all $sides south]] == 5 - $north_count
               && $layers_used eq "TopMetal1"}] "$net_name taps: [llength $sides] on $layers_used, $north_count north"
}

# Follow a net through buffers and inverters to the pins it feeds, with the inversions on the way
proc loads_through_buffers {net {inverted 0}} {
  set loads {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} continue
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_buf_} $master]} {
      lappend loads {*}[loads_through_buffers [[$inst findITerm X] getNet] $inverted]
    } elseif {[regexp {^sg13g2_inv_} $master]} {
      lappend loads {*}[loads_through_buffers [[$inst findITerm Y] getNet] [expr {!$inverted}]]
    } else {
      lappend loads [list $term $inverted]
    }
  }
  return $loads
}

# Trace the scan chains
set scan_masters [dict values $scan_twins]
set scan_flops [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} continue
  set inst
}]
set in_chain {}
set lengths {}
for {set index 0} {$index < $clk_chains + 1} {incr index} {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { check 0 "scan_in\[$index\] drives nothing"; lappend lengths 0; continue }
  set net [$bterm getNet]
  set length 0
  set last ""
  set ended 0
  while {1} {
    set next [lmap load [loads_through_buffers $net] {
      lassign $load term inverted
      set inst [$term getInst]
      set pin [[$term getMTerm] getName]
      if {!(([[$inst getMaster] getName] in $scan_masters && $pin eq "SCD") || ([string match {u_scan_out*} [clean [$inst getName]]] && $pin eq "A"))} continue
      set term
    }]
    if {[llength $next] != 1} { check 0 "chain $index breaks after [llength $next] scan inputs at $length flops"; break }
    set inst [[lindex $next 0] getInst]
    if {[string match {u_scan_out*} [clean [$inst getName]]]} {
      set out_net [[$inst findITerm X] getNet]
      set ended [expr {$out_net ne "NULL" && [[lindex [$out_net getBTerms] 0] getName] eq "scan_out\[$index\]"}]
      break
    }
    if {[dict exists $in_chain [$inst getName]]} { check 0 "chain $index loops"; break }
    dict set in_chain [$inst getName] $index
    set last [clean [$inst getName]]
    incr length
    set net [[$inst findITerm Q] getNet]
  }
  check $ended "chain $index runs from scan_in\[$index\] to scan_out\[$index\] through $length flops"
  check [expr {$last ne "" && ![string match $sync_first_stage $last]}] "chain $index ends on $last"
  lappend lengths $length
}
set clk_lengths [lrange $lengths 0 [expr {$clk_chains - 1}]]
check [expr {[tcl::mathfunc::max {*}$clk_lengths] - [tcl::mathfunc::min {*}$clk_lengths] <= 1}] \
  "clk chains balanced within one flop: $clk_lengths"
check [expr {[dict size $in_chain] == [llength $scan_flops]}] \
  "[dict size $in_chain] of [llength $scan_flops] scan flops in chains"
set tap_chain [lmap {name index} $in_chain { if {$index != $clk_chains} continue; set name }]
set tap_only [expr {[llength $tap_chain] > 0}]
foreach name $tap_chain { if {![string match {u_tap.*} [clean $name]]} { set tap_only 0 } }
check $tap_only "chain $clk_chains holds the jtag_tck flops of u_tap alone"

# Check that scan_en reaches every scan enable
set enabled [lmap load [loads_through_buffers [[$block findBTerm scan_en] getNet]] {
  lassign $load term inverted
  if {[[$term getMTerm] getName] ne "SCE" || $inverted} continue
  [$term getInst] getName
}]
set missing 0
foreach inst $scan_flops { if {[$inst getName] ni $enabled} { incr missing } }
check [expr {$missing == 0}] "scan_en reaches the scan enable of every scan flop ($missing missing)"

# Save a picture of the placed design
if {[info exists ::env(FLOORPLAN_PNG)]} {
  save_image -resolution 1.5 $::env(FLOORPLAN_PNG)
  puts "picture: $::env(FLOORPLAN_PNG)"
}

puts "[expr {$checks - $failures}] passed, $failures failed"
if {$failures} { exit 1 }
