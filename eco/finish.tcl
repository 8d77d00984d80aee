# Checks and views of the ECO's layout

source [file join [file dirname [info script]] .. flow libraries.tcl]
source [file join [file dirname [info script]] .. flow reports.tcl]
set output_dir $::env(STAGE_OUTPUT_DIR)

# Read the spliced layout
read_def $::env(ECO_DEF)
set_routing_layers -signal $signal_layers

# Stop on antenna or routing rule violations
set antenna_count [check_antennas -report_file $output_dir/antenna.rpt]
file delete -force $output_dir/drc_check.rpt
detailed_route -check_only -output_drc $output_dir/drc_check.rpt
set drc_count [count_matches $output_dir/drc_check.rpt {violation type}]
puts "eco: $antenna_count antenna violations, $drc_count routing rule violations"
if {$antenna_count > 0 || $drc_count > 0} {
    error "eco: the ECO's layout breaks antenna or routing rules"
}

# Check the supplies
check_power_grid -net VDD
check_power_grid -net VSS

# Save the final layout, netlist and abstract
write_db $output_dir/aracari_lzc.odb
write_def $output_dir/aracari_lzc.def
write_verilog $output_dir/aracari_lzc.v
write_abstract_lef -bloat_occupied_layers $output_dir/aracari_lzc.lef
