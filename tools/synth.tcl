# trch_mux synthesis

lassign $argv out_dir sdc_file lanes
set rtl_files [lrange $argv 3 end]
source flow/settings.tcl

# Libraries, slow corner, macros last
set_thread_count $::env(THREADS)
read_liberty $cell_lib_slow
foreach lib $macro_libs_slow { read_liberty $lib }
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }

# Keep scan, fill, antenna and delay cells for the layout
set_dont_use [concat $dont_use_cells sg13g2_dlygate*]
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Keep registers by name and polarity for equivalence and the scan swap
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Keep the units apart so that every cell name starts with its unit
set_clock_gating -cells sg13g2_slgcp_1 -min_bits 4 -max_bits 8
set_keep_hierarchy -in_place {tm_ingress tm_lane tm_tti tm_mux tm_egress tm_mbist tm_tap tm_status}

# Read the design
if {$lanes ne ""} {
  read_rtl -top trch_mux -parameter LANES=$lanes {*}$rtl_files
} else {
  read_rtl -top trch_mux {*}$rtl_files
}
read_sdc -read_dir /opt/signoff -read_dir constraints $sdc_file

# Build
synthesize -stages $out_dir/stages
# Hints for the equivalence proof: the inferred clock gates, proved as enables (clock_gates: as_enables)
write_hints $out_dir/hints
report_results
report_checks -path_count 20 > $out_dir/synth_paths.rpt
report_cell_usage -flat > $out_dir/synth_cells.rpt
write_netlist -flat -paths $out_dir/1_synth.v

# Count cells by unit
set units {total}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  if {![regexp {^(g_lane\[\d+\]\.u_lane|[^./]+)[./]} $name -> unit]} { set unit top }
  if {[get_property $cell is_macro]} {
    set kind macros
  } elseif {[get_property $cell is_buffer] || [string match sg13g2_tie* $master]} {
    set kind buffers
  } elseif {[string match sg13g2_*df* $master]} {
    set kind flops
  } else {
    set kind gates
  }
  if {$unit ni $units} { lappend units $unit }
  incr count($unit,$kind)
  incr count(total,$kind)
}
set report [open $out_dir/synth_counts.rpt w]
puts $report [format "%-20s %8s %8s %8s %8s %8s" unit logic flops gates buffers macros]
foreach unit [concat [lsort [lrange $units 1 end]] total] {
  foreach kind {flops gates buffers macros} {
    if {![info exists count($unit,$kind)]} { set count($unit,$kind) 0 }
  }
  puts $report [format "%-20s %8d %8d %8d %8d %8d" $unit [expr {$count($unit,flops) + $count($unit,gates)}] \
    $count($unit,flops) $count($unit,gates) $count($unit,buffers) $count($unit,macros)]
}
close $report
