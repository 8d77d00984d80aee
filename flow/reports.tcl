# Timing reports of the routed stages

proc count_matches {path pattern} {
    if {![file exists $path]} {
        return 0
    }
    set stream [open $path]
    set count [regexp -all $pattern [read $stream]]
    close $stream
    return $count
}

proc report_corners {output_dir stage step} {
    foreach corner {slow fast} {
        report_checks -path_delay max -scenes $corner -group_path_count 5 -fields {slew capacitance fanout} \
            > $output_dir/${step}_setup_$corner.txt
        report_checks -path_delay min -scenes $corner -group_path_count 5 -fields {slew capacitance fanout} \
            > $output_dir/${step}_hold_$corner.txt
        puts "$stage: $step, setup at $corner"
        report_checks -path_delay max -scenes $corner -group_path_count 1 -format end
        puts "$stage: $step, hold at $corner"
        report_checks -path_delay min -scenes $corner -group_path_count 1 -format end
    }
    report_worst_slack -max -digits 3
    report_tns -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -min -digits 3
}

# Copy a SPEF with every capacitance scaled
proc write_scaled_spef {source target factor} {
    set in [open $source]
    set out [open $target w]
    set section ""
    while {[gets $in line] >= 0} {
        if {[string match {\*D_NET *} $line]} {
            set fields [split $line " "]
            lset fields end [expr {[lindex $fields end] * $factor}]
            set line [join $fields " "]
            set section ""
        } elseif {[string index $line 0] eq "*"} {
            set section [lindex [split $line " "] 0]
        } elseif {$section eq "*CAP" && $line ne ""} {
            set fields [split $line " "]
            lset fields end [expr {[lindex $fields end] * $factor}]
            set line [join $fields " "]
        }
        puts $out $line
    }
    close $in
    close $out
}

# Extract the routed wires as sign-off does: the resistance of the kit's LEF, and each corner's capacitance
# scaled from the nominal rules. The rules' own resistance read the clock branches of the binding hold path
# 25 ps faster than sign-off.
proc read_corner_parasitics {output_dir} {
    extract_parasitics -ext_model_file $::rcx_rules -lef_res
    write_spef $output_dir/nominal.spef
    foreach {corner factor} $::corner_capacitance_scale {
        write_scaled_spef $output_dir/nominal.spef $output_dir/$corner.spef $factor
        read_spef -corner $corner $output_dir/$corner.spef
    }
}
