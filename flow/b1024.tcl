# b1024 derivative: settings that replace the standard's

# Design and kit
set sram_masters {
    RM_IHPSG13_1P_1024x64_c2_bm_bist
    RM_IHPSG13_1P_256x64_c2_bm_bist
    RM_IHPSG13_1P_256x32_c2_bm_bist
}
set slow_libs [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set fast_libs [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach master $sram_masters {
    lappend slow_libs $sram_dir/lib/${master}_slow_1p08V_125C.lib
    lappend fast_libs $sram_dir/lib/${master}_fast_1p32V_m55C.lib
}

# Floorplan: outline
set die_width 1020.0
set die_height [expr {1.5 * $die_width}]
set target_utilization 0.71
set utilization_tolerance 0.03

# Floorplan: macro column, south to north
# Both 1024-word macros face the one bank channel, which holds the store's port registers, its read registers,
# the arbitration and the lifting port. The channel is 200 um high and the coder channel 140 um, because the lifting
# engine reads and writes only the store, and the space beside the store is where its overflow from the narrow
# strip belongs. The markers and maxima face the coder channel above them.
set macro_column {
    {W0       *store.W0.*    RM_IHPSG13_1P_1024x64_c2_bm_bist MX 200}
    {W1       *store.W1.*    RM_IHPSG13_1P_1024x64_c2_bm_bist R0 20}
    {markers  *markers*      RM_IHPSG13_1P_256x64_c2_bm_bist  MX 140}
    {maxima   *maxima*       RM_IHPSG13_1P_256x32_c2_bm_bist  R0 0}
}

# Floorplan: the bank channel between these two macros, and the rows of read selects in its middle, one for each
# requester that takes read data
set store_channel {W0 W1}
set read_select_rows 2

# Floorplan: pins
# The west pins keep the hub's pitch, centred on the column, and the south pins are centred in the strip
set west_pin_pitch 6.3
set south_pin_low {}

# Placement
set place_density 0.60

# Spare cells: the south and north regions and the two channels, the grid over the strip, four units and the root
# gate
set spare_clusters 21

# SRAM clock leads at the slow corner
# The 1024-word macros give read data 0.86 ns later than the 512-word ones, which the longer period more than
# covers, so their read path meets setup without a lead. They are still clocked ahead of their registers, as the
# 256-word macros are, because their input hold rests on the lead.
set sram_lead_limits {
    RM_IHPSG13_1P_1024x64_c2_bm_bist {0.0 4.0}
    RM_IHPSG13_1P_256x64_c2_bm_bist {0.0 4.0}
    RM_IHPSG13_1P_256x32_c2_bm_bist {0.0 4.0}
}
