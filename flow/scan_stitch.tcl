# Scan stitch by location

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band_height 60.0

proc clock_root {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "INPUT"} {
                return [$port getName]
            }
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

proc driver_of {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return [$term getInst]
        }
    }
    return ""
}

proc port_net {block name} {
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        error "scan stitch: no port $name"
    }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

# Sort the scan flops by clock
set flops {clk {} hclk {}}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_flops && ![string match sg13g2_sdfrbp*_2 [[$inst getMaster] getName]]} {
        continue
    }
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {![dict exists $flops $root]} {
        error "scan stitch: [$inst getName] is clocked from '$root'"
    }
    dict lappend flops $root $inst
}
set clk_count [llength [dict get $flops clk]]
set hclk_count [llength [dict get $flops hclk]]

# Share the chains out by flop count
set proportional [expr {max(1, round(double($scan_chain_count) * $hclk_count / ($clk_count + $hclk_count)))}]
puts "scan stitch: $clk_count flops on clk, $hclk_count on hclk, $proportional of $scan_chain_count chains due to hclk"
if {$proportional != [llength $scan_hclk_chains]} {
    error "scan stitch: the constraints give hclk [llength $scan_hclk_chains] chains ($scan_hclk_chains), the flop counts $proportional"
}
set chains {clk {} hclk {}}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    dict lappend chains [expr {$chain in $scan_hclk_chains ? "hclk" : "clk"}] $chain
}

# Mark synchronizer first stages: a flop that loads a constant, a port or the other clock's flop directly.
# A chain must not end on one, since the crossing check would then see the scan output as its reader.
set domain_of {}
dict for {domain members} $flops {
    foreach inst $members {
        dict set domain_of [$inst getName] $domain
    }
}
set first_stages {}
dict for {domain members} $flops {
    foreach inst $members {
        set net [[$inst findITerm D] getNet]
        if {$net eq "NULL"} {
            continue
        }
        set source [driver_of $net]
        if {[llength [$net getBTerms]] > 0 || ($source ne "" && [string match sg13g2_tie* [[$source getMaster] getName]])
            || ($source ne "" && [dict exists $domain_of [$source getName]] && [dict get $domain_of [$source getName]] ne $domain)} {
            dict set first_stages [$inst getName] 1
        }
    }
}
puts "scan stitch: [dict size $first_stages] synchronizer first stages kept off chain ends"

# Order each clock's flops in bands, south to north, alternating west and east, and cut the order into chains
set report [open $::env(STAGE_OUTPUT_DIR)/scan_chains.txt w]
puts $report "# chain\tclock\tposition\tinstance"
dict for {domain members} $flops {
    set keyed {}
    foreach inst $members {
        lassign [$inst getLocation] x y
        set band [expr {int($y / ($band_height * $dbu))}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along [$inst getName] $inst]
    }
    set keyed [lsort -index 0 -integer [lsort -index 1 -integer [lsort -index 2 $keyed]]]
    set ordered [lmap entry $keyed { lindex $entry 3 }]
    set domain_chains [dict get $chains $domain]
    set length [expr {int(ceil(double([llength $ordered]) / [llength $domain_chains]))}]
    set start 0
    foreach chain $domain_chains {
        set members [lrange $ordered $start [expr {$start + $length - 1}]]
        incr start $length
        if {[llength $members] == 0} {
            error "scan stitch: chain $chain on $domain has no flops"
        }

        # Move a plain flop to the end where a first stage would close the chain
        if {[dict exists $first_stages [[lindex $members end] getName]]} {
            for {set index [expr {[llength $members] - 2}]} {$index >= 0} {incr index -1} {
                if {![dict exists $first_stages [[lindex $members $index] getName]]} {
                    set plain [lindex $members $index]
                    set members [lreplace $members $index $index]
                    lappend members $plain
                    break
                }
            }
            if {[dict exists $first_stages [[lindex $members end] getName]]} {
                error "scan stitch: chain $chain holds synchronizer first stages only"
            }
        }

        # Link scan_in, the flops and scan_out
        set previous [port_net $block "scan_in\[$chain\]"]
        set position 0
        foreach inst $members {
            set data [$inst findITerm SCD]
            $data disconnect
            $data connect $previous
            set previous [[$inst findITerm Q] getNet]
            puts $report "$chain\t$domain\t$position\t[$inst getName]"
            incr position
        }
        set output [$block findBTerm "scan_out\[$chain\]"]
        set output_net [$output getNet]
        set output_driver [expr {$output_net eq "NULL" ? "" : [driver_of $output_net]}]
        if {$output_driver ne "" && [string match sg13g2_buf* [[$output_driver getMaster] getName]]} {
            set buffer_input [$output_driver findITerm A]
            $buffer_input disconnect
            $buffer_input connect $previous
        } else {
            $output disconnect
            $output connect $previous
        }
        puts "scan stitch: chain $chain on $domain, [llength $members] flops"
    }
}
close $report

# Remove tie cells and port buffers that drive nothing now, buffers first
proc remove_idle_cells {block pattern} {
    foreach inst [$block getInsts] {
        if {![string match $pattern [[$inst getMaster] getName]]} {
            continue
        }
        foreach term [$inst getITerms] {
            if {[$term isOutputSignal]} {
                set net [$term getNet]
                if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
                    odb::dbInst_destroy $inst
                }
                break
            }
        }
    }
}
remove_idle_cells $block sg13g2_buf*
remove_idle_cells $block sg13g2_tie*
