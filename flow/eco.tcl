source [file join [file dirname [info script]] route_setup.tcl]

# MODE
# Constraints cannot be taken back within a session, so each mode's round has a session of its own.
set mode $::env(ECO_MODE)
set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
set constraints [dict get [list func $::env(SDC_FILE) shift $::env(SDC_SHIFT_FILE)] $mode]

read_db [file join $build_dir $input.odb]
set ::clock_tree_built 1
set unmatched [read_constraints $constraints]
source [file join $platform_dir setRC.tcl]
set_dont_use $dont_use
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max
set block [ord::get_db_block]
read_routed_parasitics [file join $build_dir $input.spef]

# LIMITS
# Nets held constant by case analysis are left out of the slew and load checks here, but sign-off
# checks them (the scan enable tree). The holds are lifted while limits are counted and repaired.
proc held_ports {} {
  set held {}
  foreach port [all_inputs] {
    set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
    if {$value in {0 1}} { lappend held $port $value }
  }
  return $held
}

proc limit_violations {held} {
  foreach {port value} $held { unset_case_analysis $port }
  set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] +
    [sta::max_fanout_violation_count]}]
  foreach {port value} $held { set_case_analysis $value $port }
  return $count
}

set held [held_ports]

# SCAN CLOCK BRANCHES
# The tree stage balances the three scan branches on placement estimates, which price the long scan
# wires to the west and east muxes well above their routed delay, so the converter and baseband flops
# come out early. The shift round balances them again on the extracted wires, with delay cells ahead of
# each early mux's scan input (B1). Only those cells move the branches, so the flops' offsets below
# their mux are measured once and the cells are then sized on the arrival at the mux output.
if {$mode eq "shift"} {
  source [file join $flow_dir clock_trunk.tcl]
  set muxes [scan_muxes]
  set domain_flops [scan_domain_flops $muxes]
}

proc mux_arrival {mux corner} {
  return [lindex [clock_arrival "[$mux getName]/Y" $corner] 1]
}

proc scan_ends {offsets} {
  global muxes
  set ends [dict create]
  dict for {domain mux} $muxes {
    dict set ends $domain [expr {[mux_arrival $mux slow] + [lindex [dict get $offsets $domain] 1]}]
  }
  return $ends
}

# The target is the latest flop of any branch as routed, so the cells never raise the insertion delay. A
# branch takes a delay cell only where the cell's own delay still fits below the target. A midpoint target
# let a branch overshoot by most of a cell, which set the scan clock's insertion in rxfe_tall.
proc balance_scan_branches {windows} {
  global muxes delay_buffers delay_buffer_ps
  set offsets [dict create]
  dict for {domain mux} $muxes {
    lassign [dict get $windows $domain slow] early late
    set at_mux [mux_arrival $mux slow]
    dict set offsets $domain [list [expr {$early - $at_mux}] [expr {$late - $at_mux}]]
  }
  set cells 0
  set latest [tcl::mathfunc::max {*}[dict values [scan_ends $offsets]]]
  for {set round 0} {$round < 24} {incr round} {
    set ends [scan_ends $offsets]
    set added 0
    dict for {domain mux} $muxes {
      set deficit [expr {$latest - [dict get $ends $domain]}]
      set choice [expr {$deficit >= [lindex $delay_buffer_ps 1] ? 1 : 0}]
      if {$deficit < [lindex $delay_buffer_ps $choice]} { continue }
      lassign [inst_centre $mux] x y
      insert_scan_cell $mux [lindex $delay_buffers $choice] clk_scan_balance_$domain \
        [list [microns $x] [microns [expr {$y + 1080}]]] 0
      incr cells
      incr added
    }
    if {!$added} { break }
  }
  dict for {domain mux} $muxes {
    keep_scan_branch $mux
  }
  return $cells
}

