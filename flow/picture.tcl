# Layout picture

source [file join [file dirname [info script]] settings.tcl]

# Read the layout
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef $sram_dir/lef/$master.lef
}
read_def $::env(PICTURE_DEF)

# Draw the die
save_image -width 500 $::env(PICTURE_PNG)
