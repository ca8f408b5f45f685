# trch_mux slack by mode and corner

source flow/backend_common.tcl
set stage $::env(STAGE)
set mode $::env(MODE)
set parasitics $::env(PARASITICS)

read_db $build/$stage.odb
read_corners {slow fast}
set ::clock_tree_built 1
source $wire_rc

# Read extracted parasitics ahead of the constraints
# The port budgets refer to the register whose clock arrival is nearest the mean, which the constraints choose
# when they are read. Read before the parasitics, they chose another register than the hand-off SDC, and func
# setup at the fast corner read 50 ps apart from the views.
# A set_load read after a parasitics file is timed wrongly until the file is read again, so an extracted stage
# reads its parasitics once more after the constraints.
if {$parasitics eq "extracted"} { read_spef $build/$stage.spef }
read_constraints constraints/trch_mux_$mode.sdc
set_propagated_clock [all_clocks]
if {$parasitics eq "extracted"} { read_spef $build/$stage.spef }

# Estimate the parasitics of an unrouted stage
switch $parasitics {
  placement { estimate_parasitics -placement }
  global {
    global_route -allow_congestion
    estimate_parasitics -global_routing
  }
  extracted {}
  default { error "unknown parasitics $parasitics" }
}

# Write one line a corner and the worst paths
set report [open $build/${stage}_slack_$mode.rpt w]
foreach corner {slow fast} {
  set line [format "%s %s %s: setup %.3f ns, tns %.3f ns, hold %.3f ns, hold tns %.3f ns" $stage $mode $corner \
    [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
    [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
  puts $line
  puts $report $line
}

# Write the same figures with the inputs of each gate timed one by one
# By default the timer times a gate's inputs that carry one signal as switching together, which the open timer
# that reads the hand-off views does not: on one layout that put 2.4 ps on a single mux arc of the worst setup
# path. The views readback compares against these lines, so that both timers apply the same delay model; the
# lines above, with the inputs switching together, stay the flow's figures.
set_joint_inputs 0
foreach corner {slow fast} {
  set line [format "%s %s %s, inputs one by one: setup %.4f ns, hold %.4f ns" $stage $mode $corner \
    [worst_slack -corner $corner -max] [worst_slack -corner $corner -min]]
  puts $line
  puts $report $line
}
set_joint_inputs 1
close $report
report_checks -path_delay max -corner slow -group_path_count 5 -format end >> $build/${stage}_slack_$mode.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format end >> $build/${stage}_slack_$mode.rpt
