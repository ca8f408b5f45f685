# trch_mux constraints shared by both modes

# Clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name jtag_tck -period 40.0 [get_ports jtag_tck]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
# Each mode file sets scan_value, 0 in func for traffic and memory BIST, 1 in shift where every scan flop takes its scan input.
set_case_analysis $scan_value [get_ports scan_en]
# scan_mode moves with scan_en: at 1 it bypasses the reset synchronizer, blocks the memories and opens scan_out.
set_case_analysis $scan_value [get_ports scan_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_load 0.050 [get_ports {jtag_tdo jtag_tdo_en jtag_bsr_capture jtag_bsr_shift jtag_bsr_update jtag_bsr_mode scan_out[*]}]

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_at [at_mean_arrival clk]
set tck_at [at_mean_arrival jtag_tck]

# Ingress from the MAC interface block
set ingress_in [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$clk_at -max 3.7 $ingress_in
set_input_delay {*}$clk_at -min 0.0 $ingress_in
set_output_delay {*}$clk_at -max 3.7 [get_ports s_axis_tready]
set_output_delay {*}$clk_at -min 0.0 [get_ports s_axis_tready]

# Egress to the spreader
set egress_in [get_ports {eg_req eg_req_cell[*] eg_req_slot[*] eg_req_cfn[*]}]
set egress_out [get_ports {eg_valid eg_first eg_last eg_data[*] eg_tfci[*] eg_error}]
set_input_delay {*}$clk_at -max 3.3 $egress_in
set_input_delay {*}$clk_at -min 0.0 $egress_in
set_output_delay {*}$clk_at -max 3.3 $egress_out
set_output_delay {*}$clk_at -min 0.0 $egress_out

# JTAG and the boundary-register controls
set jtag_in [get_ports {jtag_tms jtag_tdi jtag_bsr_tdo}]
set jtag_out [get_ports {jtag_tdo jtag_tdo_en jtag_bsr_capture jtag_bsr_shift jtag_bsr_update jtag_bsr_mode}]
set_input_delay {*}$tck_at -max 16.0 $jtag_in
set_input_delay {*}$tck_at -min 0.0 $jtag_in
# jtag_bsr_mode comes from the instruction's update stage on the falling edge, so its budget runs from that edge
# to the next rising one (4 ns after 20 ns of the 40 ns period).
set_output_delay {*}$tck_at -max 16.0 $jtag_out
set_output_delay {*}$tck_at -min 0.0 $jtag_out

# Scan inputs on the tester's JTAG timing
# scan_in[7:0] feed the clk chains and scan_in[8] the jtag_tck chain. They keep the tester timing in func mode too,
# where scan_en holds every scan input off.
set clk_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$clk_at -max 16.0 $clk_scan_in
set_input_delay {*}$clk_at -min 0.0 $clk_scan_in
set_input_delay {*}$tck_at -max 16.0 [get_ports {scan_in[8]}]
set_input_delay {*}$tck_at -min 0.0 [get_ports {scan_in[8]}]

# Asynchronous resets
# rst_n reaches the reset synchronizer in func mode and every clk register in shift mode, and jtag_trst_n clears
# the TAP at any time. No clock launches either, so bound the delay from each pin instead.
if {[info exists synthesis] && $synthesis} {
  # Synthesis only (constraints/trch_mux_synth.sdc): rst_n gets the same 8 ns, written as an input delay of
  # clk, jtag_trst_n a whole jtag_tck period (its paths through the TAP's clears are no real paths, and
  # 8 ns there made synthesis work on them), and the scan controls are timed like the other inputs. Synthesis keeps the enable
  # multiplexer of every register that an exception or an untimed input reaches, and every register's
  # clear comes from these pins, so with the bounds written as exceptions it infers no clock gate.
  set_input_delay -clock clk -max [expr {$clk_period - 8.0}] [get_ports rst_n]
  set_input_delay -clock clk -min 0.0 [get_ports rst_n]
  set_input_delay -clock jtag_tck -max 0.0 [get_ports jtag_trst_n]
  set_input_delay -clock jtag_tck -min 0.0 [get_ports jtag_trst_n]
  set_input_delay -clock clk 0.0 [get_ports {scan_en scan_mode}]
} else {
  set_max_delay -ignore_clock_latency 8.0 -from [get_ports {rst_n jtag_trst_n}]
  # Without a launching clock there is no hold relation to check.
  set_false_path -hold -from [get_ports {rst_n jtag_trst_n}]
}

# Crossings from clk to jtag_tck
# Status flags and the BIST result reach the TAP through synchronizers or as data qualified by a synchronized
# flag. Bound them below the clk period so that every bit of a bus lands within one clk cycle.
set_max_delay -ignore_clock_latency 8.0 -from [get_clocks clk] -to [get_clocks jtag_tck]
# The clocks are asynchronous, so the edges have no hold relation.
set_false_path -hold -from [get_clocks clk] -to [get_clocks jtag_tck]

# Crossings from jtag_tck to clk
# The BIST start and the STATUS clear toggle reach clk through synchronizers. The clear mask is launched on the
# same jtag_tck edge as the toggle, and clk reads it only once the toggle has passed both synchronizer stages and
# the change detection, two clk cycles or more after that edge. This bound keeps the mask's paths under 8 ns, so
# the mask has settled by then.
set_max_delay -ignore_clock_latency 8.0 -from [get_clocks jtag_tck] -to [get_clocks clk]
# The clocks are asynchronous, so the edges have no hold relation.
set_false_path -hold -from [get_clocks jtag_tck] -to [get_clocks clk]
