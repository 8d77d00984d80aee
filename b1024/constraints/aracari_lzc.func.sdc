# Aracari-LZC functional mode

set sdc_mode func
source [file join [file dirname [info script]] aracari_lzc.sdc]

# Mode
# Scan is held off in the functional mode.
set_case_analysis 0 [get_ports scan_en]
