source [file join [file dirname [info script]] route_setup.tcl]

read_db [file join $build_dir cts.odb]
set ::clock_tree_built 1
set unmatched [read_constraints $::env(SDC_FILE)]
source [file join $platform_dir setRC.tcl]
set_dont_use $dont_use

# LAYERS
# At a flat 0.25 the routes peaked at 85% of capacity in the mouth of the west history macro, with M3
# and M4 the busiest layers at 22 to 24% and M5 and M7 at half that. M2 and M3 keep more room for pin
# access and the rails, and long wires are pushed up to M5 to M7.
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max
set_global_routing_layer_adjustment M2 0.40
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-$signal_layer_max 0.15

# GLOBAL ROUTE
# The router can end with overflow and no error, so the congestion report it leaves is counted. The
# database is written in either case, so that the congestion can be looked at.
set congestion_report [file join $report_dir global_route.congestion.rpt]
file delete $congestion_report
set failed [catch {global_route -congestion_report_file $congestion_report -verbose} message]
set overflow_edges [count_markers $congestion_report]
if {$failed} {
  puts "global route: $message"
  set overflow_edges [expr {max(1, $overflow_edges)}]
}
set overflow [expr {$overflow_edges > 0}]

# TIMING ON GLOBAL ROUTES
if {!$overflow} {
  estimate_parasitics -global_routing
  set figures [report_corner_figures global_route]
} else {
  set figures {}
}
lappend figures "global_route_overflow_edges $overflow_edges"
lappend figures "constraints_matching_nothing $unmatched"
write_figures global_route $figures

write_db [file join $build_dir global_route.odb]
write_def [file join $build_dir global_route.def]
write_guides [file join $build_dir global_route.guide]
if {$overflow} {
  error "global routing left overflow on $overflow_edges gcell edges, see $congestion_report"
}
