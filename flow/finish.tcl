# Finish

source [file join [file dirname [info script]] open.tcl]
set output_dir $::env(STAGE_OUTPUT_DIR)
set_routing_layers -signal $signal_layers

# Fill the rows
filler_placement $fill_cells
global_connect
check_placement -verbose

# Check the supplies
check_power_grid -net VDD
check_power_grid -net VSS

# Save the final layout and netlist
write_db $output_dir/aracari_lzc.odb
write_def $output_dir/aracari_lzc.def
write_verilog $output_dir/aracari_lzc.v

# Write the abstract
write_abstract_lef -bloat_occupied_layers $output_dir/aracari_lzc.lef