set scan_before {}
set scan_unbalanced 0
if {$mode eq "shift"} {
  set scan_before [scan_windows]
  set ends [dict values [dict map {domain window} $scan_before {lindex [dict get $window slow] 1}]]
  set scan_unbalanced [expr {[tcl::mathfunc::max {*}$ends] - [tcl::mathfunc::min {*}$ends] >= [lindex $delay_buffer_ps 0]}]
  puts [join [scan_spread_lines $scan_before shift_routed_before] \n]
}

# WHAT IS LEFT
set before [report_corner_figures ${output}_before]
set setup_short [expr {[worst_slack -corner slow -max] < $repair_setup_margin}]
set hold_short [expr {[worst_slack -corner fast -min] < $eco_hold_margin}]
set limits_broken [limit_violations $held]
puts "before the $mode ECO: [join $before {, }], limit violations $limits_broken"

proc instance_state {inst} {
  set location [$inst getLocation]
  return [list [[$inst getMaster] getName] [lindex $location 0] [lindex $location 1] [$inst getOrient]]
}

proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getId]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set cells_added 0
set cells_resized 0
set nets_rerouted 0
set router_violations 0
set scan_cells 0
set edited [expr {$setup_short || $hold_short || $limits_broken > 0 || $scan_unbalanced}]

proc decap_places {} {
  global block decap_cells
  set places [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $decap_cells} { dict set places [$inst getName] [instance_state $inst] }
  }
  return $places
}
set decap_before [decap_places]
set decap_released {}

