# Scan flop swap

source [file join [file dirname [info script]] open.tcl]
set block [ord::get_db_block]
set db [ord::get_db]
set output_dir $::env(STAGE_OUTPUT_DIR)

# Map each plain flop to its scan twin
set twins {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_masters [dict values $twins]
lappend scan_masters sg13g2_sdfbbp_1

# Find the scan enable
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "scan swap: scan_en drives no net"
}

# The twin has two pins more, which swapMaster refuses, so each flop is made anew under its own name.
proc swap_flop {block inst twin} {
    set name [$inst getName]
    set scan_flop [odb::dbInst_create $block $twin "${name}__scan"]
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL"} {
            [$scan_flop findITerm [[$term getMTerm] getName]] connect $net
        }
    }
    odb::dbInst_destroy $inst
    $scan_flop rename $name
    return $scan_flop
}

# Swap the flops and hold each one's scan data on its own output until the stitch
set swapped 0
set scan_count 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[dict exists $twins $name]} {
        set inst [swap_flop $block $inst [$db findMaster [dict get $twins $name]]]
        incr swapped
    } elseif {$name ni $scan_masters} {
        continue
    }
    foreach pin {SCE SCD} {
        set term [$inst findITerm $pin]
        if {[$term getNet] ne "NULL"} {
            $term disconnect
        }
    }
    [$inst findITerm SCE] connect $scan_enable
    [$inst findITerm SCD] connect [[$inst findITerm Q] getNet]
    incr scan_count
}
puts "scan swap: $swapped flops swapped, $scan_count scan flops on scan_en"

# Check that no plain register is left
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && [$master getName] ni $scan_masters
        && ![string match sg13g2_slgcp* [$master getName]] && ![string match sg13g2_dl* [$master getName]]} {
        error "scan swap: [$inst getName] ([$master getName]) has no scan twin"
    }
}

# Remove tie cells that drive nothing now
foreach inst [$block getInsts] {
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
        set net [[lindex [$inst getITerms] 0] getNet]
        foreach term [$inst getITerms] {
            if {[$term isOutputSignal]} {
                set net [$term getNet]
            }
        }
        if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
            odb::dbInst_destroy $inst
        }
    }
}

# Save
write_db $output_dir/aracari_lzc.odb
write_def $output_dir/aracari_lzc.def
write_verilog $output_dir/aracari_lzc.v
