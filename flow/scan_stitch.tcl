source [file join [file dirname [info script]] setup.tcl]

read_db [file join $build_dir spares.odb]
set unmatched [read_constraints $::env(SDC_FILE)]
source [file join $platform_dir setRC.tcl]
set_dont_use $dont_use
set_routing_layers -signal $signal_layer_min-$signal_layer_max

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK DOMAINS
# A flop's domain is the clock port reached by walking up its clock net through gates, buffers and the
# functional input of the root mux.
set domain_of_net [dict create]
proc clock_domain {net} {
  global domain_of_net
  set start $net
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    if {[dict exists $domain_of_net $net]} {
      set domain [dict get $domain_of_net $net]
      dict set domain_of_net $start $domain
      return $domain
    }
    foreach bterm [$net getBTerms] {
      dict set domain_of_net $start [$bterm getName]
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { break }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    switch -glob $cell {
      ICG* { set pin CLK }
      AO22* { set pin A1 }
      BUF* - INV* - HB* - CKINV* { set pin A }
      default { break }
    }
    set net [[$inst findITerm $pin] getNet]
  }
  return ""
}

# SCAN FLOPS
set flops {}
set first_stage [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match $scan_spare_pattern [$inst getName]]} { continue }
  set domain [clock_domain [[$inst findITerm CLK] getNet]]
  if {$domain eq ""} {
    error "no clock domain found for [$inst getName]"
  }
  lassign [$inst getLocation] x y
  lappend flops [list $inst $domain $x $y]
  dict set first_stage $inst [string match $sync_first_stage [$inst getName]]
}

# A flop whose data comes straight from another domain's flop is a synchronizer's first stage too.
foreach flop $flops {
  lassign $flop inst domain
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} { continue }
  foreach iterm [$net getITerms] {
    set source [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match SDFH* [[$source getMaster] getName]] &&
        [clock_domain [[$source findITerm CLK] getNet]] ne $domain} {
      dict set first_stage $inst 1
    }
  }
}

set flop_count [llength $flops]
puts "scan flops: $flop_count"
foreach domain $domain_order {
  puts "  $domain: [llength [lsearch -all -index 1 $flops $domain]]"
}

# PARTITION BY LOCATION
# Alternate cuts across the longer side give the chains compact areas, and the sizes are fixed ahead so
# that they differ by one at most.
set sizes {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend sizes [expr {$flop_count / $scan_chains + ($chain < $flop_count % $scan_chains ? 1 : 0)}]
}

proc split_flops {flops sizes} {
  if {[llength $sizes] == 1} {
    return [list $flops]
  }
  set xs [lmap flop $flops {lindex $flop 2}]
  set ys [lmap flop $flops {lindex $flop 3}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 2 : 3}]
  set sorted [lsort -integer -index $index $flops]
  set half [expr {[llength $sizes] / 2}]
  set count [tcl::mathop::+ {*}[lrange $sizes 0 [expr {$half - 1}]]]
  return [concat \
    [split_flops [lrange $sorted 0 [expr {$count - 1}]] [lrange $sizes 0 [expr {$half - 1}]]] \
    [split_flops [lrange $sorted $count end] [lrange $sizes $half end]]]
}

proc chain_order {flops band} {
  # Domain by domain, then a snake over bands of rows.
  global domain_order
  set keyed {}
  foreach flop $flops {
    lassign $flop inst domain x y
    set rank [lsearch $domain_order $domain]
    if {$rank < 0} { set rank [llength $domain_order] }
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $rank $row $along $flop]
  }
  set sorted [lsort -integer -index 2 $keyed]
  set sorted [lsort -integer -index 1 $sorted]
  set sorted [lsort -integer -index 0 $sorted]
  return [lmap item $sorted {lindex $item 3}]
}

set chains {}
foreach part [split_flops $flops $sizes] {
  set ordered [chain_order $part [expr {round($scan_band * $dbu)}]]

  # A synchronizer's first stage must not end a chain, so the last other flop moves to the end.
  if {[dict get $first_stage [lindex $ordered end 0]]} {
    for {set index [expr {[llength $ordered] - 2}]} {$index >= 0} {incr index -1} {
      if {![dict get $first_stage [lindex $ordered $index 0]]} { break }
    }
    if {$index < 0} {
      error "a chain holds only first stages of synchronizers"
    }
    set moved [lindex $ordered $index]
    set ordered [concat [lreplace $ordered $index $index] [list $moved]]
  }
  lappend chains $ordered
}

