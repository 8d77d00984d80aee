# Hold repair on the routed layout

source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] reports.tcl]
set output_dir $::env(STAGE_OUTPUT_DIR)
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Time the extracted wires at both corners
read_corner_parasitics $output_dir
report_corners $output_dir hold routed
set cells_before [llength [get_cells *]]

# Repair hold at the fast corner while setup is read at the slow one, on the extracted wires
# Plain buffers are kept out, so that hold is padded with delay cells, and the tool's own options keep the
# repair to the ends under the margin and the placed cells where they are. With neither, the repair strung
# chains of the smallest buffer, 1,002 cells for 114 ends, and with only the two smallest kept out it took
# the next, 93 of them. Only the new cells and the nets that they cut are routed again.
global_route -start_incremental
set_dont_use [concat $dont_use_cells $routed_hold_dont_use]
set tool_options [expr {[info exists ::env(ROUTED_HOLD_OPTIONS)] ? $::env(ROUTED_HOLD_OPTIONS) : ""}]
repair_timing -hold -hold_margin $routed_hold_margin -setup_margin $routed_setup_margin {*}$tool_options
detailed_placement
check_placement -verbose
file delete -force $output_dir/congestion.rpt
global_route -end_incremental -congestion_report_file $output_dir/congestion.rpt
set overflow [count_matches $output_dir/congestion.rpt {violation type}]
puts "hold: [expr {[llength [get_cells *]] - $cells_before}] cells added, $overflow gcell edges over capacity"
if {$overflow > 0} {
    error "hold: the incremental global route overflows, see $output_dir/congestion.rpt"
}

# Route the changed nets in detail
detailed_route -output_drc $output_dir/drc.rpt -droute_end_iter $route_end_iteration -verbose 1

# Stop on antenna or routing rule violations
set antenna_count [check_antennas -report_file $output_dir/antenna.rpt]
file delete -force $output_dir/drc_check.rpt
detailed_route -check_only -output_drc $output_dir/drc_check.rpt
set drc_count [count_matches $output_dir/drc_check.rpt {violation type}]
puts "hold: $antenna_count antenna violations, $drc_count routing rule violations"
if {$antenna_count > 0 || $drc_count > 0} {
    error "hold: the repaired layout breaks antenna or routing rules"
}

# Save before extraction, which drops the router's patches
global_connect
write_db $output_dir/aracari_lzc.odb
write_def $output_dir/aracari_lzc.def
write_verilog $output_dir/aracari_lzc.v

# Time the extracted wires again
read_corner_parasitics $output_dir
report_corners $output_dir hold repaired
report_check_types -max_slew -max_capacitance -max_fanout
report_design_area
