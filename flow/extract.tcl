# Hand-off parasitics

source [file join [file dirname [info script]] open.tcl]
set output_dir $::env(STAGE_OUTPUT_DIR)

# Extract the final wires and write them for chip integration
extract_parasitics -ext_model_file $rcx_rules
write_spef $output_dir/aracari_lzc.spef
puts "extract: [file size $output_dir/aracari_lzc.spef] bytes of parasitics"
