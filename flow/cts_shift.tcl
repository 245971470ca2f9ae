set timing_corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir clock_trunk.tcl]

# The shift constraints in a session of their own, since constraints cannot be taken back within one.
read_db [file join $build_dir cts_tree.odb]
set ::clock_tree_built 1
set unmatched [read_constraints $::env(SDC_SHIFT_FILE)]
source [file join $platform_dir setRC.tcl]
set_wire_rc -clock -layer M5
set_dont_use $dont_use
set_routing_layers -signal $signal_layer_min-$signal_layer_max

set block [ord::get_db_block]
estimate_parasitics -placement

# SCAN CLOCK BRANCHES
# clk_scan reaches every flop through one of the three root muxes. Each domain whose flops see the scan
# clock early is delayed on its scan branch, ahead of its mux, while a delay cell still fits below the
# latest flop of any domain.
# That is usually the clk_core tree, but a long wire to another mux can make its domain the latest.
set muxes [scan_muxes]
set domain_flops [scan_domain_flops $muxes]

proc domain_ends {corner sample} {
  global domain_flops
  set ends [dict create]
  dict for {domain flops} $domain_flops {
    dict set ends $domain [lindex [arrival_spread $flops $corner $sample] 2]
  }
  return $ends
}

# The core mux stands beside the clk_scan pin and takes it directly, as it takes clk_core. A strong buffer
# at the pin drives each of the long wires to the other two muxes, so that they neither load nor slow
# the core branch, whose tree sets the scan clock's insertion delay.
set port_box [[$block findBTerm clk_scan] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {[inward_sign clk_scan] > 0 ? [$port_box yMax] + 1000 : [$port_box yMin] - 1000}]
keep_scan_branch [dict get $muxes clk_core]
foreach domain {clk_adc clk_bb} {
  insert_scan_cell [dict get $muxes $domain] $scan_branch_buffer clk_scan_branch_$domain \
    [list [microns $port_x] [microns $port_y]]
}

# A small buffer at the pin takes both branch buffers off the port's net, which then carries the core mux's
# scan input alone, as the clk_core port carries its functional input alone. With both large buffers on
# it, the scan clock reached the core tree about 9 ps after clk_core (runs r15-6 and r15t-3).
set port_net [[$block findBTerm clk_scan] getNet]
$port_net setDoNotTouch 0
set branch_pins {}
foreach iterm [net_loads $port_net] {
  if {[is_buffer [$iterm getInst]]} {
    [$iterm getInst] setDoNotTouch 0
    lappend branch_pins [get_pins [iterm_name $iterm]]
  }
}
if {[llength $branch_pins] != 2} { error "the scan clock port drives [llength $branch_pins] branch buffers, not 2" }
insert_buffer -load_pins $branch_pins -buffer_cell $scan_fanout_buffer \
  -buffer_name clk_scan_fanout -net_name clk_scan_fanout_net -location [list [microns $port_x] [microns $port_y]]
foreach domain {clk_core clk_adc clk_bb} {
  keep_scan_branch [dict get $muxes $domain]
}
estimate_parasitics -placement

set ends [domain_ends slow 200]
set scan_cells 3
set latest [tcl::mathfunc::max {*}[dict values $ends]]
for {set round 0} {$round < 24} {incr round} {
  set added 0
  foreach domain {clk_core clk_adc clk_bb} {
    set deficit [expr {$latest - [dict get $ends $domain]}]
    set choice [expr {$deficit >= [lindex $delay_buffer_ps 1] ? 1 : 0}]
    if {$deficit < [lindex $delay_buffer_ps $choice]} { continue }
    set mux [dict get $muxes $domain]
    lassign [inst_centre $mux] x y
    set step [expr {[inward_sign [dict get {clk_core clk_core clk_adc clk_adc clk_bb clk_bb} $domain]] * 1080}]
    insert_scan_cell $mux [lindex $delay_buffers $choice] clk_scan_delay_$domain \
      [list [microns $x] [microns [expr {$y + $step}]]]
    incr scan_cells
    incr added
  }
  if {!$added} { break }
  estimate_parasitics -placement
  set ends [domain_ends slow 200]
}
detailed_placement
estimate_parasitics -placement

# FIGURES
proc timing_lines {tag} {
  set lines {}
  foreach {corner side name} {slow max setup fast min hold} {
    set scene [sta::find_scene $corner]
    lappend lines [format "${tag}_${name}_wns_${corner}_ps %.1f" [expr {1e12 * [sta::worst_slack_scene $scene $side]}]]
    lappend lines [format "${tag}_${name}_tns_${corner}_ps %.1f" [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $side]}]]
  }
  return $lines
}

set before_repair [timing_lines shift_tree]
puts [join $before_repair \n]

# HOLD REPAIR
# Shift paths run from flop to flop through the scan inputs, which the functional constraints do not time.
set cells_before_repair [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin
set hold_cells [expr {[llength [$block getInsts]] - $cells_before_repair}]
detailed_placement
set placement_faults 0
if {[catch {check_placement -verbose -report_file_name [file join $report_dir cts_shift.placement.rpt]} message]} {
  puts "placement: $message"
  set placement_faults 1
}
estimate_parasitics -placement

set figures [concat $before_repair [timing_lines shift_repaired] [scan_spread_lines [scan_windows] shift]]
lappend figures "scan_branch_cells $scan_cells"
lappend figures "shift_hold_cells $hold_cells"
lappend figures "placement_faults $placement_faults"
lappend figures "shift_constraints_matching_nothing $unmatched"
write_figures cts_shift $figures

set report [file join $report_dir cts_shift.timing.rpt]
report_checks -scenes slow -path_delay max -group_path_count 5 -sort_by_slack -digits 1 > $report
report_checks -scenes fast -path_delay min -group_path_count 5 -sort_by_slack -digits 1 >> $report

set misses [budget_misses $figures [tree_stage_limits $shift_limits]]
foreach miss $misses {
  puts "clock budget missed: $miss"
}
if {[llength $misses]} { exit 1 }

write_db [file join $build_dir cts.odb]
write_def [file join $build_dir cts.def]
