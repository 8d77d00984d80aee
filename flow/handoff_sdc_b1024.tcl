# Hand-off constraints of the b1024 derivative

# Run the common script from the derivative's folder, because it reads the project's constraints from
# constraints/ under the working folder, and the derivative's own lie in b1024/constraints/
foreach name {STAGE_INPUT_DB HANDOFF_SPEF STAGE_OUTPUT_DIR} {
    set ::env($name) [file normalize $::env($name)]
}
set flow_dir [file normalize [file dirname [info script]]]
cd [file join $flow_dir .. b1024]
source [file join $flow_dir handoff_sdc.tcl]
