# Synthesis of aracari_lzc, b1024 derivative

lassign $argv output_dir
set sources [lrange $argv 1 end]
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_masters {
    RM_IHPSG13_1P_1024x64_c2_bm_bist
    RM_IHPSG13_1P_256x64_c2_bm_bist
    RM_IHPSG13_1P_256x32_c2_bm_bist
}
set_thread_count 4

# Read the slow corner, cells first, then the macros
read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master $sram_masters {
    read_liberty $sram_dir/lib/${master}_slow_1p08V_125C.lib
}
read_lef -tech $platform_dir/lef/sg13g2_tech.lef
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dfrbpq_2 sg13g2_sdfrbp_* sg13g2_sdfrbpq_* sg13g2_dlygate*}

# Keep every register under its own name, in its own polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# Group the cells by module for the unit sizes, still optimising over the borders as the flat run does
set by_unit [expr {[info exists ::env(SYNTH_BY_UNIT)] && $::env(SYNTH_BY_UNIT)}]
if {$by_unit} {
    set_keep_hierarchy -all -across
}

# Read the design
read_rtl -top aracari_lzc $sources
link_design aracari_lzc

# Read the constraints, scan pins free
set sdc_mode func
read_sdc -read_dir /opt/signoff b1024/constraints/aracari_lzc.sdc

# Synthesize
if {$by_unit} {
    synthesize
} else {
    synthesize -stages $output_dir/stages
}
report_results > $output_dir/results.txt
report_cell_usage > $output_dir/cells.txt

# Write the netlist, unless the run is for the unit sizes
if {!$by_unit} {
    report_checks -path_count 5 > $output_dir/paths.txt
    write_netlist $output_dir/aracari_lzc.v
}
