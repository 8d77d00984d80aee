# Design loading for every stage

source [file join [file dirname [info script]] libraries.tcl]

# Read the design: the netlist at the floorplan, else the previous stage
if {[info exists ::env(STAGE_INPUT_DB)]} {
    read_db $::env(STAGE_INPUT_DB)
} else {
    read_verilog $::env(STAGE_INPUT_NETLIST)
    link_design $design
}

# Read the constraints with the scan pins left free, and stop on a name that matches nothing
# Behind the clock tree the port budgets count from the registers' mean clock arrival.
set sdc_mode func
if {[info exists ::env(STAGE_CLOCK_TREE)]} {
    set ::clock_tree_built 1
}
with_output_to_variable sdc_report {read_sdc $::env(STAGE_SDC)}
puts -nonewline $sdc_report
if {[string match "*WARNING*" $sdc_report] || [string match "*ERROR*" $sdc_report]} {
    error "constraints: [llength [regexp -all -inline {STA-[0-9]+} $sdc_report]] faults in $::env(STAGE_SDC)"
}
source $rc_file
set_dont_use $dont_use_cells

# Stop on unclocked registers, unconstrained endpoints and ports without a budget
# Once input budgets count from a register's clock pin, the timer lists unread inputs as unconstrained endpoints,
# so those alone are let through.
with_output_to_variable setup_report {check_setup -verbose}
set setup_faults {}
set unread_inputs 0
set heading ""
foreach line [split $setup_report "\n"] {
    set name [string trim $line]
    if {[regexp {^Warning: (.*)$} $line -> heading]} {
        if {![string match "*unconstrained endpoints*" $heading]} {
            lappend setup_faults $heading
        }
        continue
    }
    if {$name eq "" || ![string match "*unconstrained endpoints*" $heading]} {
        continue
    }
    set port [get_ports -quiet $name]
    if {$port ne "" && [get_property $port direction] eq "input" && [llength [get_fanout -from $port -levels 1]] <= 1} {
        incr unread_inputs
    } else {
        lappend setup_faults "unconstrained endpoint $name"
    }
}
if {$unread_inputs > 0} {
    puts "constraints: $unread_inputs unread inputs listed as unconstrained endpoints"
}
if {[llength $setup_faults] > 0} {
    puts [join $setup_faults "\n"]
    error "constraints: check_setup is not clean"
}
