source [file join [file dirname [info script]] setup.tcl]

read_db [file join $build_dir pdn.odb]
set unmatched [read_constraints $::env(SDC_FILE)]
source [file join $platform_dir setRC.tcl]
set_dont_use $dont_use
set_routing_layers -signal $signal_layer_min-$signal_layer_max

# PORT BUFFERS
# Every switching port gets its own buffer, so that the port's load and drive stay the buffer's
# whatever logic sits behind it. Clock ports feed their root muxes and are left to the tree.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -density $place_density
estimate_parasitics -placement

# FIGURES
set figures [concat [report_timing_figures global_place] [report_utilization]]
lappend figures "constraints_matching_nothing $unmatched"
write_figures global_place $figures

write_db [file join $build_dir global_place.odb]
write_def [file join $build_dir global_place.def]
