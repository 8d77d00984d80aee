# Metal-only ECO of the held BUDGET write

source [file join [file dirname [info script]] .. flow open.tcl]
source [file join [file dirname [info script]] .. flow reports.tcl]
source [file join [file dirname [info script]] settings.tcl]
set output_dir $::env(STAGE_OUTPUT_DIR)
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers

proc find_instance {name master} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no cell $name"
    }
    if {[[$inst getMaster] getName] ne $master} {
        error "eco: $name is [[$inst getMaster] getName], not $master"
    }
    return $inst
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco: [$inst getName]/$pin is not connected"
    }
    return $net
}

proc driver_of {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return [$term getInst]
        }
    }
    error "eco: net [$net getName] has no driver"
}

proc location {inst} {
    lmap value [$inst getLocation] {expr {$value / 1000.0}}
}

# Find the spares, each input still on a spare tie-low net, which loses those pins
set send_or [find_instance $eco_send_or sg13g2_or2_1]
set ready_nand [find_instance $eco_ready_nand sg13g2_nand2_1]
set next_nand [find_instance $eco_next_nand sg13g2_nand2_1]
set next_inv [find_instance $eco_next_inv sg13g2_inv_1]
set spare_pins [list $send_or A $send_or B $ready_nand A $ready_nand B $next_nand A $next_nand B $next_inv A]
set tie_nets {}
foreach {spare pin} $spare_pins {
    set tie_net [pin_net $spare $pin]
    if {![string match spare_*_tielo_*_net [$tie_net getName]]} {
        error "eco: [$spare getName]/$pin is not on a spare tie-low net"
    }
    lappend tie_nets $tie_net
}
set tie_nets [lsort -unique $tie_nets]

# Find the send strobe, a NAND2 of the complements of budget_done and of the resend strobe
set reset_flop [find_instance $eco_reset_flop sg13g2_sdfrbpq_1]
set ready_flop [find_instance $eco_ready_flop sg13g2_sdfrbpq_1]
set hold_gate [find_instance $eco_hold_gate sg13g2_slgcp_1]
set reset_net [pin_net $reset_flop Q]
set send_net [pin_net $hold_gate GATE]
set send_nand [driver_of $send_net]
if {[[$send_nand getMaster] getName] ne "sg13g2_nand2_1"} {
    error "eco: [$send_net getName] is driven by [[$send_nand getMaster] getName], not a NAND2"
}
set done_net [pin_net $send_nand $eco_send_nand_pin]

# Find the ready register's next state, an A221OI with the register's own output on A2. The register keeps
# the complement of ahb_hreadyout, since it resets to 0.
set ready_net [pin_net $ready_flop Q]
set next_net [pin_net $ready_flop D]
set next_gate [driver_of $next_net]
if {[[$next_gate getMaster] getName] ne "sg13g2_a221oi_1" || [pin_net $next_gate A2] ne $ready_net} {
    error "eco: [$next_net getName] is not an A221OI with the register's output on A2"
}
foreach inst [list $send_or $ready_nand $next_nand $next_inv $send_nand $next_gate $reset_flop $ready_flop $hold_gate] {
    puts "eco: [$inst getName] at [location $inst] um"
}
puts "eco: send strobe [$send_net getName], its budget_done term [$done_net getName], core_reset_q [$reset_net getName]"
puts "eco: ready register output [$ready_net getName], next state [$next_net getName]"

# Rewire: the send strobe takes budget_done only while the core is not seen in reset (its term becomes
# NOT budget_done OR core_reset_q), and the ready register is set, which raises ahb_hreadyout, in a held cycle
# once the core is seen in reset (its next state ANDed with NOT(core_reset_q AND held))
foreach net [concat $tie_nets [list $done_net $next_net]] {
    $net setDoNotTouch 0
}
foreach spare [list $send_or $ready_nand $next_nand $next_inv] {
    $spare setDoNotTouch 0
}
foreach {spare pin} $spare_pins {
    [$spare findITerm $pin] disconnect
}
[$send_nand findITerm $eco_send_nand_pin] disconnect
[$ready_flop findITerm D] disconnect

set new_send_net [odb::dbNet_create $block $eco_send_net]
set new_ready_net [odb::dbNet_create $block $eco_ready_net]
set new_next_net [odb::dbNet_create $block $eco_next_net]
set new_flop_net [odb::dbNet_create $block $eco_flop_net]
[$send_or findITerm A] connect $done_net
[$send_or findITerm B] connect $reset_net
[$send_or findITerm X] connect $new_send_net
[$send_nand findITerm $eco_send_nand_pin] connect $new_send_net
[$ready_nand findITerm A] connect $reset_net
[$ready_nand findITerm B] connect $ready_net
[$ready_nand findITerm Y] connect $new_ready_net
[$next_nand findITerm A] connect $next_net
[$next_nand findITerm B] connect $new_ready_net
[$next_nand findITerm Y] connect $new_next_net
[$next_inv findITerm A] connect $new_next_net
[$next_inv findITerm Y] connect $new_flop_net
[$ready_flop findITerm D] connect $new_flop_net

# Take the wires off the nets that lost a pin; the nets that only gained one keep their wires and gain a branch
set rerouted [concat $tie_nets [list $done_net $next_net]]
foreach net $rerouted {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set touched [concat $rerouted [list $reset_net $ready_net $new_send_net $new_ready_net $new_next_net $new_flop_net]]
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

# Keep the new wires off the held masks, but where the kept wires of the touched nets lie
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
# The router's count here includes every held wire under the blockages; the finish stage checks the spliced
# layout without them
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
