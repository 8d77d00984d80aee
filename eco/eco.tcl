# Metal-only ECO of the root gate's test enable

source [file join [file dirname [info script]] .. flow open.tcl]
source [file join [file dirname [info script]] .. flow reports.tcl]
source [file join [file dirname [info script]] settings.tcl]
set output_dir $::env(STAGE_OUTPUT_DIR)
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers

# Find the spare cells and the gate by name
proc find_instance {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no cell $name"
    }
    return $inst
}
set mux [find_instance $eco_mux]
set tie_high [find_instance $eco_tie_high]
set gate [find_instance $eco_gate]
if {[[$mux getMaster] getName] ne "sg13g2_mux2_1" || [[$tie_high getMaster] getName] ne "sg13g2_tiehi"} {
    error "eco: $eco_mux or $eco_tie_high is not the spare cell it should be"
}
set gate_pin [$gate findITerm $eco_gate_pin]
set scan_mode_net [[$block findBTerm scan_mode] getNet]
set scan_enable_net [$gate_pin getNet]
set tie_high_net [[$tie_high findITerm L_HI] getNet]
foreach pin {A0 A1 S} {
    set tie_net [[$mux findITerm $pin] getNet]
    if {$tie_net eq "NULL" || ![string match spare_*_tielo_*_net [$tie_net getName]]} {
        error "eco: $eco_mux/$pin is not on a spare tie-low net"
    }
    lappend tie_low_nets $tie_net
}
set tie_low_nets [lsort -unique $tie_low_nets]
puts "eco: $eco_mux at [lmap value [$mux getLocation] {expr {$value / 1000.0}}] um, $eco_gate at [lmap value [$gate getLocation] {expr {$value / 1000.0}}] um"
puts "eco: $eco_gate/$eco_gate_pin is on [$scan_enable_net getName]"

# Rewire the spare mux as an OR of scan_en and scan_mode, with scan_mode selecting the tie-high input
foreach net [concat $tie_low_nets [list $tie_high_net $scan_enable_net]] {
    $net setDoNotTouch 0
}
$mux setDoNotTouch 0
foreach pin {A0 A1 S} {
    [$mux findITerm $pin] disconnect
}
$gate_pin disconnect
set eco_net [odb::dbNet_create $block $eco_net_name]
[$mux findITerm X] connect $eco_net
$gate_pin connect $eco_net
[$mux findITerm S] connect $scan_mode_net
[$mux findITerm A0] connect $scan_enable_net
[$mux findITerm A1] connect $tie_high_net

# Take the wires off the nets whose pins changed, except scan_mode, which keeps its wires and gains a branch
set rerouted [concat $tie_low_nets [list $tie_high_net $scan_enable_net]]
foreach net $rerouted {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set touched [concat $rerouted [list $scan_mode_net $eco_net]]
set touched_names [lmap net $touched {$net getName}]
write_def $output_dir/patched.def
write_verilog $output_dir/aracari_lzc.v

# Hold every other net's wires in place as special wires, so that the router can neither move nor reroute them
# The router otherwise moves neighbours to make way for the new wires. Only the DEF of this session is used,
# for the wires of the touched nets.
proc hold_wires {net} {
    set wire [$net getWire]
    set special [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            odb::dbSBox_create $special $via {*}[$shape getViaXY] NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
}
set held_nets {}
foreach net [$block getNets] {
    if {[$net getName] in $touched_names || [$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
    }
    hold_wires $net
    lappend held_nets $net
}
puts "eco: [llength $held_nets] nets held as special wires"

# Keep the new wires off the masks above the ECO's layers, but where scan_mode's own wires lie
# Held wires sit under these blockages, which only the touched nets see.
proc boxes_of {net layer_names} {
    set found {}
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            set layers [list [$via getTopLayer] [$via getBottomLayer]]
        } else {
            set layers [list [$shape getTechLayer]]
        }
        foreach layer $layers {
            if {[$layer getName] in $layer_names} {
                lappend found [list [$layer getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    return $found
}
proc block_outside {layer_name holes} {
    set die [$::block getDieArea]
    set xs [list [$die xMin] [$die xMax]]
    set ys [list [$die yMin] [$die yMax]]
    foreach hole $holes {
        lassign $hole x0 y0 x1 y1
        lappend xs $x0 $x1
        lappend ys $y0 $y1
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set count 0
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            set x0 [lindex $xs $i]
            set x1 [lindex $xs [expr {$i + 1}]]
            set y0 [lindex $ys $j]
            set y1 [lindex $ys [expr {$j + 1}]]
            set inside 0
            foreach hole $holes {
                lassign $hole hx0 hy0 hx1 hy1
                if {$x0 >= $hx0 && $x1 <= $hx1 && $y0 >= $hy0 && $y1 <= $hy1} {
                    set inside 1
                    break
                }
            }
            if {!$inside} {
                odb::dbObstruction_create $::block $layer $x0 $y0 $x1 $y1
                incr count
            }
        }
    }
    return $count
}
set clearance [expr {round($eco_blockage_clearance * [$block getDbUnitsPerMicron])}]
foreach layer_name $eco_held_layers {
    set holes {}
    foreach net $touched {
        if {[$net getWire] eq "NULL"} {
            continue
        }
        foreach box [boxes_of $net [list $layer_name]] {
            lassign $box - x0 y0 x1 y1
            lappend holes [list [expr {$x0 - $clearance}] [expr {$y0 - $clearance}] [expr {$x1 + $clearance}] [expr {$y1 + $clearance}]]
        }
    }
    puts "eco: $layer_name blocked in [block_outside $layer_name $holes] boxes around [llength $holes] shapes of the touched nets"
}

# Route the touched nets
file delete -force $output_dir/congestion.rpt
global_route -congestion_report_file $output_dir/congestion.rpt -verbose
set overflow [count_matches $output_dir/congestion.rpt {violation type}]
if {$overflow > 0} {
    error "eco: the global route of the touched nets overflows, see $output_dir/congestion.rpt"
}
detailed_route -output_drc $output_dir/drc.rpt -droute_end_iter $route_end_iteration -verbose 1

# Drop the held wires again, since a DEF can't hold some of them as special wires, and write the touched nets
foreach net $held_nets {
    foreach special [$net getSWires] {
        odb::dbSWire_destroy $special
    }
    $net clearSpecial
}
write_def $output_dir/routed.def
set file [open $output_dir/touched.txt w]
puts $file [join $touched_names "\n"]
close $file
puts "eco: touched nets $touched_names"
