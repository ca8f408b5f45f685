# trch_mux hand-off views

source flow/backend_common.tcl
set views $build/views
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)

# Read the final layout with this one corner and mode alone
# The standalone constraints are the exception: their port budgets name the register whose clock arrival is
# nearest the mean at every corner loaded, so they are written with the two corners that the flow's own timing
# loads, and name the same register as the flow's slack reports.
read_db $build/12_eco.odb
if {[info exists ::env(VIEW_SDC)]} {
  read_corners {slow fast}
} else {
  read_liberty [set cell_lib_$corner]
  foreach lib [set macro_libs_$corner] { read_liberty $lib }
}

# Extract the corner's parasitics with the rules of the ECO's extraction
# The kit's rules hold one process corner, so the three files carry the same nominal extraction.
set spef $views/trch_mux_$corner.spef
if {![file exists $spef]} {
  extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
  write_spef $spef
  puts "views: wrote trch_mux_$corner.spef"
}
read_spef $spef

# Write the mode's constraints as the timer holds them after the tree, in a run of their own
if {[info exists ::env(VIEW_SDC)]} {
  read_mode $mode
  set sdc $views/trch_mux_$mode.sdc
  write_sdc -map_hpins $sdc

  # Name the scan flops in any library, so that the file serves every corner
  set text [read [set channel [open $sdc]]][close $channel]
  set text [regsub -all {get_lib_cells \{[^/\}]+/} $text "get_lib_cells \{*/"]
  if {[regexp -line {^\s*source\s|/opt/|/work/|/var/|/home/|PDK_ROOT|FLOW_HOME} $text line]} {
    error "views: trch_mux_$mode.sdc is not standalone: $line"
  }
  set channel [open $sdc w]
  puts -nonewline $channel $text
  close $channel
  puts "views: wrote trch_mux_$mode.sdc"
  exit
}

# Read the mode's constraints without the input drivers
# A driving cell would enter every arc of the timing model, the clock ports' too, and the chip gives each
# port a driver of its own.
set model_sdc $views/model_sdc_$mode
file mkdir $model_sdc
foreach name [list trch_mux.sdc trch_mux_$mode.sdc] {
  set file [open constraints/$name]
  set text [read $file]
  close $file
  set text [regsub -all -line {^set_driving_cell .*$} $text ""]
  set text [string map [list "source constraints/" "source $model_sdc/"] $text]
  set file [open $model_sdc/$name w]
  puts -nonewline $file $text
  close $file
}
set ::clock_tree_built 1
read_constraints $model_sdc/trch_mux_$mode.sdc
set_propagated_clock [all_clocks]

# Write the timing model
write_timing_model -library_name trch_mux_${mode}_$corner -cell_name trch_mux $views/trch_mux_${mode}_$corner.lib
puts "views: wrote trch_mux_${mode}_$corner.lib"

# Write the abstract and the netlists once
if {$corner eq "slow" && $mode eq "func"} {
  write_abstract_lef $views/trch_mux.lef
  write_verilog $views/trch_mux.v
  write_verilog -include_pwr_gnd $views/trch_mux_pg.v
  puts "views: wrote trch_mux.lef, trch_mux.v and trch_mux_pg.v"

  # Write the spare-cell map from the final placement, since legalization after the spare stage moves some
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set map [open $views/trch_mux_spare_cells.csv w]
  puts $map "group,cell,master,x_um,y_um"
  set spares 0
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [[ord::get_db_block] getInsts]] {
    if {![regexp {^spare_([0-9]+_[0-9]+)_[0-9]+$} [$inst getName] - group]} continue
    lassign [$inst getLocation] x y
    puts $map [format "%s,%s,%s,%.2f,%.2f" $group [$inst getName] [[$inst getMaster] getName] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    incr spares
  }
  close $map
  if {!$spares} { error "views: no spare cells in the final layout" }
  puts "views: wrote trch_mux_spare_cells.csv, $spares spare cells"
}