if {$edited} {
  # SNAPSHOT
  # Fill only. remove_fillers takes every spacer cell, and the kit's decap cells are spacers too.
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fill_cells} { odb::dbInst_destroy $inst }
  }
  array set old_state {}
  foreach inst [$block getInsts] {
    set old_state([$inst getId]) [instance_state $inst]
  }
  array set old_nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} { continue }
    set old_nets([$net getId]) [net_signature $net]
  }

  # DECAP FOR HOLD BUFFERS
  # Decap goes in before routing and takes the gaps beside the registers, so hold buffers added here
  # landed far from their endpoints. A round that repairs hold first frees the decap within a few
  # microns of each failing endpoint, and fill takes whatever the buffers leave.
  if {$hold_short} {
    set dbu [$block getDbUnitsPerMicron]
    set radius [expr {$decap_release_radius * $dbu}]
    set points {}
    foreach path [find_timing_paths -path_delay min -corner fast -slack_max $eco_hold_margin \
                    -group_path_count 10000 -endpoint_path_count 1] {
      set pin [get_full_name [$path endpoint]]
      set parts [split $pin /]
      set inst [$block findInst [join [lrange $parts 0 end-1] /]]
      if {$inst eq "NULL"} { continue }
      set box [$inst getBBox]
      lappend points [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ni $decap_cells} { continue }
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      foreach {px py} $points {
        if {abs($x - $px) <= $radius && abs($y - $py) <= $radius} {
          lappend decap_released [$inst getName]
          odb::dbInst_destroy $inst
          break
        }
      }
    }
    puts "decap freed for hold buffers: [llength $decap_released] cells around [expr {[llength $points] / 2}] endpoints"
  }

  # REPAIR
  global_route -start_incremental
  if {$scan_unbalanced} {
    set scan_cells [balance_scan_branches $scan_before]
    set hold_short [expr {[worst_slack -corner fast -min] < $eco_hold_margin}]
    puts "scan branches: $scan_cells delay cells"
  }
  if {$limits_broken > 0} {
    foreach {port value} $held { unset_case_analysis $port }
    repair_design -slew_margin 5 -cap_margin 5
    foreach {port value} $held { set_case_analysis $value $port }
  }
  if {$setup_short} {
    repair_timing -setup -setup_margin $repair_setup_margin
  }
  if {$hold_short} {
    repair_timing -hold -hold_margin $eco_hold_margin
  }

  # PLACEMENT OF NEW AND RESIZED CELLS
  # Every cell that kept its master and place is locked, so that legalization cannot shift cells
  # whose wires stay.
  set locked {}
  foreach inst [$block getInsts] {
    set id [$inst getId]
    if {[info exists old_state($id)] && $old_state($id) eq [instance_state $inst] &&
        [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # TOUCHED NETS
  # A net is routed again when its pins changed or one of its cells was added, resized or moved.
  array set touched_net {}
  foreach inst [$block getInsts] {
    set id [$inst getId]
    if {![info exists old_state($id)]} {
      incr cells_added
    } elseif {$old_state($id) eq [instance_state $inst]} {
      continue
    } elseif {[lindex $old_state($id) 0] ne [[$inst getMaster] getName]} {
      incr cells_resized
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { set touched_net([$net getId]) $net }
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} { continue }
    set id [$net getId]
    if {![info exists old_nets($id)] || $old_nets($id) ne [net_signature $net]} {
      set touched_net($id) $net
    }
  }
  foreach id [array names touched_net] {
    set wire [$touched_net($id) getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr nets_rerouted
  }
  puts "$mode ECO: $cells_added cells added, $cells_resized resized, $nets_rerouted nets to route again"

  # ROUTE
  global_route -end_incremental
  set drc_report [file join $report_dir $output.drc.rpt]
  detailed_route -output_drc $drc_report -bottom_routing_layer $signal_layer_min -top_routing_layer $signal_layer_max -verbose 1
  set router_violations [count_markers $drc_report]

  # FILL
  filler_placement $fill_cells
  global_connect
}

# Decap is fixed, so the round may neither move nor drop it, but for what it freed for hold buffers.
set decap_after [decap_places]
set decap_changed 0
dict for {name place} $decap_before {
  if {$name in $decap_released} { continue }
  if {![dict exists $decap_after $name] || [dict get $decap_after $name] ne $place} { incr decap_changed }
}

set placement_faults 0
if {[catch {check_placement -verbose -report_file_name [file join $report_dir $output.placement.rpt]} message]} {
  puts "placement: $message"
  set placement_faults 1
}
set antenna_nets [check_antennas -report_file [file join $report_dir $output.antenna.rpt]]

write_db [file join $build_dir $output.odb]
write_def [file join $build_dir $output.def]

# TIMING AFTER THE ECO
if {$edited} {
  extract_parasitics -ext_model_file $extraction_rules
  write_spef [file join $build_dir $output.spef]
} else {
  file copy -force [file join $build_dir $input.spef] [file join $build_dir $output.spef]
}
read_routed_parasitics [file join $build_dir $output.spef]

set figures [list "eco_mode $mode"]
set figures [concat $figures [report_corner_figures $output]]
lappend figures "eco_edited $edited"
lappend figures "eco_cells_added $cells_added"
lappend figures "eco_cells_resized $cells_resized"
lappend figures "eco_nets_rerouted $nets_rerouted"
lappend figures "limit_violations [limit_violations $held]"
lappend figures "router_violations $router_violations"
lappend figures "antenna_nets $antenna_nets"
lappend figures "placement_faults $placement_faults"
lappend figures "unconnected_supply_pins [count_open_supply_pins]"
lappend figures "constraints_matching_nothing $unmatched"
lappend figures "scan_branch_cells $scan_cells"
lappend figures "decap_cells [dict size $decap_after]"
lappend figures "decap_cells_moved_or_lost $decap_changed"
lappend figures "decap_cells_freed [llength $decap_released]"
set misses {}
if {$mode eq "shift"} {
  set figures [concat $figures [scan_spread_lines $scan_before shift_routed_before] [scan_spread_lines [scan_windows] shift]]
  set misses [budget_misses $figures $shift_limits]
}
write_figures $output $figures
foreach miss $misses {
  puts "clock budget missed: $miss"
}

if {$router_violations || $antenna_nets || $placement_faults || $decap_changed || [llength $misses]} {
  exit 1
}
