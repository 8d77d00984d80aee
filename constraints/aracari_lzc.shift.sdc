# Aracari-LZC scan shift mode

set sdc_mode shift
source [file join [file dirname [info script]] aracari_lzc.sdc]

# Mode
# Scan shift holds both scan controls high.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]
