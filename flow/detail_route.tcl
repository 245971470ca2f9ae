source [file join [file dirname [info script]] route_setup.tcl]

read_db [file join $build_dir global_route.odb]
set ::clock_tree_built 1
set unmatched [read_constraints $::env(SDC_FILE)]
source [file join $platform_dir setRC.tcl]
set_dont_use $dont_use

# DECAP
# Placed ahead of the router, because decap cells added after it can break spacing to the wires.
source [file join $flow_dir clock_trunk.tcl]
source [file join $flow_dir decap.tcl]

# DETAILED ROUTE
set drc_report [file join $report_dir detail_route.drc.rpt]
detailed_route -output_drc $drc_report -bottom_routing_layer $signal_layer_min -top_routing_layer $signal_layer_max -verbose 1

set router_violations [count_markers $drc_report]

# ANTENNAS
# The kit's LEF carries no antenna rules, so the check is expected to find nothing. It still runs, so
# that a LEF with rules would be caught here.
set antenna_report [file join $report_dir detail_route.antenna.rpt]
set antenna_nets [check_antennas -report_file $antenna_report]
if {$antenna_nets > 0} {
  repair_antennas -ratio_margin 10
  detailed_route -output_drc $drc_report -bottom_routing_layer $signal_layer_min -top_routing_layer $signal_layer_max -verbose 1
  set router_violations [count_markers $drc_report]
  set antenna_nets [check_antennas -report_file $antenna_report]
}

# FILL
# Plain fillers only. They have no metal above the rails, so they cannot break spacing to the routes.
filler_placement $fill_cells
global_connect
set placement_faults 0
if {[catch {check_placement -verbose -report_file_name [file join $report_dir detail_route.placement.rpt]} message]} {
  puts "placement: $message"
  set placement_faults 1
}

write_db [file join $build_dir detail_route.odb]
write_def [file join $build_dir detail_route.def]

# TIMING ON EXTRACTED PARASITICS
extract_parasitics -ext_model_file $extraction_rules
write_spef [file join $build_dir detail_route.spef]
read_routed_parasitics [file join $build_dir detail_route.spef]

set figures [report_corner_figures detail_route]
lappend figures "router_violations $router_violations"
lappend figures "antenna_nets $antenna_nets"
lappend figures "placement_faults $placement_faults"
set figures [concat $figures $decap_figures]
lappend figures "unconnected_supply_pins [count_open_supply_pins]"
lappend figures "constraints_matching_nothing $unmatched"
write_figures detail_route $figures

# The stage fails after its outputs are written, so that the markers can be looked at.
if {$router_violations || $antenna_nets || $placement_faults} {
  exit 1
}
