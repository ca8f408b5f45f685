# trch_mux back-end settings

# Corners
# The memories have no -40 C view, so their -55 C view stands in at the fast corner.
set cell_lib_typical $pdk_ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set cell_lib_fast $pdk_ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set macro_libs_typical [lmap master $macro_masters { string cat $pdk_ref/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib }]
set macro_libs_fast [lmap master $macro_masters { string cat $pdk_ref/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib }]
set corner_names {slow typical fast}

# Port buffers
set port_buffer sg13g2_buf_2

# Clock tree
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
set cts_cluster_size 8
set cts_buffer_distance 160
set macro_clock_lead 0.5
set macro_clock_buffer sg13g2_buf_4
# Skew trim of the ECO stage (flow/skew_trim.tcl): leaves more than this from the centre of the register clocks'
# spread at the slow corner are sized, for at most so many rounds. 0.11 ns each way leaves room under the 0.25 ns of the layout
# checks for what the ECO's routing changes.
set skew_trim_window 0.11
set skew_trim_rounds 4
# Then each memory clock lead further than this from macro_clock_lead is trimmed by the size of its buffer.
set lead_trim_tolerance 0.08

# Timing repair
set setup_margin 0.05
set hold_margin 0.1
set eco_hold_margin 0.05
# The ECO repairs setup to this margin, which covers the sign-off's 1.12 times capacitance at the slow corner on
# long nets such as those from rst_n (flow/eco.tcl)
set eco_setup_margin 0.2
# The largest max_transition of the slow library's cells, which the ECO repairs 15% inside
set eco_slew_limit 2.5074

# Spare cells
set spare_pitch 212.0
# A group is added wherever the grid leaves a cell farther than this from every group, at most this many times
# (flow/spares.tcl)
set spare_fill_distance 145.0
set spare_fill_groups 8
set spare_masters {
  sg13g2_nand2_2 sg13g2_nand2_2
  sg13g2_nor2_2 sg13g2_nor2_2
  sg13g2_inv_2 sg13g2_inv_2
  sg13g2_buf_2 sg13g2_buf_2
  sg13g2_mux2_1
  sg13g2_dfrbpq_1 sg13g2_dfrbpq_1
}
set spare_pins_high {RESET_B}
set spare_pins_clock {CLK}
set tie_low_cell {sg13g2_tielo L_LO}
set tie_high_cell {sg13g2_tiehi L_HI}
set tie_fanout 8

# Global routing
set layer_adjustments {Metal2 0.4 Metal3 0.3 Metal4 0.1 Metal5 0.1}

# Antennas
set antenna_cell sg13g2_antennanp
set antenna_margin 30

# Decap and fill
set decap_cells {sg13g2_decap_8 sg13g2_decap_4}
set gap_fill_cells {sg13g2_fill_2 sg13g2_fill_1}
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set decap_share_target 0.70

# Fill in the GDS
set fill_tile 50.0