# STITCH
set lockup_master [$db findMaster $lockup_cell]
set port_buffer_master [$db findMaster $scan_port_buffer]
set core [$block getCoreArea]
set lockups 0
set listing {}
lappend listing "# chain position instance cell domain"
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan port $chain not found"
  }
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$chain"]
    $scan_in connect $net
  }
  set previous ""
  set position 0
  foreach flop [lindex $chains $chain] {
    lassign $flop inst domain x y
    if {$previous ne "" && $domain ne [lindex $previous 1]} {
      # The latch holds the last bit of the launching domain for half a cycle of its clock.
      set source [lindex $previous 0]
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$lockups"]
      set latch_net [odb::dbNet_create $block "scan_lockup_${chain}_${lockups}_q"]
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[$source findITerm CLK] getNet]
      [$latch findITerm Q] connect $latch_net
      $latch setLocation {*}[$source getLocation]
      $latch setPlacementStatus PLACED
      lappend listing "$chain $position [$latch getName] $lockup_cell [lindex $previous 1]"
      set net $latch_net
      incr lockups
    }
    [$inst findITerm SI] connect $net
    lappend listing "$chain $position [$inst getName] [[$inst getMaster] getName] $domain"
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain_${chain}_$position"]
      $output connect $net
    }
    set previous $flop
    incr position
  }

  # The port's tie-off from synthesis goes, and the last flop drives it.
  set old [$scan_out getNet]
  $scan_out disconnect
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set loads 0
    foreach iterm [$old getITerms] {
      if {![$iterm isOutputSignal]} { incr loads }
    }
    if {$loads == 0} {
      foreach iterm [$old getITerms] { odb::dbInst_destroy [$iterm getInst] }
      odb::dbNet_destroy $old
    }
  }
  # The port gets a buffer of its own, because the last flop's output also drives its logic.
  set port_box [$scan_out getBBox]
  set port_x [expr {min(max(([$port_box xMin] + [$port_box xMax]) / 2, [$core xMin]), [$core xMax] - 2000)}]
  set port_y [expr {min(max(([$port_box yMin] + [$port_box yMax]) / 2, [$core yMin]), [$core yMax] - 1000)}]
  set buffer [odb::dbInst_create $block $port_buffer_master "scan_out_buffer_$chain"]
  set port_net [odb::dbNet_create $block "scan_out_$chain"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  $scan_out connect $port_net
  $buffer setLocation $port_x $port_y
  $buffer setPlacementStatus PLACED
}
global_connect

set lengths [lmap chain $chains {llength $chain}]
set ends_on_first_stage 0
foreach chain $chains {
  if {[dict get $first_stage [lindex $chain end 0]]} { incr ends_on_first_stage }
}

set channel [open [file join $build_dir chains.txt] w]
puts $channel [join $listing \n]
close $channel

# SCAN ENABLE TREE
# scan_en is held by case analysis in the functional constraints, so its net is buffered only on request.
estimate_parasitics -placement
repair_design -case_ports
set fanout 0
set leaves 0
foreach inst [$block getInsts] {
  set iterm [$inst findITerm SE]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { continue }
  set net [$iterm getNet]
  if {[$net getName] eq "scan_en"} { incr fanout }
}
foreach iterm [[$block findNet scan_en] getITerms] { incr leaves }

# FIGURES
set figures {}
lappend figures "scan_chains [llength $chains]"
lappend figures "scan_chain_min [tcl::mathfunc::min {*}$lengths]"
lappend figures "scan_chain_max [tcl::mathfunc::max {*}$lengths]"
lappend figures "scan_lockups $lockups"
lappend figures "scan_ends_on_first_stage $ends_on_first_stage"
lappend figures "scan_enable_port_loads $leaves"
lappend figures "constraints_matching_nothing $unmatched"
lappend figures "unconstrained_endpoints [count_unconstrained_endpoints scan_stitch]"
lappend figures "macro_faults [check_macros]"
lappend figures "unconnected_supply_pins [count_open_supply_pins]"
write_figures scan_stitch $figures

write_db [file join $build_dir scan_stitch.odb]
write_def [file join $build_dir scan_stitch.def]
