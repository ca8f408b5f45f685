# trch_mux flow settings

# Kit
# The technology and cell LEF are the open flow's copies for this kit, which the sign-off command reads too.
# They name the TopVia1 generate rule that the grid's vias refer to in the DEF.
set pdk_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set cell_lib_slow $pdk_ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set macro_masters {
  RM_IHPSG13_2P_512x16_c2_bm_bist
  RM_IHPSG13_1P_256x16_c2_bm_bist
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
}
set macro_lefs [lmap master $macro_masters {
  expr {[file exists $platform/lef/$master.lef] ? "$platform/lef/$master.lef" : "$pdk_ref/sg13g2_sram/lef/$master.lef"}
}]
set macro_libs_slow [lmap master $macro_masters { string cat $pdk_ref/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib }]
set site CoreSite
set wire_rc $platform/setRC.tcl

# Cells kept out of synthesis and repair
# Scan flops come in by the scan swap. The plain clock gate stays out, since every gate of the RTL is the
# scan-enabled sg13g2_slgcp_1.
set dont_use_cells {
  sg13g2_sdf*
  sg13g2_lgcp_1
  sg13g2_antennanp
  sg13g2_fill_*
  sg13g2_decap_*
  sg13g2_sighold
  sg13g2_ebufn_*
  sg13g2_einvn_*
}

# Scan twins of the flip-flops
set scan_twins {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

# Floorplan
# The outline was frozen at RTL freeze (2,878.08 x 1,795.50 um), so the core is a fixed number of rows and
# sites, and the cells must fit under the utilization ceiling.
set core_rows 469
set core_sites 5954
set core_margin_x 10.08
set core_margin_y 11.34
set utilization_max 0.63
set macro_halo 20.0
set macro_gap 20.0
set channel_min 100.0
set channel_max 150.0
set lane_row_gap 20.0
set egress_strip 250.0

# Pins, in their order along each edge
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
set pins_west {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tready}
set pins_east {eg_req eg_req_cell[*] eg_req_slot[*] eg_req_cfn[*] eg_valid eg_first eg_last eg_data[*] eg_tfci[*] eg_error}
set pins_north {clk rst_n jtag_* scan_en scan_mode scan_in[*] scan_out[*]}

# Routing layers
set signal_layer_top Metal5
set route_layer_bottom Metal2

# Power grid
set supply_layer_top TopMetal1
set strap_width 16.0
set strap_pitch 100.0
set metal5_strap_width 1.4
set metal5_strap_pitch 22.68
set macro_grid_halo 2.0
set macro_strap_width 2.0
set macro_strap_pitch 16.0
set tap_length 20.0

# Placement
# The longest wire that the placement's design repair leaves without a buffer, in um (flow/place.tcl says why)
set place_density 0.62
set place_max_wire 400.0

# Scan
set clk_chains 8
set scan_band 40.0
set sync_first_stage {*.meta_q*}
set scan_out_gate {u_scan_out.g_bit\[%d\].u_and}
