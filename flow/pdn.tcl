# trch_mux power grid

source flow/common.tcl

read_db $build/3_scan.odb
read_libraries
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Connect every supply pin, the memories' array supply to VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -power VDD -ground VSS

# Core grid
# TopMetal1 runs north to south over the whole die and carries the current from the taps. Metal5 spreads it
# east to west, and every Metal1 rail joins TopMetal1 by a via stack where they cross.
define_pdn_grid -name core -voltage_domains Core
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

# Keep the Metal5 straps between the Metal1 rails
# A strap over a rail blocks that rail's via stacks to TopMetal1, so each strap lies in the middle of a row.
# The offset places the strap's centre line, and the pitch is a whole number of row pairs, which keeps the
# straps of both nets mid-row, clear of the other net's via landings.
set row_height 3.78
set strap_offset [expr {5.5 * $row_height}]
set strap_spacing [expr {$metal5_strap_pitch / 2.0 - $metal5_strap_width}]
add_pdn_stripe -grid core -layer Metal5 -width $metal5_strap_width -pitch $metal5_strap_pitch \
  -offset $strap_offset -spacing $strap_spacing
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
  -offset [expr {$strap_pitch / 4.0}] -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# Memory grids
# Metal5 crosses each memory's Metal4 supply pins closely enough that every VDD!, VDDARRAY! and VSS! pin
# meets a strap of its net. The grid's halo stays well inside the rows' keep-out, so that the core straps
# still cross the first rail beside each memory.
define_pdn_grid -macro -name memories -cells $macro_masters -halo $macro_grid_halo -grid_over_boundary
add_pdn_stripe -grid memories -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch \
  -offset [expr {$macro_strap_pitch / 4.0}]
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}

pdngen -dont_add_pins

# Put the supply pins on the TopMetal1 straps under the chip's TopMetal2 taps
# Five taps a rail alternate along each edge: VDD takes three on the north edge and two on the south edge,
# VSS the other five.
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
proc supply_straps {net_name} {
  set straps {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal1"} continue
      lappend straps [list [$wire xMin] [$wire xMax] [$wire yMin] [$wire yMax]]
    }
  }
  return $straps
}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [odb::dbBTerm_create $net $net_name]
  $bterm setSigType [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]
  $bterm setIoType INOUT
  set straps [supply_straps $net_name]
  if {![llength $straps]} { error "power grid: no TopMetal1 straps on $net_name" }
  for {set tap 0} {$tap < 5} {incr tap} {
    set north [expr {($tap % 2 == 0) == ($net_name eq "VDD")}]
    set tap_x [expr {round((2 * $tap + 1) * $die_width / 10.0 * $dbu)}]
    set best {}
    foreach strap $straps {
      lassign $strap x0 x1 y0 y1
      set distance [expr {abs(($x0 + $x1) / 2 - $tap_x)}]
      if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $x0 $x1 $y0 $y1] }
    }
    lassign $best - x0 x1 y0 y1
    set length [expr {round($tap_length * $dbu)}]
    set pin [odb::dbBPin_create $bterm]
    if {$north} {
      odb::dbBox_create $pin [[ord::get_db_tech] findLayer TopMetal1] $x0 [expr {[$die yMax] - $length}] $x1 [$die yMax]
    } else {
      odb::dbBox_create $pin [[ord::get_db_tech] findLayer TopMetal1] $x0 [$die yMin] $x1 [expr {[$die yMin] + $length}]
    }
    $pin setPlacementStatus FIRM
    puts [format "power grid: %s tap %d on the %s edge at x %.2f um" $net_name $tap [expr {$north ? "north" : "south"}] \
      [expr {($x0 + $x1) / 2.0 / $dbu}]]
  }
}

# Check every supply pin and the grid
check_supply_pins
foreach net_name {VDD VSS} {
  if {![check_power_grid -net $net_name]} { error "power grid: $net_name does not reach every cell" }
}

write_db $build/4_pdn.odb
