# Aracari-LZC scan shift mode

set sdc_mode shift
source [file join [file dirname [info script]] aracari_lzc.sdc]

# Mode
# Scan shift holds both scan controls high.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]
# Both resets are held inactive while the chains shift, so their release is
# timed in the functional mode alone.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports hresetn]
