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
