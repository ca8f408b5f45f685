# trch_mux spare cells

source flow/backend_common.tcl

read_db $build/7_dpl.odb
read_libraries
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height 3.78
set site_width 0.48

# Count the logic instances, which size the groups
set logic 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_TIEHIGH CORE_TIELOW}} continue
  incr logic
}

# Lay a grid of groups over the core
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set columns [expr {int(ceil($core_width / $spare_pitch))}]
set rows [expr {int(ceil($core_height / $spare_pitch))}]
set groups [expr {$columns * $rows}]
puts [format "spares: %d logic instances, %d by %d groups of %d cells, %.2f%% of the logic" $logic $columns $rows \
  [llength $spare_masters] [expr {100.0 * $groups * [llength $spare_masters] / $logic}]]

# Make a tie cell of a group
proc make_tie {group kind index} {
  global block db tie_low_cell tie_high_cell
  lassign [expr {$kind eq "low" ? $tie_low_cell : $tie_high_cell}] master_name pin
  set inst [odb::dbInst_create $block [$db findMaster $master_name] spare_${group}_tie_${kind}_$index]
  set net [odb::dbNet_create $block spare_${group}_${kind}_$index]
  [$inst findITerm $pin] connect $net
  return [list $inst $net]
}

# Make the groups, each a row of cells at its grid point, inputs tied
proc make_group {group x y} {
  global block db spare_masters spare_pins_clock spare_pins_high tie_fanout spares ties
  set tie_pins {low {} high {}}
  set members {}
  set index 0
  foreach master_name $spare_masters {
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master spare_${group}_$index]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set x [expr {$x + [$master getWidth]}]
    foreach term [$inst getITerms] {
      set mterm [$term getMTerm]
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL" || [$mterm getName] in $spare_pins_clock} continue
      dict lappend tie_pins [expr {[$mterm getName] in $spare_pins_high ? "high" : "low"}] $term
    }
    lappend members $inst
    incr index
  }
  # Tie the inputs, at most one tie cell's fan-out on each
  set new_ties {}
  foreach kind {low high} {
    set pins [dict get $tie_pins $kind]
    for {set first 0} {$first < [llength $pins]} {incr first $tie_fanout} {
      lassign [make_tie $group $kind [expr {$first / $tie_fanout}]] tie net
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
      set x [expr {$x + [[$tie getMaster] getWidth]}]
      foreach term [lrange $pins $first [expr {$first + $tie_fanout - 1}]] { $term connect $net }
      lappend new_ties $tie $net
    }
  }
  lappend ties {*}$new_ties
  dict set spares $group $members
  global_connect

  # Keep the spare gates and their ties
  # Spare flip-flops stay free of dont_touch, since the tree builder stops on a flip-flop that it may not touch.
  foreach inst $members {
    if {![[$inst getMaster] isSequential]} { set_dont_touch [string map {\\ {}} [$inst getName]] }
  }
  foreach {tie net} $new_ties {
    set_dont_touch [$tie getName]
    set_dont_touch [$net getName]
  }
}

# The centre of each group and the cell farthest from all of them, in database units
proc farthest_cell {} {
  global block spares
  set centres {}
  foreach {group members} $spares {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $members {
      lassign [$inst getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    lappend centres [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
  }
  set farthest 0.0
  set farthest_cell NULL
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    set nearest 1e30
    foreach centre $centres {
      lassign $centre cx cy
      set nearest [expr {min($nearest, hypot($x - $cx, $y - $cy))}]
    }
    if {$nearest > $farthest} {
      set farthest $nearest
      set farthest_cell $inst
    }
  }
  return [list $farthest_cell $farthest]
}

set spares {}
set ties {}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set x [expr {[$core xMin] + round(($column + 0.5) * $core_width / $columns * $dbu)}]
    set y [expr {[$core yMin] + round(floor(($row + 0.5) * $core_height / $rows / $row_height) * $row_height * $dbu)}]
    make_group [format "%02d_%02d" $column $row] $x $y
  }
}

# Legalize around the new cells
detailed_placement
check_placement -verbose

# Add a group where the grid leaves a cell too far from every group
# Legalization moves a group whose grid point falls on a memory to the memory's edge, which can leave the cells
# beyond it more than 150 um from any group. A group is added at such a cell, named from column 90 on, until
# every cell is within spare_fill_distance, which leaves room for the cells that the clock tree and the repairs
# add later.
set extra 0
while {1} {
  lassign [farthest_cell] inst farthest
  if {$farthest / $dbu <= $spare_fill_distance} break
  if {$extra >= $spare_fill_groups} {
    error "spares: [$inst getName] still lies [format %.1f [expr {$farthest / $dbu}]] um from a group after $extra added groups"
  }
  lassign [$inst getLocation] x y
  puts [format "spares: [$inst getName] lies %.1f um from a group; a group is added there" [expr {$farthest / $dbu}]]
  make_group [format "90_%02d" $extra] $x $y
  incr extra
  detailed_placement
  check_placement -verbose
}
set groups [expr {$groups + $extra}]

# Write the map
set map [open $build/spare_cells.csv w]
puts $map "group,cell,master,x_um,y_um"
foreach {group members} $spares {
  foreach inst $members {
    lassign [$inst getLocation] x y
    puts $map [format "%s,%s,%s,%.2f,%.2f" $group [$inst getName] [[$inst getMaster] getName] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
}
close $map

# Clock the spare flip-flops from clk
# They join the clock net before the tree is built, so that the tree builder gives them leaves of their own.
set clock_net [[$block findBTerm clk] getNet]
foreach {group members} $spares {
  foreach inst $members {
    if {![[$inst getMaster] isSequential]} continue
    foreach pin $spare_pins_clock { [$inst findITerm $pin] connect $clock_net }
  }
}

lassign [farthest_cell] farthest_cell farthest
set farthest [expr {$farthest / $dbu}]
set farthest_cell [$farthest_cell getName]
set spare_count [expr {$groups * [llength $spare_masters]}]
puts [format "spares: %d cells in %d groups (%d added), %.2f%% of %d logic instances; farthest cell %s at %.1f um from a group" \
  $spare_count $groups $extra [expr {100.0 * $spare_count / $logic}] $logic $farthest_cell $farthest]
if {$farthest > 150.0} { error "spares: $farthest_cell lies [format %.1f $farthest] um from the nearest group" }

write_db $build/8_spares.odb
write_def $build/8_spares.def
