# Clock tree

source [file join [file dirname [info script]] open.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set output_dir $::env(STAGE_OUTPUT_DIR)
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
estimate_parasitics -placement

proc driver_of {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    return ""
}

proc pin_name {term} {
    return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

proc pin_location {term} {
    set box [[$term getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Early and late arrival of the rising clock at a pin
proc clock_arrival {name clock corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 4 [get_pins $name]}
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "cts: no rising $clock arrival at $name"
    }
    list $early $late
}

proc rise_latency {name clock} {
    lassign [clock_arrival $name $clock slow] early late
    expr {($early + $late) / 2}
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Find the core clock: the output of the root gate on clk
set root_gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $clock_gate_cells && [string match $core_clock_gate [$inst getName]]} {
        lappend root_gates $inst
    }
}
if {[llength $root_gates] != 1} {
    error "cts: [llength $root_gates] instances match the root gate $core_clock_gate"
}
set root_gate [lindex $root_gates 0]
if {[[[$root_gate findITerm CLK] getNet] getName] ne "clk"} {
    error "cts: the root gate [$root_gate getName] is not on clk"
}
set core_net [[$root_gate findITerm GCLK] getNet]
puts "cts: core clock [$core_net getName] from [$root_gate getName]"

# Find each SRAM's clock pin on the tree: the CLK pin of its own gate, or A_CLK itself
set sram_taps {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set tap [$inst findITerm A_CLK]
    set driver [driver_of [$tap getNet]]
    if {$driver ne "" && [$driver getInst] ne $root_gate && [[[$driver getInst] getMaster] getName] in $clock_gate_cells} {
        set tap [[$driver getInst] findITerm CLK]
    }
    if {[$tap getNet] ne $core_net} {
        error "cts: [pin_name $tap] is on [[$tap getNet] getName], not on the core clock [$core_net getName]"
    }

    # Collect the channel registers, the first registers behind the read data
    set registers {}
    foreach pin [get_fanout -from [get_pins [$inst getName]/A_DOUT*] -endpoints_only -levels 2] {
        set cell [get_cells -of_objects $pin]
        set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
        if {$clock_pin ne ""} {
            lappend registers [get_full_name $clock_pin]
        }
    }
    if {[llength $registers] == 0} {
        error "cts: no registers behind [$inst getName]/A_DOUT"
    }
    dict set sram_taps [$inst getName] [list $tap [lsort -unique $registers]]
}
puts "cts: [dict size $sram_taps] SRAM clock pins taken off clk until the tree stands"

# Take the SRAM clock pins off clk, so that the tree does not balance them against the registers
dict for {macro entry} $sram_taps {
    [lindex $entry 0] disconnect
}

# Build the trees, and stop if the root gate, fixed at placement, has moved
set root_place [$root_gate getLocation]
clock_tree_synthesis -buf_list $cts_cells -sink_clustering_size $cts_cluster_size \
    -distance_between_buffers $cts_buffer_distance -max_skew $cts_max_skew
estimate_parasitics -placement
if {[$root_gate getLocation] ne $root_place} {
    error "cts: the tree builder moved the root gate from $root_place to [$root_gate getLocation]"
}

# List the nets of the core clock's tree ahead of the unit gates, in the clock's own sense, with their latency
set tree_nets {}
set pending [list $core_net 0]
while {[llength $pending] > 0} {
    set pending [lassign $pending net inverted]
    foreach term [$net getITerms] {
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        if {[$term isOutputSignal]} {
            continue
        } elseif {[string match $cts_buffer_pattern $master]} {
            lappend pending [[$inst findITerm X] getNet] $inverted
        } elseif {[string match $cts_inverter_pattern $master]} {
            lappend pending [[$inst findITerm Y] getNet] [expr {!$inverted}]
        }
    }
    if {$inverted} {
        continue
    }
    set driver [driver_of $net]
    lappend tree_nets [list $net [rise_latency [pin_name $driver] clk] [pin_location $driver]]
}
puts "cts: [llength $tree_nets] nets of the core clock's tree in the clock's sense"

proc nearest_tap {tree_nets location target reach} {
    lassign $location x y
    set best ""
    set best_cost 1e9
    foreach entry $tree_nets {
        lassign $entry net latency place
        if {[llength [$net getITerms]] > $::clock_fanout_limit} {
            continue
        }
        set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
        set cost [expr {abs($latency - $target) + ($distance > $reach ? ($distance - $reach) * 1e-6 : 0.0)}]
        if {$cost < $best_cost} {
            set best $entry
            set best_cost $cost
        }
    }
    return $best
}

# Hang each SRAM clock pin on the tree net that leads its channel registers by the wanted time
# Two rounds: the first learns each pin's own delay to A_CLK (a gate and its wire), the second corrects for it.
set tap_delay {}
dict for {macro entry} $sram_taps {
    dict set tap_delay $macro 0.0
}
for {set round 1} {$round <= 2} {incr round} {
    dict for {macro entry} $sram_taps {
        lassign $entry tap registers
        set register_latency [mean [lmap pin $registers {rise_latency $pin clk}]]
        set target [expr {$register_latency - $sram_clock_lead - [dict get $tap_delay $macro]}]
        set chosen [nearest_tap $tree_nets [pin_location $tap] $target [expr {$sram_tap_reach * $dbu}]]
        if {[$tap getNet] ne "NULL"} {
            $tap disconnect
        }
        $tap connect [lindex $chosen 0]
    }
    estimate_parasitics -placement
    dict for {macro entry} $sram_taps {
        lassign $entry tap registers
        set register_latency [mean [lmap pin $registers {rise_latency $pin clk}]]
        set tap_latency [rise_latency [pin_name $tap] clk]
        set macro_latency [rise_latency $macro/A_CLK clk]
        dict set tap_delay $macro [expr {$macro_latency - $tap_latency}]
        puts [format "cts: round %d, %-26s on %-16s A_CLK at %.3f ns, %d channel registers at %.3f ns, lead %.3f ns" \
            $round $macro [[$tap getNet] getName] $macro_latency [llength $registers] $register_latency \
            [expr {$register_latency - $macro_latency}]]
    }
}

# Find the clock gate, or the core clock net, ahead of a register's clock pin
proc clock_source {pin} {
    set net [[[ord::get_db_block] findITerm $pin] getNet]
    while 1 {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return $net
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {$master in $::clock_gate_cells} {
            return $inst
        }
        if {![string match $::cts_buffer_pattern $master] && ![string match $::cts_inverter_pattern $master]} {
            return $net
        }
        set net [[$inst findITerm A] getNet]
    }
}

# Registers that load a macro's inputs, by their clock pins
proc input_registers {macro} {
    set registers {}
    foreach pin [get_fanin -to [get_pins $macro/A_*] -startpoints_only -levels 3] {
        set clock_pin [get_pins -quiet [get_full_name [get_cells -of_objects $pin]]/CLK]
        if {$clock_pin ne ""} {
            lappend registers [get_full_name $clock_pin]
        }
    }
    lsort -unique $registers
}

proc sram_limits {macro} {
    set master [[[[ord::get_db_block] findInst $macro] getMaster] getName]
    if {![dict exists $::sram_lead_limits $master]} {
        error "cts: no lead limits for $master"
    }
    dict get $::sram_lead_limits $master
}

# Delay the clock of the read registers where their macro leads them by less than its least lead and the margin
# The tap alone can't lead by more than about 0.6 ns, because the tree nets near the column are as late as
# that. Buffers at the read registers' own clock gate give the rest, since the paths that leave those
# registers have over a nanosecond to spare.
set read_gates {}
dict for {macro entry} $sram_taps {
    foreach pin [lindex $entry 1] {
        dict lappend read_gates [clock_source $pin] $macro
    }
}
set delay_count 0
dict for {source macros} $read_gates {
    set macros [lsort -unique $macros]
    if {[catch {$source getMaster}]} {
        puts "cts: read registers of $macros hang on [$source getName] without a gate of their own, left as they are"
        continue
    }
    set gate_clock [$source findITerm CLK]
    for {set step 0} {1} {incr step} {
        set shortfall 0.0
        foreach macro $macros {
            set registers [lindex [dict get $sram_taps $macro] 1]
            set lead [expr {[mean [lmap pin $registers {rise_latency $pin clk}]] - [rise_latency $macro/A_CLK clk]}]
            set shortfall [expr {max($shortfall, [lindex [sram_limits $macro] 0] + $sram_lead_margin - $lead)}]
        }
        if {$shortfall <= 0.0 || $step == $sram_delay_steps} {
            break
        }
        insert_buffer -buffer_cell $sram_delay_cell -load_pins [pin_name $gate_clock] \
            -buffer_name sram_read_delay -net_name sram_read_delay
        incr delay_count
        estimate_parasitics -placement
    }
    puts [format "cts: %d buffers ahead of %s, for the read registers of %s" $step [$source getName] $macros]
    if {$shortfall > 0.0} {
        error [format "cts: the read registers of %s still lead by %.3f ns too little after %d buffers" \
            $macros $shortfall $sram_delay_steps]
    }
}
puts "cts: $delay_count buffers ahead of the read registers' clock gates"

# Count port budgets from the built tree
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
estimate_parasitics -placement
report_clock_latency -digits 3

# Give hold into the SRAMs more margin than the rest, because the wires' estimates read it better than extraction
set_clock_uncertainty -hold [expr {$hold_uncertainty + $sram_hold_extra}] [get_pins -hierarchical */A_CLK]

# Repair setup, then hold at both corners
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $hold_margin

# Legalize
detailed_placement
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# Report setup and hold at each corner, skew and insertion delay, with the constraints' own margins
set_clock_uncertainty -hold $hold_uncertainty [get_pins -hierarchical */A_CLK]
estimate_parasitics -placement
foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -group_path_count 5 -fields {slew capacitance fanout} > $output_dir/setup_$corner.txt
    report_checks -path_delay min -scenes $corner -group_path_count 5 -fields {slew capacitance fanout} > $output_dir/hold_$corner.txt
    puts "cts: setup at $corner"
    report_checks -path_delay max -scenes $corner -group_path_count 1 -format end
    puts "cts: hold at $corner"
    report_checks -path_delay min -scenes $corner -group_path_count 1 -format end
}
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_clock_latency -digits 3
report_clock_skew -digits 3
report_check_types -max_slew -max_capacitance -max_fanout
foreach clock {clk hclk} {
    set pins {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] ref_name] ni $sram_masters} {
            lappend pins [get_full_name $pin]
        }
    }
    foreach corner {slow fast} {
        set latencies [concat {*}[lmap pin $pins {clock_arrival $pin $clock $corner}]]
        set low [tcl::mathfunc::min {*}$latencies]
        set high [tcl::mathfunc::max {*}$latencies]
        puts [format "cts: %s at %s, %d register clock pins from %.3f to %.3f ns, spread %.3f ns" \
            $clock $corner [llength $pins] $low $high [expr {$high - $low}]]
    }
}
dict for {macro entry} $sram_taps {
    lassign $entry tap registers
    foreach corner {slow fast} {
        lassign [clock_arrival $macro/A_CLK clk $corner] early late
        set register_latency [mean [lmap pin $registers {mean [clock_arrival $pin clk $corner]}]]
        puts [format "cts: %-26s A_CLK at %s from %.3f to %.3f ns, %.3f ns ahead of its channel registers" \
            $macro $corner $early $late [expr {$register_latency - ($early + $late) / 2}]]
    }
}

