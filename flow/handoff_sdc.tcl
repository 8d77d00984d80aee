# Hand-off constraints

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set output_dir $::env(STAGE_OUTPUT_DIR)

# Read one corner alone, as sign-off times it, because the register that stands for the mean clock arrival is
# chosen at each corner, and its share of the tree with the port registers moves hold by up to 45 ps
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef $sram_dir/lef/$master.lef
}
foreach lib [set ${corner}_libs] {
    read_liberty $lib
}
set corner_name [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]

# Read the final layout and its parasitics
read_db $::env(STAGE_INPUT_DB)
read_spef $::env(HANDOFF_SPEF)

# Read the project's constraints of the mode, so that their figures and reference registers can be written out
set ::clock_tree_built 1
read_sdc constraints/aracari_lzc.$mode.sdc

# Find each clock's reference register and its mean arrival
set reference {}
set arrival {}
foreach clock {clk hclk} {
    lassign [at_mean_arrival $clock] -> name -> pin
    dict set register $clock [get_full_name $pin]

    # Escape the register's name for the pattern, and see that it finds that pin alone
    set pattern [string map {[ \\[ ] \\] $ \\$} [get_full_name $pin]]
    set found [get_pins -quiet $pattern]
    if {[llength $found] != 1 || [get_full_name [lindex $found 0]] ne [get_full_name $pin]} {
        error "handoff sdc: the pattern $pattern does not find [get_full_name $pin] alone"
    }
    dict set reference $clock $pattern
    dict set arrival $clock [format %.3f [mean_clock_arrival $clock]]
    puts "handoff sdc: $mode at $corner, $clock counts from [get_full_name $pin], mean arrival [dict get $arrival $clock] ns"
}

# Split the scan ports by clock
set clk_scan_in {}
set clk_scan_out {}
set hclk_scan_in {}
set hclk_scan_out {}
for {set chain 0} {$chain < 8} {incr chain} {
    if {$chain in $hclk_chains} {
        lappend hclk_scan_in "scan_in\[$chain\]"
        lappend hclk_scan_out "scan_out\[$chain\]"
    } else {
        lappend clk_scan_in "scan_in\[$chain\]"
        lappend clk_scan_out "scan_out\[$chain\]"
    }
}

# Write the file
set lines {}
proc line {args} {
    upvar lines lines
    lappend lines [join $args " "]
}
proc budget {direction clock pin max ports} {
    upvar lines lines
    set ports "\[get_ports {[join $ports " "]}\]"
    set reference "-clock $clock -reference_pin \[get_pins {$pin}\]"
    lappend lines "set_${direction}_delay $reference -max $max $ports"
    lappend lines "set_${direction}_delay $reference -min 0.0 $ports"
}

line "# Aracari-LZC hand-off constraints, $mode mode, $corner_name"
line "# Written by flow/handoff_sdc.tcl from the project's constraints and the final layout; do not edit."
line "# It reads without the project's own Tcl: every figure and reference register is written out."
line "# Use it at $corner_name alone: the register that stands for the mean clock arrival is chosen at each corner."
line ""
line "set sdc_version 2.1"
line "set_units -time ns -capacitance pF"
line ""

line "# Case analysis"
if {$mode eq "shift"} {
    line "# Scan shift holds both scan controls high, and both resets inactive, so that reset release is timed in func alone."
    line "set_case_analysis 1 \[get_ports scan_en\]"
    line "set_case_analysis 1 \[get_ports scan_mode\]"
    line "set_case_analysis 1 \[get_ports rst_n\]"
    line "set_case_analysis 1 \[get_ports hresetn\]"
} else {
    line "# Scan and its reset bypass are held off in the functional mode."
    line "set_case_analysis 0 \[get_ports scan_en\]"
    line "set_case_analysis 0 \[get_ports scan_mode\]"
}
line ""

