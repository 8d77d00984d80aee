# Aracari-LZC constraints, both modes

if {![info exists sdc_mode]} {
    set sdc_mode func
}
source /opt/signoff/sdc.tcl

# Mode figures
if {$sdc_mode eq "shift"} {
    set clk_period 40.0
    set hclk_period 40.0
    set clk_setup_uncertainty 1.2
    set hclk_setup_uncertainty 1.2
} else {
    set clk_period 8.695
    set hclk_period 20.0
    set clk_setup_uncertainty 0.261
    set hclk_setup_uncertainty 0.6
}
set hold_uncertainty 0.05
set crossing_limit 8.695

# Scan chains on hclk; the others run on clk
set hclk_chains {7}
set clk_scan_in {}
set clk_scan_out {}
set hclk_scan_in {}
set hclk_scan_out {}
for {set chain 0} {$chain < 8} {incr chain} {
    if {$chain in $hclk_chains} {
        lappend hclk_scan_in [get_ports "scan_in\[$chain\]"]
        lappend hclk_scan_out [get_ports "scan_out\[$chain\]"]
    } else {
        lappend clk_scan_in [get_ports "scan_in\[$chain\]"]
        lappend clk_scan_out [get_ports "scan_out\[$chain\]"]
    }
}

# Scan test mode
# The reset bypass of scan test is held off outside the shift mode, so that the
# raw reset ports are not timed as function paths; scan_en stays free here so
# that the flow repairs the shift paths too.
if {$sdc_mode ne "shift"} {
    set_case_analysis 0 [get_ports scan_mode]
}

# Core clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup $clk_setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks clk]

# Fabric clock
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup $hclk_setup_uncertainty [get_clocks hclk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks hclk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port groups
set pixel_inputs [get_ports {pix_tdata[*] pix_tvalid pix_tlast}]
set pixel_outputs [get_ports pix_tready]
set bitstream_inputs [get_ports bs_tready]
set bitstream_outputs [get_ports {bs_tdata[*] bs_tkeep[*] bs_tvalid bs_tlast}]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready hresetn}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp irq}]
set scan_controls [get_ports {scan_en scan_mode}]

# Drivers, loads and fan-out
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 $ahb_outputs
set_max_fanout 8 [current_design]

# Budgets
if {$sdc_mode eq "shift"} {
    set pixel_budget [expr {0.5 * $clk_period}]
    set bitstream_budget [expr {0.5 * $clk_period}]
    set ahb_budget [expr {0.5 * $hclk_period}]
} else {
    set pixel_budget 3.5
    set bitstream_budget 3.9
    set ahb_budget 10.0
}
set clk_scan_budget [expr {0.5 * $clk_period}]
set hclk_scan_budget [expr {0.5 * $hclk_period}]

# Pixel stream, bitstream and scan on clk
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max $pixel_budget $pixel_inputs
set_input_delay {*}$outside -min 0.0 $pixel_inputs
set_output_delay {*}$outside -max $pixel_budget $pixel_outputs
set_output_delay {*}$outside -min 0.0 $pixel_outputs
set_input_delay {*}$outside -max $bitstream_budget $bitstream_inputs
set_input_delay {*}$outside -min 0.0 $bitstream_inputs
set_output_delay {*}$outside -max $bitstream_budget $bitstream_outputs
set_output_delay {*}$outside -min 0.0 $bitstream_outputs
set_input_delay {*}$outside -max $clk_scan_budget [concat $clk_scan_in $scan_controls]
set_input_delay {*}$outside -min 0.0 [concat $clk_scan_in $scan_controls]
set_output_delay {*}$outside -max $clk_scan_budget $clk_scan_out
set_output_delay {*}$outside -min 0.0 $clk_scan_out

# AHB-Lite, its reset release, the interrupt and scan on hclk
set outside [at_mean_arrival hclk]
set_input_delay {*}$outside -max $ahb_budget $ahb_inputs
set_input_delay {*}$outside -min 0.0 $ahb_inputs
set_output_delay {*}$outside -max $ahb_budget $ahb_outputs
set_output_delay {*}$outside -min 0.0 $ahb_outputs
set_input_delay {*}$outside -max $hclk_scan_budget $hclk_scan_in
set_input_delay {*}$outside -min 0.0 $hclk_scan_in
set_output_delay {*}$outside -max $hclk_scan_budget $hclk_scan_out
set_output_delay {*}$outside -min 0.0 $hclk_scan_out

# Core reset
# rst_n asserts at any time and is released through a two-flop synchronizer on clk, so its path is only bounded in length.
set_input_delay -clock clk 0.0 [get_ports rst_n]
set_max_delay -ignore_clock_latency $crossing_limit -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Crossings between clk and hclk
# The clocks are asynchronous and every crossing ends in a synchronizer, so the path is bounded in length instead of timed.
set_max_delay -ignore_clock_latency $crossing_limit -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay -ignore_clock_latency $crossing_limit -from [get_clocks hclk] -to [get_clocks clk]
# Hold has no meaning between the asynchronous clocks, so it is left out.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
