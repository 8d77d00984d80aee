# Placement report

source [file join [file dirname [info script]] open.tcl]
set output_dir $::env(STAGE_OUTPUT_DIR)
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
estimate_parasitics -placement

# Time setup at the slow corner, with the constraints' derates
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew capacitance fanout} > $output_dir/setup.txt
report_checks -path_delay max -scenes slow -group_path_count 1 -format end
report_worst_slack -max -digits 3
report_tns -digits 3

# Check the electrical limits
report_check_types -max_slew -max_capacitance -max_fanout

# Estimate the congestion
global_route -allow_congestion -congestion_report_file $output_dir/congestion.rpt
report_wire_length -global_route -summary

# Count the cells and the utilization
report_cell_usage
report_design_area
