# prs_top ECO revision start

source [file join [file dirname [info script]] views.tcl]

# Split a slice abstract into its size and pins, and its obstructions
proc slice_frame {lef} {
    set handle [open $lef]
    set text [read $handle]
    close $handle
    set macro [string first "\nMACRO " $text]
    set obstructions [string first "\n  OBS\n" $text]
    if {$macro < 0 || $obstructions < 0} { error "eco_start: no macro or no OBS section in $lef" }
    list [string range $text $macro $obstructions] [string range $text $obstructions end]
}

# Stop unless the changed slice keeps the size and pins that the base top was routed to
lassign [slice_frame $::env(BASE_SLICE_LEF)] base_frame base_obstructions
lassign [slice_frame $::env(SLICE_LEF)] eco_frame eco_obstructions
if {$eco_frame ne $base_frame} {
    error "eco_start: the size or pins of $::env(SLICE_LEF) differ from those of $::env(BASE_SLICE_LEF)"
}
puts "stage: slice size and pins match the base abstract, obstructions [expr {$eco_obstructions eq $base_obstructions ? {match} : {differ}}]"

# Read the base top's routed layout with the changed slice's abstract
define_corners SS FF
foreach corner {SS FF} {
    foreach lib [corner_libs $corner] { read_liberty -corner $corner $lib }
    read_liberty -corner $corner $::env(SLICE_VIEWS)/prs_slice_$corner.lib
}
read_lefs
read_lef $::env(SLICE_LEF)
read_def $::env(BASE_DEF)
puts "stage: read $::env(BASE_DEF) with the slice abstract $::env(SLICE_LEF)"

# Check the top's wires against the slice's obstructions
count_markers start
save_stage start

# Extract the wires for timing
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/start.spef
