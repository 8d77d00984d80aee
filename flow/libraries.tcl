# Kit views at both corners

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

# Read the abstracts
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef $sram_dir/lef/$master.lef
}

# Read the timing of both corners
define_corners slow fast
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
foreach lib $fast_libs {
    read_liberty -corner fast $lib
}
