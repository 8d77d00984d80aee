# Hand-off constraints check

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads
set corner $::env(CHECK_CORNER)
set sdc $::env(CHECK_SDC)

# Read the hand-off netlist and parasitics with the kit's views of one corner
foreach lib [set ${corner}_libs] {
    read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $design
read_spef $::env(CHECK_SPEF)

# Read the constraints, and stop on any command or name that the timer does not take
# The project's own constraints take the tree as built from this flag; the hand-off ones say so themselves.
set ::clock_tree_built 1
if {[catch {with_output_to_variable sdc_report {read_sdc $sdc}} message]} {
    error "handoff check: $sdc does not read: $message"
}
puts -nonewline $sdc_report
if {[string match "*WARNING*" $sdc_report] || [string match "*ERROR*" $sdc_report] || [string match "*Warning*" $sdc_report]} {
    error "handoff check: [llength [regexp -all -inline {STA-[0-9]+} $sdc_report]] faults in $sdc"
}

# Stop on unclocked registers, unconstrained endpoints other than unread inputs, and loops
with_output_to_variable setup_report {check_setup -verbose}
set heading ""
set faults 0
foreach line [split $setup_report "\n"] {
    set name [string trim $line]
    if {[regexp {^Warning: (.*)$} $line -> heading]} {
        if {![string match "*unconstrained endpoints*" $heading]} {
            puts "handoff check: $heading"
            incr faults
        }
        continue
    }
    if {$name eq "" || ![string match "*unconstrained endpoints*" $heading]} {
        continue
    }
    set port [get_ports -quiet $name]
    if {$port eq "" || [get_property $port direction] ne "input" || [llength [get_fanout -from $port -levels 1]] > 1} {
        puts "handoff check: unconstrained endpoint $name"
        incr faults
    }
}
if {$faults > 0} {
    error "handoff check: check_setup is not clean with $sdc"
}

# Print the worst path of each group, late and early
foreach side {max min} {
    foreach path [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] {
        set clock [get_property $path endpoint_clock]
        set clock_name [expr {$clock eq "" ? "none" : [get_name $clock]}]
        set slack [get_property $path slack]
        puts [format "handoff check: %s %s %s slack %.4f at %s" $corner $side $clock_name $slack \
            [get_full_name [get_property $path endpoint]]]
    }
}
puts "handoff check: $sdc read clean at $corner"
