# Mapping of an ECO's new logic onto the spare kinds, with gatesyn

lassign $argv cone mapped kinds libs
set_thread_count 1

# Only the spare kinds may be used
foreach lib $libs { read_liberty $lib }
set_dont_use *
unset_dont_use $kinds

# Build for the least cells; the cone has no clock, and the layout's repair sees to its timing
read_rtl -top eco_cone $cone
synthesize -goal area
report_cell_usage -flat
write_netlist $mapped
puts "spare_map: wrote $mapped"
