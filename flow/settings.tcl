# Layout settings by stage

# Design and kit
set design aracari_lzc
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set sram_masters {
    RM_IHPSG13_1P_512x64_c2_bm_bist
    RM_IHPSG13_1P_256x64_c2_bm_bist
    RM_IHPSG13_1P_256x32_c2_bm_bist
}
set slow_libs [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set fast_libs [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach master $sram_masters {
    lappend slow_libs $sram_dir/lib/${master}_slow_1p08V_125C.lib
    lappend fast_libs $sram_dir/lib/${master}_fast_1p32V_m55C.lib
}
set rc_file $platform_dir/setRC.tcl
set threads 4
set signal_layers Metal1-Metal5
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Floorplan: outline
set die_width 1200.0
set die_height [expr {1.5 * $die_width}]
set core_margin 20.16
set target_utilization 0.54
set utilization_tolerance 0.06
set site CoreSite
set row_height 3.78
set site_width 0.48

# Floorplan: macro column, south to north, as {name pattern, master, orientation, space above}
set macro_column {
    {bank0_sram0  *bank0*sram0*  RM_IHPSG13_1P_512x64_c2_bm_bist MX 140}
    {bank0_sram1  *bank0*sram1*  RM_IHPSG13_1P_512x64_c2_bm_bist R0 20}
    {markers      *markers*      RM_IHPSG13_1P_256x64_c2_bm_bist MX 120}
    {maxima       *maxima*       RM_IHPSG13_1P_256x32_c2_bm_bist R0 20}
    {bank1_sram0  *bank1*sram0*  RM_IHPSG13_1P_512x64_c2_bm_bist MX 140}
    {bank1_sram1  *bank1*sram1*  RM_IHPSG13_1P_512x64_c2_bm_bist R0 0}
}
set macro_halo 6.0
set macro_metal1_band 1.0
set pin_edge_blockage_width 30.0
set pin_edge_density 40
set column_edge_width 80.0
set column_edge_density 45
# An empty density leaves the bank channels beyond their mouths to the placer
set bank_channel_density {}
set channel_mouth_depth 60.0
set select_pitch_x 9.6
set select_row_step 3

# Floorplan: pins
set pin_file [file join [file dirname [info script]] pin_order.txt]
set west_pin_layer Metal3
set south_pin_layer Metal2
set pin_span_margin 60.0
# An empty pitch spreads the west pins over the column less the margin at each end; a pitch centres them on it
set west_pin_pitch {}
set pin_size {0.4 2.0}
# The standard's south pins stay where release 1.3's abstract has them; an empty value centres them in the strip
# between the pin-edge and column-edge bands
set south_pin_low 240.0

# Floorplan: power grid
set rail_width 0.44
set m5_strap_width 2.0
set m5_strap_spacing 2.0
set m5_strap_pitch 37.8
set tm1_strap_width 5.0
set tm1_strap_spacing 5.0
set tm1_strap_pitch 75.6
set rail_stack_columns 2
set sram_grid_halo_y 1.0

# Scan
set scan_chain_count 8
set scan_hclk_chains {7}
set scan_flops {sg13g2_sdfrbp_1 sg13g2_sdfrbpq_1 sg13g2_sdfbbp_1}

# Placement
set place_density 0.58
set place_seed 1

# Repair slew and load with room for sign-off's maximum RC, 1.12 times the nominal capacitance, and the detours of routing
set place_slew_margin 20

# Setup repair margins at placement, after the tree and on the global routes, as the specification derives them
set place_setup_margin 0.4

# Spare cells after placement: a cluster in each gap of the macro column, a grid over the logic strip, and one beside
# each unit named, its cells and counts as pairs
set spare_mix {
    sg13g2_inv_1 1 sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_a21oi_1 1 sg13g2_o21ai_1 1 sg13g2_mux2_1 1
    sg13g2_or2_1 1 sg13g2_buf_2 1 sg13g2_buf_8 1 sg13g2_sdfrbpq_1 1
}
set spare_strip_columns 2
set spare_strip_rows 6
set spare_units {u_control u_packer u_sequencer u_coder}
set spare_tie_fanout 8
set spare_root_offset 12.0
set spare_clusters 22

# Clock tree, fan-out held to the library's limit of 8
set clock_fanout_limit 8
set cts_cluster_size $clock_fanout_limit

# Name both families of tree cells, because the builder otherwise keeps to buffers alone on some placements, for a
# third more clock power. 100 rows between buffers is the distance that the builder keeps over the logic strip.
set cts_cells {
    sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
    sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16
}
set cts_buffer_distance 378.0
set cts_max_skew 0.15
set cts_buffer_pattern sg13g2_buf_*
set cts_inverter_pattern sg13g2_inv_*
set clock_gate_cells {sg13g2_slgcp_1}
set core_clock_gate u_core_gate.*
set sram_clock_lead 0.7
set sram_tap_reach 250.0

# SRAM clock leads at the slow corner, as the specification derives them: for each macro the least lead of its
# read registers, from the read path, and the most lead of its input registers, from the input paths and the
# bank gates' enables. The tree aims the margin above the least lead, with buffers ahead of the read
# registers' clock gate, a step at a time.
set sram_lead_limits {
    RM_IHPSG13_1P_512x64_c2_bm_bist {0.32 4.0}
    RM_IHPSG13_1P_256x64_c2_bm_bist {0.0 4.0}
    RM_IHPSG13_1P_256x32_c2_bm_bist {0.0 4.0}
}
set sram_lead_margin 0.5
set sram_delay_cell sg13g2_buf_2
set sram_delay_steps 8
set cts_setup_margin 0.3
set hold_margin 0.1
set sram_hold_extra 0.08

# Global routing
set layer_adjustments {Metal2 0.4 Metal3 0.3 Metal4 0.1 Metal5 0.15}
set route_setup_margin 0.1

# Antennas, detailed routing and extraction
set antenna_diode sg13g2_antennanp
set antenna_ratio_margin 30
set route_end_iteration 64
set rcx_rules $platform_dir/rcx_patterns.rules

# Hold repair on the routed layout
# The stage extracts as sign-off does, with the kit LEF's resistance and the capacitance scaled to each corner. On
# the binding hold path of the first layout with the root gate, that read 9 ps above sign-off, where the rules'
# resistance and nominal capacitance had read 25 ps above. At 7.142 ns the routed reading was 5 and 25 ps above
# sign-off's on two layouts, so the repair aims 50 ps past the 0.1 ns target, and keeps 0.5 ns of setup at the slow
# corner as the flow reads it.
set corner_capacitance_scale {slow 1.12 fast 0.88}
set routed_hold_margin 0.15
set routed_setup_margin 0.5
set routed_hold_dont_use {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# Fill, without decap cells
set fill_cells {sg13g2_fill_1 sg13g2_fill_2}

# Product: the standard, or the compact derivative, whose own settings replace some of the above
set product [expr {[info exists ::env(VARIANT)] ? $::env(VARIANT) : "standard"}]
if {$product ne "standard"} {
    source [file join [file dirname [info script]] $product.tcl]
}