line "# Core clock"
line "create_clock -name clk -period $clk_period \[get_ports clk\]"
line "set_clock_uncertainty -setup $clk_setup_uncertainty \[get_clocks clk\]"
line "set_clock_uncertainty -hold $hold_uncertainty \[get_clocks clk\]"
line ""
line "# Fabric clock, asynchronous to clk"
line "create_clock -name hclk -period $hclk_period \[get_ports hclk\]"
line "set_clock_uncertainty -setup $hclk_setup_uncertainty \[get_clocks hclk\]"
line "set_clock_uncertainty -hold $hold_uncertainty \[get_clocks hclk\]"
line ""
line "# Both trees are built in the block."
line "set_propagated_clock \[get_clocks {clk hclk}\]"
line ""

line "# On-chip variation"
line "set_timing_derate -early 0.95 -cell_delay"
line "set_timing_derate -late 1.05 -cell_delay"
line "set_timing_derate -early 0.95 -net_delay"
line "set_timing_derate -late 1.05 -net_delay"
line ""

line "# Drivers, loads and fan-out"
line "set_driving_cell -lib_cell sg13g2_buf_4 -pin X \[all_inputs\]"
line "set_load 0.010 \[all_outputs\]"
line "set_load 0.020 \[get_ports {ahb_hreadyout ahb_hrdata\[*\] ahb_hresp irq}\]"
line "set_max_fanout 8 \[current_design\]"
line ""

set clk_pin [dict get $reference clk]
set hclk_pin [dict get $reference hclk]
line "# Port budgets on clk"
line "# They count from the mean clock arrival at the block's registers, which [dict get $register clk] stands for"
line "# ([dict get $arrival clk] ns at $corner_name from the clk port, with the hand-off SPEF)."
budget input clk $clk_pin $pixel_budget {pix_tdata[*] pix_tvalid pix_tlast}
budget output clk $clk_pin $pixel_budget {pix_tready}
budget input clk $clk_pin $bitstream_budget {bs_tready}
budget output clk $clk_pin $bitstream_budget {bs_tdata[*] bs_tkeep[*] bs_tvalid bs_tlast}
budget input clk $clk_pin $clk_scan_budget [concat $clk_scan_in scan_en scan_mode]
budget output clk $clk_pin $clk_scan_budget $clk_scan_out
line ""

line "# Port budgets on hclk"
line "# They count from the mean clock arrival at the block's registers, which [dict get $register hclk] stands for"
line "# ([dict get $arrival hclk] ns at $corner_name from the hclk port, with the hand-off SPEF)."
budget input hclk $hclk_pin $ahb_budget {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready hresetn}
budget output hclk $hclk_pin $ahb_budget {ahb_hreadyout ahb_hrdata[*] ahb_hresp irq}
budget input hclk $hclk_pin $hclk_scan_budget $hclk_scan_in
budget output hclk $hclk_pin $hclk_scan_budget $hclk_scan_out
line ""

line "# Core reset"
line "# rst_n asserts at any time and is released through a two-flop synchronizer on clk, so its path is only bounded"
line "# in length, and hold does not apply."
line "set_input_delay -clock clk 0.0 \[get_ports rst_n\]"
line "set_max_delay -ignore_clock_latency $crossing_limit -from \[get_ports rst_n\]"
line "set_false_path -hold -from \[get_ports rst_n\]"
line ""

line "# Crossings between clk and hclk"
line "# The clocks are asynchronous and every crossing ends in a two-flop synchronizer or a register that a"
line "# synchronized toggle enables, so each path is bounded in length to one clk period instead of timed."
line "set_max_delay -ignore_clock_latency $crossing_limit -from \[get_clocks clk\] -to \[get_clocks hclk\]"
line "set_max_delay -ignore_clock_latency $crossing_limit -from \[get_clocks hclk\] -to \[get_clocks clk\]"
line "# Hold has no meaning between the asynchronous clocks."
line "set_false_path -hold -from \[get_clocks clk\] -to \[get_clocks hclk\]"
line "set_false_path -hold -from \[get_clocks hclk\] -to \[get_clocks clk\]"

set path $output_dir/aracari_lzc.$mode.$corner.sdc
set stream [open $path w]
puts $stream [join $lines "\n"]
close $stream
puts "handoff sdc: wrote $path"
