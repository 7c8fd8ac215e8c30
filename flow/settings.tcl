# Layout settings

# Design
set design_name euraquilo_olt
set thread_count 4

# Kit views
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set kit_dir $::env(PDK_ROOT)/sky130A/libs.ref
set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set payload_macro sky130_sram_2kbyte_1rw1r_32x512_8
set node_macro sky130_sram_1kbyte_1rw1r_32x256_8
set macro_lefs [list \
    $kit_dir/sky130_sram_macros/lef/$payload_macro.lef \
    $kit_dir/sky130_sram_macros/lef/$node_macro.lef]
set cell_libs [dict create \
    slow $kit_dir/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
    fast $kit_dir/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib]
set macro_lib_names [list \
    ${payload_macro}_TT_1p8V_25C.lib \
    ${node_macro}_TT_1p8V_25C.lib]
set site_name unithd
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tie_cell sky130_fd_sc_hd__conb_1
set diode_cell sky130_fd_sc_hd__diode_2
set macro_antenna_gate_area 0.06
set dont_use_cells {
    sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_*
    sky130_fd_sc_hd__lpflow_*
}

# Floorplan
set start_utilization 0.45
set aspect_width 5.0
set aspect_height 4.0
set keepout_share 0.10
set keepout_margin 2.76
set core_margin_x 11.04
set core_margin_y 10.88
set macro_halo 20.0
set macro_channel 60.0
set routing_channel 40.0
set macro_top_pitch 6.9
set macro_top_offset 0.8
set tap_distance 14
# The outline is fixed at RTL freeze (2,048.38 x 1,640.16 um, solved from 326,760 um2 of
# cells), so later RTL changes move the start utilization. One point is about 7,300 um2.
set start_utilization_tolerance 0.01
set frozen_site_count 4405
set frozen_row_count 595
set placed_utilization_limit 0.55

# Regions, by instance name
set channel_prefix {g_channel[%d].u_channel.}
set band_units {u_aligner. u_decoder. u_framer.}
set shelf_height 30.0

# Pins
set pin_layer_horizontal met3
set pin_layer_vertical met2
set pin_edge_clearance 20.0
set readout_fields {ro_data ro_tag ro_last ro_half ro_valid ro_ready}
set register_port_pins {
    trig_cmd reg_req reg_write reg_addr reg_wdata reg_ack reg_rdata clk_reg rst_reg_n
}
set test_pins {test_mode scan_en scan_in scan_out}

# Power grid
set power_net VDD
set ground_net VSS
set rail_width 0.48
set vertical_strap_layer met4
set vertical_strap_width 1.6
set vertical_strap_pitch 27.14
set vertical_strap_offset 13.57
set horizontal_strap_layer met5
set horizontal_strap_width 1.6
set horizontal_strap_pitch 27.2
set horizontal_strap_offset 13.6
set supply_pin_length 4.0

# Scan
# Seven line chains and one register chain. The line chains were lengthened from 1,000 to
# 1,020 flops when the grant record grew to 17 entries, and to 1,030 when the aligners took
# their tag stages, which keeps the scan ports as they are.
set scan_chain_count 8
set scan_chain_limit 1030
set register_chain 7
set line_clock_port clk_line
set register_clock_port clk_reg
set scan_enable_port scan_en
set scan_bin_width 40.0
set buffer_masters {
    sky130_fd_sc_hd__buf_* sky130_fd_sc_hd__bufbuf_* sky130_fd_sc_hd__bufinv_* sky130_fd_sc_hd__inv_*
    sky130_fd_sc_hd__clkbuf_* sky130_fd_sc_hd__clkinv_* sky130_fd_sc_hd__clkinvlp_*
    sky130_fd_sc_hd__clkdlybuf4s* sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal*
}
set clock_gate_masters {sky130_fd_sc_hd__sdlclkp_* sky130_fd_sc_hd__dlclkp_*}

# Spares
# Cluster points are offered every few row levels, and the cover plans with a reach shortened
# by the spread of a cluster's cells around its point.
set spare_reach 150.0
set spare_spread 6.0
set spare_point_pitch 10.0
set spare_point_levels 4
set spare_mix {
    flop sky130_fd_sc_hd__sdfrtp_1 1
    icg sky130_fd_sc_hd__sdlclkp_1 1
    buf sky130_fd_sc_hd__buf_8 1
    mux2 sky130_fd_sc_hd__mux2_2 1
    xor2 sky130_fd_sc_hd__xor2_1 1
    and2 sky130_fd_sc_hd__and2_1 1
    or2 sky130_fd_sc_hd__or2_2 1
    nand2 sky130_fd_sc_hd__nand2_1 1
    nor2 sky130_fd_sc_hd__nor2_1 1
    inv sky130_fd_sc_hd__inv_2 2
}

# Placement
set signal_layers met1-met4
set clock_layers met3-met4
set place_density 0.50
set band_density_limit 0.60

# Clock tree
set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_root_buffer sky130_fd_sc_hd__clkbuf_16
set clock_max_skew 0.2
set hold_margin 0.1
# Hold repair adds this much at the SRAM clock pins, so that hold into the macros stays above
# the specification's +0.135 ns at ff, which rests on their typical-only views
set macro_hold_margin 0.2
set macro_hold_floor 0.135

# Global route
# The placer reads these adjustments too and then swells cells, so they are set for
# global routing alone.
set layer_adjustments {met1 0.45 met2 0.35 met3 0.1 met4 0.1}
set antenna_ratio_margin 30

# Finish
set fill_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
set layout_technology $platform_dir/sky130hd.lyt
set cell_gds $platform_dir/gds/sky130_fd_sc_hd.gds
set macro_gds [list \
    $kit_dir/sky130_sram_macros/gds/$payload_macro.gds \
    $kit_dir/sky130_sram_macros/gds/$node_macro.gds]

set rule_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set extraction_rules [dict create \
    slow $rule_dir/rules.openrcx.sky130A.max.calibre \
    fast $rule_dir/rules.openrcx.sky130A.min.calibre \
    typical $rule_dir/rules.openrcx.sky130A.nom.calibre]
set via_resistances {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}

# Report
set report_unit_paths 5
