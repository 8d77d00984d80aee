# Routing

source [file join [file dirname [info script]] open.tcl]
set output_dir $::env(STAGE_OUTPUT_DIR)
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
source [file join [file dirname [info script]] reports.tcl]

# Give hold into the SRAMs more margin than the rest, because the wires' estimates read it better than extraction
set_clock_uncertainty -hold [expr {$hold_uncertainty + $sram_hold_extra}] [get_pins -hierarchical */A_CLK]

# Route globally, and stop on any gcell edge over its adjusted capacity
# The router writes no congestion report for a clean route, so an old one is removed first.
file delete -force $output_dir/congestion.rpt
global_route -congestion_report_file $output_dir/congestion.rpt -verbose
report_wire_length -global_route -summary
set overflow [count_matches $output_dir/congestion.rpt {violation type}]
puts "route: $overflow gcell edges over capacity after global routing"
if {$overflow > 0} {
    error "route: global routing overflows, see $output_dir/congestion.rpt"
}

# Time the global routes, and repair hold at both corners on them
estimate_parasitics -global_routing
report_corners $output_dir route global_route
global_route -start_incremental
repair_timing -setup_margin $route_setup_margin -hold_margin $hold_margin
detailed_placement
check_placement -verbose
file delete -force $output_dir/congestion_repair.rpt
global_route -end_incremental -congestion_report_file $output_dir/congestion_repair.rpt
set overflow [count_matches $output_dir/congestion_repair.rpt {violation type}]
puts "route: $overflow gcell edges over capacity after repair"

# Route every net again where the incremental route, which moves only the repaired nets, left an overflow
if {$overflow > 0} {
    file delete -force $output_dir/congestion_repair.rpt
    global_route -congestion_report_file $output_dir/congestion_repair.rpt -verbose
    set overflow [count_matches $output_dir/congestion_repair.rpt {violation type}]
    puts "route: $overflow gcell edges over capacity after routing every net again"
}
if {$overflow > 0} {
    error "route: global routing overflows after repair, see $output_dir/congestion_repair.rpt"
}
estimate_parasitics -global_routing
report_corners $output_dir route repaired_global_route

# Repair antennas on the global routes
repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
check_placement -verbose

# Route in detail
detailed_route -output_drc $output_dir/drc.rpt -droute_end_iter $route_end_iteration -verbose 1

# Check antennas and the router's rules
set antenna_count [check_antennas -report_file $output_dir/antenna.rpt]
puts "route: $antenna_count antenna violations"
file delete -force $output_dir/drc_check.rpt
detailed_route -check_only -output_drc $output_dir/drc_check.rpt
puts "route: [count_matches $output_dir/drc_check.rpt {violation type}] routing rule violations"

# Save before extraction, which drops the router's patches
global_connect
write_db $output_dir/aracari_lzc.odb
write_def $output_dir/aracari_lzc.def
write_verilog $output_dir/aracari_lzc.v

# Time the extracted wires, without the SRAMs' own margin
extract_parasitics -for_timing -ext_model_file $rcx_rules
set_clock_uncertainty -hold $hold_uncertainty [get_pins -hierarchical */A_CLK]
report_corners $output_dir route detailed_route
report_clock_skew -digits 3
report_check_types -max_slew -max_capacitance -max_fanout
report_design_area
