# trch_mux floorplan

source flow/common.tcl

# Read the netlist
read_kit
read_verilog $build/1_synth.v
link_design trch_mux
read_constraints constraints/trch_mux_func.sdc
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Sum cell and macro area, every flip-flop at its scan twin's size
set twin_area {}
foreach {flop twin} $scan_twins {
  set master [[ord::get_db] findMaster $twin]
  dict set twin_area $flop [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[dict exists $twin_area [$master getName]]} {
    set cell_area [expr {$cell_area + [dict get $twin_area [$master getName]]}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Keep the outline frozen at RTL freeze
set row_height 3.78
set site_width 0.48
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set die_width [expr {$core_width + 2.0 * $core_margin_x}]
set die_height [expr {$core_height + 2.0 * $core_margin_y}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: cells %.0f um2 (flip-flops as scan cells), macros %.0f um2" $cell_area $macro_area]
puts [format "floorplan: core %.2f x %.2f um, die %.2f x %.2f um, aspect %.3f, utilization %.2f%%" \
  $core_width $core_height $die_width $die_height [expr {$die_width / $die_height}] [expr {100.0 * $utilization}]]

# Stop when the cells no longer fit the frozen core
if {$utilization > $utilization_max} {
  error [format "floorplan: utilization %.2f%% is above the ceiling of %.0f%% for the frozen %.2f x %.2f um core" \
    [expr {100.0 * $utilization}] [expr {100.0 * $utilization_max}] $core_width $core_height]
}

# Make the rows and tracks
# The signal tracks follow the cells' pin grid, 0.48 um across and 0.42 um up on every layer, which the
# technology LEF's own pitches do not.
set core_x $core_margin_x
set core_y $core_margin_y
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Find each macro by its master and instance name
proc find_macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp "^$pattern" $name -> index]} { dict set found $index $inst }
  }
  return $found
}
set code_block [find_macro RM_IHPSG13_2P_512x16_c2_bm_bist {g_lane\[(\d+)\]\.u_lane\.u_cbmem\.}]
set permutation [find_macro RM_IHPSG13_1P_256x16_c2_bm_bist {g_lane\[(\d+)\]\.u_lane\.u_permmem\.}]
set tti_buffer [find_macro RM_IHPSG13_1P_512x64_c2_bm_bist {u_tti\.g_buf\[(\d+)\]\.u_buf\.}]
set frame_buffer [find_macro RM_IHPSG13_1P_512x64_c2_bm_bist {u_mux\.g_frame\[(\d+)\]\.u_frame\.()}]
set parameter_table [find_macro RM_IHPSG13_1P_64x64_c2_bm_bist {u_ingress\.u_param\.()}]
set lanes [dict size $code_block]
if {$lanes < 3 || [dict size $permutation] != $lanes || [dict size $tti_buffer] != 4 || [dict size $frame_buffer] != 2
    || [dict size $parameter_table] != 1} {
  error "floorplan: expected 3 or 4 lanes of memories, 4 TTI buffers, 2 frame buffers and a parameter table"
}
set placed_macros 0
foreach inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { incr placed_macros } }
if {$placed_macros != 2 * $lanes + 7} { error "floorplan: $placed_macros macros, expected [expr {2 * $lanes + 7}]" }

