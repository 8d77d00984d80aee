# Placement

source [file join [file dirname [info script]] open.tcl]
set output_dir $::env(STAGE_OUTPUT_DIR)
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Place roughly, to stitch the chains by location
global_placement -density $place_density -random_seed $place_seed -skip_routability
source [file join [file dirname [info script]] scan_stitch.tcl]

# Buffer the ports and place again with the chains and timing
buffer_ports -inputs -outputs
global_placement -incremental -timing_driven -density $place_density -random_seed $place_seed

# Put the root gate beside the clk pin, so that the core clock's whole tree lies behind it
set block [ord::get_db_block]
set root_gates [lsearch -all -inline [lmap inst [$block getInsts] {$inst getName}] $core_clock_gate]
if {[llength $root_gates] != 1} {
    error "place: [llength $root_gates] instances match the root gate $core_clock_gate"
}
set root_gate [$block findInst [lindex $root_gates 0]]
set pin_box [[$block findBTerm clk] getBBox]
set core_box [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
$root_gate setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] \
    [expr {[$core_box yMin] + round($root_gate_offset * $dbu)}]
puts [format "place: root gate %s at (%.2f %.2f)" [$root_gate getName] \
    [expr {[lindex [$root_gate getLocation] 0] / double($dbu)}] [expr {[lindex [$root_gate getLocation] 1] / double($dbu)}]]

# Add the spare cells, once the logic has its places
source [file join [file dirname [info script]] spares.tcl]

# Repair slew, load and fan-out, scan_en's tree among them
estimate_parasitics -placement
repair_design -slew_margin $place_slew_margin -cap_margin $place_slew_margin

# Repair setup on the placed wires, so that the tree starts from met paths
repair_timing -setup -setup_margin 0.1 -sequence "unbuffer,sizeup,swap,buffer,vt_swap,clone,split"

# Legalize
detailed_placement
improve_placement
check_placement -verbose

# Connect the supplies of new cells and check the grid
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# Report
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

# Save
write_db $output_dir/aracari_lzc.odb
write_def $output_dir/aracari_lzc.def
write_verilog $output_dir/aracari_lzc.v
