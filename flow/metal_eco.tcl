source [file join [file dirname [info script]] route_setup.tcl]

read_db $::env(PATCH_BASE)
set ::clock_tree_built 1
set unmatched [read_constraints $::env(SDC_FILE)]
source [file join $platform_dir setRC.tcl]
set_dont_use $dont_use
set block [ord::get_db_block]

# LAYERS
# The same layers and adjustments as the global route stage, so that the changed nets see the
# capacity that the rest was routed with.
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max
set_global_routing_layer_adjustment M2 0.40
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-$signal_layer_max 0.15

# PATCH
# One edit a line: connect PIN NET (an open pin), release PIN NET (a pin on a tie net), move PIN NET
# (a pin on any other net), disconnect PIN, and net NAME (a new signal net between spares). PIN is
# INSTANCE/PIN with the names as the DEF writes them.
proc find_iterm {pin} {
  set slash [string last / $pin]
  set inst [$::block findInst [string range $pin 0 [expr {$slash - 1}]]]
  if {$slash < 1 || $inst eq "NULL"} { error "no instance for $pin" }
  set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} { error "no pin $pin" }
  return $iterm
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { error "no net $name" }
  if {[$net isSpecial]} { error "net $name is a supply net" }
  return $net
}

proc tie_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# EDITS
# The incremental router is started before the edits, so that it sees which nets they touch.
global_route -start_incremental

set channel [open $::env(PATCH_FILE)]
set patch [split [read $channel] \n]
close $channel

set edits 0
set touched {}
foreach line $patch {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} { continue }
  # Split by hand, since a list would take the backslashes out of escaped names
  if {![regexp {^(\S+)\s+(\S+)(?:\s+(\S+))?$} $line -> verb pin net_name]} {
    error "cannot read the edit: $line"
  }
  if {$verb eq "net"} {
    if {$net_name ne "" || [$block findNet $pin] ne "NULL"} { error "cannot create the net: $line" }
    odb::dbNet_create $block $pin
    [$block findNet $pin] setSigType SIGNAL
    lappend touched $pin
    puts "edit: $line"
    incr edits
    continue
  }
  set iterm [find_iterm $pin]
  set old [$iterm getNet]
  switch -- $verb {
    connect {
      if {$old ne "NULL"} { error "$pin is on [$old getName], not open" }
    }
    release {
      if {$old eq "NULL" || ![tie_net $old]} { error "$pin is not on a tie net" }
    }
    move {
      if {$old eq "NULL"} { error "$pin is open" }
    }
    disconnect {
      if {$old eq "NULL"} { error "$pin is already open" }
    }
    default {
      error "unknown edit: $line"
    }
  }
  if {($verb eq "disconnect") != ($net_name eq "")} { error "cannot read the edit: $line" }
  set net NULL
  if {$net_name ne ""} { set net [find_net $net_name] }

  # Spares, their tie nets and the clock tree are dont_touch, which the database enforces on every
  # connection. The mark is lifted for the edit alone.
  set held {}
  foreach object [list [$iterm getInst] $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  if {$old ne "NULL"} {
    lappend touched [$old getName]
    $iterm disconnect
  }
  if {$net ne "NULL"} {
    $iterm connect $net
    lappend touched [$net getName]
  }
  foreach object $held {
    $object setDoNotTouch 1
  }
  puts "edit: $line"
  incr edits
}
set touched [lsort -unique $touched]
puts "$edits edits on [llength $touched] nets"
if {$edits == 0} { error "the patch holds no edit" }

# ROUTE
# Only the nets whose pins changed lose their wires. Every cell, filler and decap stays where it is.
set rerouted [file join $report_dir patch.nets]
set channel [open $rerouted w]
foreach name $touched {
  set wire [[find_net $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $channel $name
}
close $channel
global_route -end_incremental
set drc_report [file join $report_dir patch.drc.rpt]
detailed_route -output_drc $drc_report -bottom_routing_layer $signal_layer_min -top_routing_layer $signal_layer_max -verbose 1
set router_violations [count_markers $drc_report]

set placement_faults 0
if {[catch {check_placement -verbose -report_file_name [file join $report_dir patch.placement.rpt]} message]} {
  puts "placement: $message"
  set placement_faults 1
}
set antenna_nets [check_antennas -report_file [file join $report_dir patch.antenna.rpt]]

write_db [file join $build_dir final.odb]
write_def [file join $build_dir final.def]

# TIMING AFTER THE PATCH
extract_parasitics -ext_model_file $extraction_rules
write_spef [file join $build_dir final.spef]
read_routed_parasitics [file join $build_dir final.spef]

set figures [report_corner_figures patch]

# The worst paths through the nets of the patch, tie nets aside
set signal_nets {}
foreach name $touched {
  if {![tie_net [find_net $name]]} { lappend signal_nets [get_nets $name] }
}
set paths_report [file join $report_dir patch.paths.rpt]
report_checks -corner slow -path_delay max -through $signal_nets -group_path_count 3 -digits 1 > $paths_report
report_checks -corner fast -path_delay min -through $signal_nets -group_path_count 3 -digits 1 >> $paths_report

# Worst setup (SS) and hold (FF) slack through each changed net
set channel [open [file join $report_dir patch.net_slack] w]
puts $channel "net setup_ss_ps hold_ff_ps"
foreach net $signal_nets {
  set slacks {}
  foreach {delay corner} {max slow min fast} {
    set path [lindex [find_timing_paths -through $net -path_delay $delay -corner $corner] 0]
    lappend slacks [expr {$path eq "" ? "unconstrained" : [format %.1f [get_property $path slack]]}]
  }
  puts $channel "[get_full_name $net] [join $slacks { }]"
}
close $channel
lappend figures "patch_edits $edits"
lappend figures "patch_nets [llength $touched]"
lappend figures "router_violations $router_violations"
lappend figures "antenna_nets $antenna_nets"
lappend figures "placement_faults $placement_faults"
lappend figures "unconnected_supply_pins [count_open_supply_pins]"
lappend figures "constraints_matching_nothing $unmatched"
write_figures patch $figures

if {$router_violations || $antenna_nets || $placement_faults} {
  exit 1
}
