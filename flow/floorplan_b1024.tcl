# Floorplan of the b1024 derivative

source [file join [file dirname [info script]] open.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set output_dir $::env(STAGE_OUTPUT_DIR)

proc snap {value step} {
    expr {round(floor($value / $step + 1e-6)) * $step}
}

proc find_macro {block pattern master} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "floorplan: [llength $found] instances of $master match $pattern, one expected"
    }
    return [lindex $found 0]
}

# Check that no stray block is in the netlist
set block_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        incr block_count
    }
}
if {$block_count != [llength $macro_column]} {
    error "floorplan: $block_count macros in the netlist, [llength $macro_column] in the column"
}

# Make the outline and the rows
set core_llx [snap [expr {$core_margin + $site_width - 1e-3}] $site_width]
set core_lly [snap [expr {$core_margin + $row_height - 1e-3}] $row_height]
set core_width [snap [expr {$die_width - 2 * $core_llx}] $site_width]
set core_height [snap [expr {$die_height - 2 * $core_lly}] $row_height]
set core_urx [expr {$core_llx + $core_width}]
set core_ury [expr {$core_lly + $core_height}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_llx $core_lly $core_urx $core_ury]

# Make tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Derive the macro column
set column_height 0.0
set macro_area 0.0
foreach entry $macro_column {
    lassign $entry name pattern master orientation space
    set inst [find_macro $block $pattern $master]
    set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
    set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
    dict set column $name [list $inst $width $height $orientation $space]
    set column_height [expr {$column_height + $height + $space}]
    set macro_area [expr {$macro_area + $width * $height}]
}
set column_lly [snap [expr {$core_lly + ($core_height - $column_height) / 2}] $row_height]
set south_region [expr {$column_lly - $core_lly}]
set north_region [expr {$core_ury - $column_lly - $column_height}]

# Derive the utilization
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}
set core_area [expr {$core_width * $core_height}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
set width_at_target [expr {sqrt(($cell_area + $macro_area) / $target_utilization / 1.5) + 2 * $core_margin}]
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um at (%.2f %.2f)" \
    $die_width $die_height $core_width $core_height $core_llx $core_lly]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, utilization %.1f%% (target %.0f%%, die width %.0f um at target)" \
    $cell_area $macro_area [expr {100 * $utilization}] [expr {100 * $target_utilization}] $width_at_target]
puts [format "floorplan: macro column %.2f um high from y %.2f, south region %.2f um, north region %.2f um" \
    $column_height $column_lly $south_region $north_region]

