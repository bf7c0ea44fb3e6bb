# Layout picture

source [file join [file dirname [info script]] platform.tcl]

# Read the views and the layout
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs $::env(PICTURE_EXTRA_LEFS)] { read_lef $lef }
read_def $::env(PICTURE_DEF)

# Drop the supply wiring in memory, so the placement stays visible
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
        foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
    }
}

# Check the file, since a failed write is only a warning
file delete -force $::env(PICTURE_PNG)
save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
if {![file exists $::env(PICTURE_PNG)]} {
    error "picture: $::env(PICTURE_PNG) was not written"
}
puts "picture: wrote $::env(PICTURE_PNG)"
