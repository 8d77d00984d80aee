# Design loading for every stage

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

# Read the libraries, both corners
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef $sram_dir/lef/$master.lef
}
define_corners slow fast
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
foreach lib $fast_libs {
    read_liberty -corner fast $lib
}

# Read the design: the netlist at the floorplan, else the previous stage
if {[info exists ::env(STAGE_INPUT_DB)]} {
    read_db $::env(STAGE_INPUT_DB)
} else {
    read_verilog $::env(STAGE_INPUT_NETLIST)
    link_design $design
}

# Read the constraints with the scan pins left free, and stop on a name that matches nothing
set sdc_mode func
with_output_to_variable sdc_report {read_sdc $::env(STAGE_SDC)}
puts -nonewline $sdc_report
if {[string match "*WARNING*" $sdc_report] || [string match "*ERROR*" $sdc_report]} {
    error "constraints: [llength [regexp -all -inline {STA-[0-9]+} $sdc_report]] faults in $::env(STAGE_SDC)"
}
source $rc_file
set_dont_use $dont_use_cells

# Stop on unclocked registers, unconstrained endpoints and ports without a budget
with_output_to_variable setup_report check_setup
puts -nonewline $setup_report
if {$setup_report ne ""} {
    error "constraints: check_setup is not clean"
}