# Place the macros against the east edge of the core
set y $column_lly
dict for {name entry} $column {
    lassign $entry inst width height orientation space
    set x [expr {$core_urx - $width}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts [format "floorplan: %-12s %-32s %s at (%.2f %.2f) to (%.2f %.2f)" \
        $name [$inst getName] $orientation $x $y [expr {$x + $width}] [expr {$y + $height}]]
    set y [expr {$y + $height + $space}]
}

# Keep rows out of the macros and their halos
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Keep cells out of the gaps between macro backs
dict for {name entry} $column {
    lassign $entry inst width height orientation space
    if {$space > 0 && $space <= 2 * $macro_halo + 10} {
        set box [$inst getBBox]
        set gap_lly [expr {double([$box yMax]) / $dbu}]
        set gap_llx [expr {double([$box xMin]) / $dbu - $macro_halo}]
        set blockage [create_blockage -region [list $gap_llx $gap_lly $core_urx [expr {$gap_lly + $space}]] -soft]
        puts [format "floorplan: soft blockage over the %.0f um gap above %s" $space $name]
    }
}

# Keep the density down along the west edge of the column, where the channels' buses turn north and south,
# and in the first part of each channel, where the units' registers meet the store's and the coder's buses
set column_width 0.0
dict for {name entry} $column {
    set column_width [expr {max($column_width, [lindex $entry 1])}]
}
set column_edge [expr {$core_urx - $column_width - $macro_halo}]
create_blockage -region [list [expr {$column_edge - $column_edge_width}] $column_lly \
    [expr {$column_edge + $channel_mouth_depth}] [expr {$column_lly + $column_height}]] -max_density $column_edge_density

# Leave the store's request selects to the placer. The coding side, the lifting engine and the loader each feed
# both macros' selects, so selects fixed at the channel's mouth would not narrow the bus that enters it.

# Fix the read selects in the middle of the bank channel, each under its bit's A_DOUT pins, or just east of the
# low-density mouth where the pin lies in it
# Both macros face the channel with their pins in the same order, so bit i of either macro's read register and the
# selects that take bit i of both can stand in one column. Left to the placer, the coding side's select stood in
# the coder channel beside its loads, so both macros' read data, 128 nets, ran past W1 and the markers along the
# east edge of the core and overflowed there.
proc read_register {macro bit} {
    set net [[$macro findITerm "A_DOUT\[$bit\]"] getNet]
    foreach term [$net getITerms] {
        if {[$term isInputSignal] && [[[$term getInst] getMaster] isSequential]} {
            return [$term getInst]
        }
    }
    error "floorplan: no register takes [$macro getName]/A_DOUT\[$bit\]"
}

proc loads_of {inst} {
    set loads {}
    foreach term [[[$inst findITerm Q] getNet] getITerms] {
        if {[$term isInputSignal]} {
            lappend loads [[$term getInst] getName]
        }
    }
    lsort -unique $loads
}

set below_macro [lindex [dict get $column [lindex $store_channel 0]] 0]
set above_macro [lindex [dict get $column [lindex $store_channel 1]] 0]
set channel_low [expr {double([[$below_macro getBBox] yMax]) / $dbu}]
set channel_high [expr {double([[$above_macro getBBox] yMin]) / $dbu}]
set middle_row [expr {round((($channel_low + $channel_high) / 2 - $core_lly) / $row_height) - 1}]
set macro_x [expr {double([[$below_macro getBBox] xMin]) / $dbu}]
set bits [llength [lsearch -all [lmap term [$below_macro getITerms] {[$term getMTerm] getName}] {A_DOUT*}]]
set select_count 0
set next_x [expr {$column_edge + $channel_mouth_depth + $site_width}]
for {set bit 0} {$bit < $bits} {incr bit} {
    set selects {}
    foreach name [loads_of [read_register $below_macro $bit]] {
        if {$name in [loads_of [read_register $above_macro $bit]]} {
            lappend selects [$block findInst $name]
        }
    }
    if {[llength $selects] == 0 || [llength $selects] > $read_select_rows} {
        error "floorplan: [llength $selects] read selects of bit $bit, from 1 to $read_select_rows expected"
    }
    set pin [[[$below_macro findITerm "A_DOUT\[$bit\]"] getMTerm] getBBox]
    set x [snap [expr {max($next_x, $macro_x + double([$pin xMin] + [$pin xMax]) / 2 / $dbu)}] $site_width]
    set next_x [expr {$x + $select_pitch_x / 2}]
    set row $middle_row
    foreach inst $selects {
        if {[[$inst getMaster] isSequential]} {
            error "floorplan: [$inst getName] takes bit $bit of both macros' read registers and is a register"
        }
        set y [expr {$core_lly + $row * $row_height}]
        $inst setOrient [expr {$row % 2 ? "MX" : "R0"}]
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus FIRM
        incr row
        incr select_count
    }
}
puts [format "floorplan: %d read selects of %d bits fixed in the bank channel from row y %.2f" \
    $select_count $bits [expr {$core_lly + $middle_row * $row_height}]]

# Keep the density down along the pin edge
create_blockage -region [list $core_llx $core_lly [expr {$core_llx + $pin_edge_blockage_width}] $core_ury] \
    -max_density $pin_edge_density

# Place the pins in the hub's order
set west_pins {}
set south_pins {}
set pin_stream [open $pin_file]
foreach line [split [read $pin_stream] "\n"] {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
        continue
    }
    lassign $line edge port
    if {[$block findBTerm $port] eq "NULL"} {
        error "floorplan: port $port of the pin order is not in the design"
    }
    lappend ${edge}_pins $port
}
close $pin_stream
if {[llength $west_pins] + [llength $south_pins] != [llength [$block getBTerms]]} {
    error "floorplan: the pin order lists [expr {[llength $west_pins] + [llength $south_pins]}] ports, the design has [llength [$block getBTerms]]"
}
if {$west_pin_pitch eq ""} {
    set west_pitch [snap [expr {($column_height - 2 * $pin_span_margin) / ([llength $west_pins] - 1)}] 0.42]
    set west_low [expr {$column_lly + $pin_span_margin}]
} else {
    set west_pitch $west_pin_pitch
    set west_low [snap [expr {$column_lly + ($column_height - ([llength $west_pins] - 1) * $west_pitch) / 2}] 0.42]
}
set index 0
foreach port $west_pins {
    set y [snap [expr {$west_low + $index * $west_pitch}] 0.42]
    place_pin -pin_name $port -layer $west_pin_layer -location [list 0 $y] -pin_size [lreverse $pin_size] -force_to_die_boundary
    incr index
}
set south_pitch 4.8
set south_span [expr {([llength $south_pins] - 1) * $south_pitch}]
if {$south_pin_low eq ""} {
    set south_low [snap [expr {($core_llx + $pin_edge_blockage_width + $column_edge - $column_edge_width - $south_span) / 2}] $site_width]
} else {
    set south_low $south_pin_low
}
if {$south_low < $core_llx || $south_low + $south_span > $column_edge} {
    error [format "floorplan: south pins from x %.2f to %.2f leave the strip west of the column at %.2f" \
        $south_low [expr {$south_low + $south_span}] $column_edge]
}
set index 0
foreach port $south_pins {
    set x [snap [expr {$south_low + $index * $south_pitch}] $site_width]
    place_pin -pin_name $port -layer $south_pin_layer -location [list $x 0] -pin_size $pin_size -force_to_die_boundary
    incr index
}
puts [format "floorplan: %d west pins every %.2f um from y %.2f, %d south pins every %.2f um from x %.2f" \
    [llength $west_pins] $west_pitch $west_low [llength $south_pins] $south_pitch $south_low]

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
# Metal1 and Metal5 both run east-west and never cross, so the rails and the Metal5 stripes are each tied to TopMetal1.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal5 -width $m5_strap_width -spacing $m5_strap_spacing \
    -pitch $m5_strap_pitch -offset [expr {$m5_strap_pitch / 4}]
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_strap_width -spacing $tm1_strap_spacing \
    -pitch $tm1_strap_pitch -offset [expr {$tm1_strap_pitch / 4}] -extend_to_boundary
