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

# The scan clock is not a clock in the functional constraints, so it got a port buffer like a data input.
# That buffer comes out again, and the net is kept from repair until the shift tree stage builds its
# branches to the three root muxes.
set block [ord::get_db_block]
set scan_port_loads [[[$block findBTerm clk_scan] getNet] getITerms]
if {[llength $scan_port_loads] != 1} {
  error "clk_scan has [llength $scan_port_loads] loads, expected its port buffer alone"
}
set scan_port_buffer [[lindex $scan_port_loads 0] getInst]
if {![string match BUF* [[$scan_port_buffer getMaster] getName]]} {
  error "clk_scan drives [$scan_port_buffer getName], which is no buffer"
}
remove_buffers [$scan_port_buffer getName]
[[$block findBTerm clk_scan] getNet] setDoNotTouch 1

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -density $place_density
estimate_parasitics -placement

# FIGURES
set figures [concat [report_timing_figures global_place] [report_utilization]]
lappend figures "constraints_matching_nothing $unmatched"
write_figures global_place $figures

write_db [file join $build_dir global_place.odb]
write_def [file join $build_dir global_place.def]
