# Timing readback of the hand-off netlist, parasitics and constraints

source flow/common.tcl
source flow/backend_settings.tcl
set views $::env(VIEWS_DIR)
set mode $::env(MODE)
set reference $::env(SLACK_REPORT)

# Allow 2 ps for the other timer and the repeated extraction, which moves a few capacitances by up to 0.1%
set tolerance 0.002

# Read every corner with its own parasitics
# The flow's slack report has slow and fast only, so typical is read and reported but not compared.
define_corners slow typical fast
foreach corner {slow typical fast} {
  read_liberty -corner $corner [set cell_lib_$corner]
  foreach lib [set macro_libs_$corner] { read_liberty -corner $corner $lib }
}
read_verilog $views/trch_mux.v
link_design trch_mux
foreach corner {slow typical fast} {
  puts "readback: reading trch_mux_$corner.spef"
  read_spef -corner $corner $views/trch_mux_$corner.spef
}

# Read the standalone constraints, failing on a line that the timer refuses or a query that matches nothing
puts "readback: reading trch_mux_$mode.sdc"
read_constraints $views/trch_mux_$mode.sdc
with_output_to_variable unchecked { check_setup -verbose -unconstrained_endpoints -no_clock -loops }
if {[string trim $unchecked] ne ""} {
  puts $unchecked
  error "readback: the constraints leave endpoints, clocks or loops unchecked"
}
puts "readback: every endpoint of $mode is constrained"

# Compare setup and hold at each corner with the flow's own report of the ECO stage
# The flow's timer times a gate's inputs that carry one signal as switching together, and this timer times them
# one by one, so the comparison takes the report's figures with the inputs timed one by one. The flow's usual
# figures are printed beside them.
set text [read [set channel [open $reference]]][close $channel]
set misses 0
foreach corner {slow fast} {
  set pattern "^12_eco $mode $corner, inputs one by one: setup (\\S+) ns, hold (\\S+) ns$"
  if {![regexp -line $pattern $text -> setup hold]} {
    error "readback: no $mode $corner line with the inputs one by one in $reference"
  }
  set pattern "^12_eco $mode $corner: setup (\\S+) ns, tns \\S+ ns, hold (\\S+) ns"
  if {![regexp -line $pattern $text -> joint_setup joint_hold]} {
    error "readback: no $mode $corner line in $reference"
  }
  puts [format "readback: flow %s %s with the inputs switching together: setup %s ns, hold %s ns" $mode $corner \
    $joint_setup $joint_hold]
  set measured [dict create setup [worst_slack -corner $corner -max] hold [worst_slack -corner $corner -min]]
  foreach {check expected} [list setup $setup hold $hold] {
    set value [dict get $measured $check]
    set ok [expr {abs($value - $expected) <= $tolerance + 1e-9}]
    if {!$ok} { incr misses }
    puts [format "readback: %-4s %s %s %-5s %9.4f ns, flow %9.4f ns" [expr {$ok ? "pass" : "FAIL"}] $mode $corner \
      $check $value $expected]
  }
}
puts [format "readback: %s typical setup %9.4f ns, hold %9.4f ns, not compared" $mode \
  [worst_slack -corner typical -max] [worst_slack -corner typical -min]]
if {$misses} { error "readback: $misses slack figures differ from $reference by more than $tolerance ns" }
puts "readback: $mode slack matches the flow within $tolerance ns"
