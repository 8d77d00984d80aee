# Spare cells for metal-only changes

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc spare_point {x y} {
    list [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
}

# Find the gaps of the macro column that hold logic: the south and north regions and the channels, each taller than
# a cluster's rows and the halos above and below it, which leaves out the gaps between macro backs
set cluster_cells 0
foreach {master_name count} $spare_mix {
    incr cluster_cells $count
}
set spare_gap_min [expr {2 * $macro_halo + ceil($cluster_cells / 4.0) * $row_height}]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
    }
}
set macro_boxes [lsort -integer -index 0 $macro_boxes]
set column_x [expr {([lindex $macro_boxes 0 2] + [$core xMax]) / 2}]
set gap_bottom [$core yMin]
set points {}
foreach box [concat $macro_boxes [list [list [$core yMax] [$core yMax] 0 0]]] {
    lassign $box bottom top
    if {$bottom - $gap_bottom >= $spare_gap_min * $dbu} {
        lappend points [list $column_x [expr {($gap_bottom + $bottom) / 2}] column]
    }
    set gap_bottom [expr {max($gap_bottom, $top)}]
}

# Spread a grid over the logic strip
set strip_left [$core xMin]
set strip_right [lindex $macro_boxes 0 2]
for {set column 0} {$column < $spare_strip_columns} {incr column} {
    for {set row 0} {$row < $spare_strip_rows} {incr row} {
        set x [expr {$strip_left + ($strip_right - $strip_left) * ($column + 0.5) / $spare_strip_columns}]
        set y [expr {[$core yMin] + ([$core yMax] - [$core yMin]) * ($row + 0.5) / $spare_strip_rows}]
        lappend points [list [expr {round($x)}] [expr {round($y)}] strip]
    }
}

# Add one beside each unit that a later change is most likely to touch, at its register nearest the centre
foreach unit $spare_units {
    set registers {}
    foreach inst [$block getInsts] {
        if {[string match "${unit}.*" [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
            lappend registers [$inst getLocation]
        }
    }
    if {[llength $registers] == 0} {
        error "spares: no register of $unit"
    }
    set sum_x 0
    set sum_y 0
    foreach location $registers {
        set sum_x [expr {$sum_x + [lindex $location 0]}]
        set sum_y [expr {$sum_y + [lindex $location 1]}]
    }
    set centre_x [expr {$sum_x / [llength $registers]}]
    set centre_y [expr {$sum_y / [llength $registers]}]
    set best ""
    set best_distance ""
    foreach location $registers {
        set distance [expr {abs([lindex $location 0] - $centre_x) + abs([lindex $location 1] - $centre_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $location
            set best_distance $distance
        }
    }
    lappend points [list {*}$best $unit]
}

# Add one beside the root gate, whose enable and test enable a later change may extend
lassign [$root_gate getLocation] root_x root_y
lappend points [list [expr {$root_x + round($spare_root_offset * $dbu)}] $root_y root]

# Collect the gated clock nets, with a register on each, so that a spare flop can join the nearest
set gated_clocks {}
foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [[$inst getMaster] getName] ni $scan_flops} {
        continue
    }
    set net [$clock_pin getNet]
    foreach term [$net getITerms] {
        if {[$term isOutputSignal] && [[[$term getInst] getMaster] getName] in $clock_gate_cells} {
            lappend gated_clocks [list {*}[$inst getLocation] $net]
            break
        }
    }
}

proc nearest_gated_clock {x y} {
    set best ""
    set best_distance ""
    foreach entry $::gated_clocks {
        lassign $entry flop_x flop_y net
        set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

# Tie a pin to the cluster's tie cell of that level, starting another once one drives its fan-out limit
proc tie_pin {term level cluster} {
    global tie_net tie_count
    set key $cluster,$level
    if {![info exists tie_net($key)] || [llength [$tie_net($key) getITerms]] > $::spare_tie_fanout} {
        set tie_count($key) [expr {[info exists tie_count($key)] ? $tie_count($key) + 1 : 0}]
        set name [format "spare_%02d_tie%s_%d" $cluster $level $tie_count($key)]
        set cell [odb::dbInst_create $::block [[ord::get_db] findMaster sg13g2_tie$level] $name]
        set tie_net($key) [odb::dbNet_create $::block ${name}_net]
        [$cell findITerm [expr {$level eq "lo" ? "L_LO" : "L_HI"}]] connect $tie_net($key)
        $cell setLocation {*}[[$term getInst] getLocation]
        $cell setPlacementStatus PLACED
    }
    $term connect $tie_net($key)
}

# Place the clusters: every input tied low, a flop's reset tied high and its clock on the nearest gated clock
set spare_count 0
set cluster 0
foreach point $points {
    lassign $point x y place
    set slot 0
    foreach {master_name count} $spare_mix {
        set master [[ord::get_db] findMaster $master_name]
        if {$master eq "NULL"} {
            error "spares: no cell $master_name"
        }
        for {set index 0} {$index < $count} {incr index} {
            set name [format "spare_%02d_%s_%d" $cluster [string range $master_name 7 end] $index]
            set cell [odb::dbInst_create $block $master $name]
            $cell setLocation [expr {$x + ($slot % 4) * 6 * $dbu}] [expr {$y + ($slot / 4) * round($row_height * $dbu)}]
            $cell setPlacementStatus PLACED
            foreach term [$cell getITerms] {
                set pin [$term getMTerm]
                if {[$pin getIoType] ne "INPUT" || [$pin getSigType] in {POWER GROUND}} {
                    continue
                }
                switch [$pin getName] {
                    CLK {$term connect [nearest_gated_clock $x $y]}
                    RESET_B {tie_pin $term hi $cluster}
                    default {tie_pin $term lo $cluster}
                }
            }
            incr slot
            incr spare_count
        }
    }
    puts [format "spares: cluster %02d at %.0f %.0f um, %s" $cluster [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $place]
    incr cluster
}
global_connect

# Keep the gates, ties and tie nets through repair; the flops stay free, because the tree rebuilds their clock nets
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [$inst findITerm CLK] eq "NULL"} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} {
        $net setDoNotTouch 1
    }
}
puts "spares: $spare_count spare cells in $cluster clusters"