# Place a macro on the placement grid, its corner given in microns from the core origin
proc place_on_grid {inst x y orient} {
  global core_x core_y dbu site_width row_height
  set x [expr {$core_x + floor(($x + 1e-6) / $site_width) * $site_width}]
  set y [expr {$core_y + floor(($y + 1e-6) / $row_height) * $row_height}]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  return [list $x $y]
}
proc macro_size {inst} {
  global dbu
  set master [$inst getMaster]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# Place the lane memories along the north and south edges, pins toward the middle band
# Lanes 0 and 1 take the north edge and the others the south edge, each code-block memory west of its
# permutation memory. R0 leaves a memory's pins on its lower edge and MX turns them to the upper edge.
set lane_end 0.0
foreach edge {north south} first {0 2} {
  set x 0.0
  for {set lane $first} {$lane < min($first + 2, $lanes)} {incr lane} {
    foreach inst [list [dict get $code_block $lane] [dict get $permutation $lane]] {
      lassign [macro_size $inst] width height
      if {$edge eq "north"} {
        set y [expr {$core_height - ceil(($height - 1e-6) / $row_height) * $row_height}]
        place_on_grid $inst $x $y R0
      } else {
        place_on_grid $inst $x 0.0 MX
      }
      set x [expr {$x + ceil(($width + $lane_row_gap) / $site_width) * $site_width}]
    }
  }
  set lane_end [expr {max($lane_end, $x - $lane_row_gap)}]
}

# Stack the six 512x64 memories in one column east of the lanes
# Each pair faces a shared channel, and neighbouring pairs stand back to back a gap apart. The TTI buffers
# take the upper two pairs and the frame buffers the lowest.
lassign [macro_size [dict get $tti_buffer 0]] column_width macro_height
set column_stack [expr {6.0 * $macro_height + 2.0 * $macro_gap}]
set channel [expr {($core_height - $column_stack) / 3.0}]
if {$channel < $channel_min} {
  error [format "floorplan: the column of six 512x64 memories needs %.1f um with %.0f um channels, the core is %.1f um tall" \
    [expr {$column_stack + 3.0 * $channel_min}] $channel_min $core_height]
}
set channel [expr {min($channel, $channel_max)}]
set column_height [expr {$column_stack + 3.0 * $channel}]
set column_x [expr {$core_width - $egress_strip - $column_width}]
if {$column_x < $lane_end + 2.0 * $macro_halo} {
  error [format "floorplan: the column at x %.1f um overlaps the lane memories, which end at %.1f um" $column_x $lane_end]
}
set y [expr {$core_height - ($core_height - $column_height) / 2.0}]
set column [list [dict get $tti_buffer 0] [dict get $tti_buffer 1] [dict get $tti_buffer 2] \
                [dict get $tti_buffer 3] [dict get $frame_buffer 0] [dict get $frame_buffer 1]]
foreach {upper lower} $column {
  set y [expr {$y - $macro_height}]
  lassign [place_on_grid $upper $column_x $y R0] - upper_y
  set y [expr {$y - $channel - $macro_height}]
  lassign [place_on_grid $lower $column_x $y MX] - lower_y
  set channel_bottom [expr {$lower_y + $macro_height}]
  set channel_top $upper_y
  set y [expr {$y - $macro_gap}]
}
puts [format "floorplan: column of %.1f um in a core of %.1f um, channels of %.1f um" $column_height $core_height $channel]

# Keep the egress strip level with the frame-buffer channel
set egress_y [expr {($channel_bottom + $channel_top) / 2.0}]

# Place the parameter table in the middle band below the ingress pins, pins facing north
# Its upper edge stands four halos below the middle, which leaves the ingress logic room beside the pins.
set table [dict get $parameter_table {}]
lassign [macro_size $table] table_width table_height
place_on_grid $table 0.0 [expr {$core_height / 2.0 - 4.0 * $macro_halo - $table_height}] MX

# Keep cells a halo away from every macro
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set halo [expr {round($macro_halo * $dbu)}]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# Take the rows out under every macro and its halo
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Place the pins by interface
proc place_pin_row {ports layer side start pitch} {
  global die_width die_height
  set position $start
  foreach port $ports {
    switch $side {
      west { set location [list 0 $position] }
      east { set location [list $die_width $position] }
      north { set location [list $position $die_height] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
}
proc ports_of {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched [lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]]
    if {![llength $matched]} { error "floorplan: no port matches $pattern" }
    lappend names {*}$matched
  }
  return $names
}

# Put ingress in the middle of the west edge
set ports [ports_of $pins_west]
set pitch [expr {6 * 0.42}]
place_pin_row $ports $pin_layer_horizontal west [expr {$die_height / 2.0 - [llength $ports] * $pitch / 2.0}] $pitch

# Put egress on the east edge beside the egress strip
set ports [ports_of $pins_east]
place_pin_row $ports $pin_layer_horizontal east [expr {$core_y + $egress_y - [llength $ports] * $pitch / 2.0}] $pitch

# Put clock, reset, JTAG and scan on the north edge between the lanes and the column
set ports [ports_of $pins_north]
set gap_start [expr {$core_x + $lane_end + $macro_halo}]
set gap_end [expr {$core_x + $column_x - $macro_halo}]
set pitch [expr {min(6 * $site_width, floor(($gap_end - $gap_start) / ([llength $ports] + 1) / $site_width) * $site_width)}]
if {$pitch < 2 * $site_width} { error "floorplan: no room for the north pins between the lanes and the column" }
place_pin_row $ports $pin_layer_vertical north [expr {($gap_start + $gap_end) / 2.0 - [llength $ports] * $pitch / 2.0}] $pitch

# Check every macro and pin
check_macros
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { error "floorplan: port [$bterm getName] is not placed" }
}

write_db $build/2_floorplan.odb
