# Compact derivative: settings that replace the standard's

# Floorplan: outline
set die_width 1090.0
set die_height [expr {1.5 * $die_width}]
set target_utilization 0.66
set utilization_tolerance 0.03

# Floorplan: macro column, south to north
# The coder channel is 200 um high, 80 more than the standard's, because in the narrower strip the lifting engine
# overflows at mid-height into the bank channels. The wider channel gives it room beside the strip between the banks.
set macro_column {
    {bank0_sram0  *bank0*sram0*  RM_IHPSG13_1P_512x64_c2_bm_bist MX 140}
    {bank0_sram1  *bank0*sram1*  RM_IHPSG13_1P_512x64_c2_bm_bist R0 20}
    {markers      *markers*      RM_IHPSG13_1P_256x64_c2_bm_bist MX 200}
    {maxima       *maxima*       RM_IHPSG13_1P_256x32_c2_bm_bist R0 20}
    {bank1_sram0  *bank1*sram0*  RM_IHPSG13_1P_512x64_c2_bm_bist MX 140}
    {bank1_sram1  *bank1*sram1*  RM_IHPSG13_1P_512x64_c2_bm_bist R0 0}
}

# Floorplan: pins
# The west pins keep the hub's pitch, centred on the column, and the south pins are centred in the strip
set west_pin_pitch 6.3
set south_pin_low {}

# Placement
set place_density 0.65