# Hold each macro's leads at the slow corner to its range: the read registers' lead to the least, the input
# registers' lead to the most
set lead_faults 0
dict for {macro entry} $sram_taps {
    lassign [sram_limits $macro] least most
    set macro_latency [rise_latency $macro/A_CLK clk]
    set read_lead [expr {[mean [lmap pin [lindex $entry 1] {rise_latency $pin clk}]] - $macro_latency}]
    set inputs [input_registers $macro]
    if {[llength $inputs] == 0} {
        error "cts: no registers ahead of $macro's inputs"
    }
    set input_lead [expr {[mean [lmap pin $inputs {rise_latency $pin clk}]] - $macro_latency}]
    set verdict ok
    if {$read_lead < $least || $input_lead > $most} {
        set verdict "OUT OF RANGE"
        incr lead_faults
    }
    puts [format "cts: lead of %-26s read %.3f ns (at least %.3f), input %.3f ns (at most %.3f) from %d registers: %s" \
        $macro $read_lead $least $input_lead $most [llength $inputs] $verdict]
}
if {$lead_faults > 0} {
    error "cts: $lead_faults SRAM clock leads out of range at the slow corner"
}
report_design_area

# Save
write_db $output_dir/aracari_lzc.odb
write_def $output_dir/aracari_lzc.def
