# Setup slack of every endpoint at the slow corner

source [file join [file dirname [info script]] open.tcl]
set output_dir $::env(STAGE_OUTPUT_DIR)
set stage $::env(CLASS_STAGE)

# Time the placed cells on estimated wires, the tree stage on its global routes, a routed layout on its extracted wires
if {[info exists ::env(CLASS_SPEF)]} {
    read_spef -corner slow $::env(CLASS_SPEF)
} elseif {$stage eq "global_route"} {
    set_routing_layers -signal $signal_layers
    foreach {layer adjustment} $layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    source [file join [file dirname [info script]] reports.tcl]
    file delete -force $output_dir/global_route_congestion.rpt
    global_route -congestion_report_file $output_dir/global_route_congestion.rpt -allow_congestion
    set overflow [count_matches $output_dir/global_route_congestion.rpt {violation type}]
    puts "classes: $overflow gcell edges over capacity on the global routes"
    estimate_parasitics -global_routing
} else {
    set_routing_layers -signal $signal_layers
    estimate_parasitics -placement
}

# Write the worst path of each endpoint, and those of the crossings apart, since a summary names no clock
report_checks -path_delay max -scenes slow -group_path_count 100000 -endpoint_path_count 1 -format summary -digits 3 \
    > $output_dir/${stage}_all.txt
foreach {from to} {clk hclk hclk clk} {
    report_checks -path_delay max -scenes slow -from [get_clocks $from] -to [get_clocks $to] -group_path_count 100000 \
        -endpoint_path_count 1 -format summary -digits 3 > $output_dir/${stage}_${from}_${to}.txt
}
report_worst_slack -max -digits 3
