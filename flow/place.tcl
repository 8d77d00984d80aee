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

# Put the root gate at the centre of the clock pins behind it, where the tree stage would move it, and fix it
# there, so that the spares placed next can stand beside it
set block [ord::get_db_block]
set root_gates [lsearch -all -inline [lmap inst [$block getInsts] {$inst getName}] $core_clock_gate]
if {[llength $root_gates] != 1} {
    error "place: [llength $root_gates] instances match the root gate $core_clock_gate"
}
set root_gate [$block findInst [lindex $root_gates 0]]
set dbu [$block getDbUnitsPerMicron]
set sum_x 0
set sum_y 0
set sinks 0
set pending [list [[$root_gate findITerm GCLK] getNet]]
while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach term [$net getITerms] {
        set inst [$term getInst]
        if {[$term isOutputSignal]} {
            continue
        }
        if {[[$inst getMaster] getName] in $clock_gate_cells} {
            lappend pending [[$inst findITerm GCLK] getNet]
            continue
        }
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
        incr sinks
    }
}
if {$sinks == 0} {
    error "place: no clock pin behind the root gate [$root_gate getName]"
}
set centre_x [expr {$sum_x / $sinks}]
set centre_y [expr {$sum_y / $sinks}]

# Step west from the centre to the first site clear of the macros, their halos and the placement blockages
set blocked {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set halo [expr {round($macro_halo * $dbu)}]
        lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set width [[$root_gate getMaster] getWidth]
set height [[$root_gate getMaster] getHeight]
set placed 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {$centre_y < [$box yMin] || $centre_y >= [$box yMax]} {
        continue
    }
    set pitch [[$row getSite] getWidth]
    lassign [$row getOrigin] row_x row_y
    for {set site [expr {round(($centre_x - $row_x) / double($pitch))}]} {$site >= 0} {incr site -1} {
        set x [expr {$row_x + $site * $pitch}]
        set clear 1
        foreach area $blocked {
            lassign $area left bottom right top
            if {$x < $right && $x + $width > $left && $row_y < $top && $row_y + $height > $bottom} {
                set clear 0
                break
            }
        }
        if {$clear} {
            $root_gate setOrient [$row getOrient]
            $root_gate setLocation $x $row_y
            set placed 1
            break
        }
    }
    break
}
if {!$placed} {
    error "place: no free site west of the clock pins' centre for the root gate"
}
$root_gate setPlacementStatus FIRM
puts [format "place: root gate %s at (%.2f %.2f), the centre of %d clock pins" [$root_gate getName] \
    [expr {[lindex [$root_gate getLocation] 0] / double($dbu)}] [expr {[lindex [$root_gate getLocation] 1] / double($dbu)}] $sinks]

# Add the spare cells, once the logic has its places
source [file join [file dirname [info script]] spares.tcl]

# Repair slew, load and fan-out, scan_en's tree among them
estimate_parasitics -placement
repair_design -slew_margin $place_slew_margin -cap_margin $place_slew_margin

# Repair setup on the placed wires, so that the tree starts from met paths
repair_timing -setup -setup_margin $place_setup_margin -sequence "unbuffer,sizeup,swap,buffer,vt_swap,clone,split"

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
