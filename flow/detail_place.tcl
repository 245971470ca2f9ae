source [file join [file dirname [info script]] setup.tcl]

read_db [file join $build_dir scan_stitch.odb]
set unmatched [read_constraints $::env(SDC_FILE)]
source [file join $platform_dir setRC.tcl]
set_dont_use $dont_use
set_routing_layers -signal $signal_layer_min-$signal_layer_max

# LEGALIZATION
detailed_placement
optimize_mirroring

# Spare cells stay where they are from here on.
set spare_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    incr spare_count
  }
}
puts "spare cells fixed: $spare_count"
set placement_faults 0
if {[catch {check_placement -verbose -report_file_name [file join $report_dir detail_place.placement.rpt]} message]} {
  puts "placement: $message"
  set placement_faults 1
}
estimate_parasitics -placement

# FIGURES
set figures [concat [report_timing_figures detail_place] [report_utilization]]
lappend figures "placement_faults $placement_faults"
lappend figures "macro_faults [check_macros]"
lappend figures "unconnected_supply_pins [count_open_supply_pins]"
lappend figures "constraints_matching_nothing $unmatched"
write_figures detail_place $figures

write_db [file join $build_dir detail_place.odb]
write_def [file join $build_dir detail_place.def]
