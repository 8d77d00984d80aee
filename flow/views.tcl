# Timing views

source [file join [file dirname [info script]] settings.tcl]
set corner $::env(VIEW_CORNER)
set output_dir $::env(STAGE_OUTPUT_DIR)
set_thread_count $threads

# Read one corner alone, so that no view takes another corner's delays
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef $sram_dir/lef/$master.lef
}
foreach lib [set ${corner}_libs] {
    read_liberty $lib
}
read_db $::env(STAGE_INPUT_DB)

# Read the stand-alone functional constraints without the input drivers, which the model would count into every arc
set stream [open $::env(STAGE_SDC)]
set constraints [read $stream]
close $stream
regsub -all -line {^set_driving_cell .*$} $constraints "" constraints
set view_sdc $output_dir/aracari_lzc_$corner.sdc
set stream [open $view_sdc w]
puts -nonewline $stream $constraints
close $stream
read_sdc $view_sdc
source $rc_file

# Time the extracted wires
extract_parasitics -for_timing -ext_model_file $rcx_rules
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Write the model
write_timing_model -library_name aracari_lzc_$corner $output_dir/aracari_lzc_$corner.lib
puts "views: wrote $output_dir/aracari_lzc_$corner.lib"