# The stack from each rail up to TopMetal1 is held to a few cuts across, because a stack as wide as the
# stripe takes most of the Metal2 to Metal4 tracks under it, and signals pinched there overflowed
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $rail_stack_columns
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# Build the macro grid
# The array supply of the 256-word macros is a band about 73 um high, so the Metal5 pitch stays well below it.
# The grid's halo is narrow north and south, so that the rail of a row that ends just short of a macro keeps its vias.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -halo [list $macro_halo $sram_grid_halo_y] -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $m5_strap_width -spacing $m5_strap_spacing \
    -pitch $m5_strap_pitch -offset [expr {$m5_strap_pitch / 4}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
pdngen

# Keep Metal1 wires off the macros' edges
# The macros' Metal1 reaches their outline as wide metal, which wants 0.22 um beside a long parallel run (M1.e),
# and the router spaced a wire 0.18 um from it.
set metal1 [[ord::get_db_tech] findLayer Metal1]
set band [expr {round($macro_metal1_band * $dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        odb::dbObstruction_create $block $metal1 [expr {[$box xMin] - $band}] [expr {[$box yMin] - $band}] \
            [expr {[$box xMax] + $band}] [expr {[$box yMax] + $band}]
    }
}

# Check the grid
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# Limit the signal layers
set_routing_layers -signal $signal_layers

# Save
write_db $output_dir/aracari_lzc.odb
write_def $output_dir/aracari_lzc.def
