# NETLIST QUERIES
proc find_inst {pattern master_pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $master_pattern [[$inst getMaster] getName]] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $master_pattern matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "[$inst getName] has no pin $pin" }
  return [$iterm getNet]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { lappend loads $iterm }
  }
  return $loads
}

proc is_flop {inst} {
  return [regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc flop_centroid {insts} {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    lassign [inst_centre $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $insts]
  return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}

# Register clock pins and macro clock pins below a net, through the buffers of a tree.
# With through_banks 0 the walk stops at the bank gates, whose flops are branches of their own, and at the
# delay cells ahead of them, listed in ::bank_feeds.
proc tree_sinks {net {through_banks 1}} {
  set flops {}
  set others {}
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    if {[dict exists $seen $current]} { continue }
    dict set seen $current 1
    foreach iterm [net_loads $current] {
      set inst [$iterm getInst]
      if {[is_flop $inst]} {
        lappend flops $iterm
      } elseif {([is_buffer $inst] || [string match ICG* [[$inst getMaster] getName]]
                 && [$iterm getMTerm] eq [[$inst getMaster] findMTerm CLK])
                && ($through_banks || (![string match *gb_* [$inst getName]]
                    && (![info exists ::bank_feeds] || [$inst getName] ni $::bank_feeds)))} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend pending [$out getNet] }
        }
      } else {
        lappend others $iterm
      }
    }
  }
  return [list $flops $others]
}

# Nets of a tree whose loads include a register, with their drivers.
proc leaf_nets {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    set has_flop 0
    foreach iterm [net_loads $current] {
      set inst [$iterm getInst]
      if {[is_flop $inst]} {
        set has_flop 1
      } elseif {[is_buffer $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend pending [$out getNet] }
        }
      }
    }
    if {$has_flop} { lappend leaves $current }
  }
  return $leaves
}

# The register behind a gate's enable, through any buffers and inverters that repair put there.
proc enable_register {gate} {
  set net [pin_net $gate ENA]
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} { break }
    set inst [$driver getInst]
    if {[is_flop $inst]} { return $inst }
    if {![is_buffer $inst]} { break }
    set net [pin_net $inst A]
  }
  error "no register found behind the enable of [$gate getName]"
}

# The die edge that a port lies on, and the sign of a step in y that leads from it into the core
proc port_edge {port} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set box [[$block findBTerm $port] getBBox]
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box xMin] <= [$die xMin]} { return west }
  return east
}

proc inward_sign {port} {
  return [expr {[port_edge $port] eq "north" ? -1 : 1}]
}

# PLACEMENT HELPERS
proc place_centred {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

proc new_inst {master_name name x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { error "cell $master_name not found" }
  set inst [odb::dbInst_create $block $master $name]
  place_centred $inst $x $y
  return $inst
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc move_load {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# SCAN CLOCK BRANCHES
# The nets from clk_scan to the root muxes are kept from repair, so each edit opens them and the mux,
# inserts the cell ahead of the mux's scan input and keeps the new net and cell as well. Within an
# incremental route the branch stays open until the caller keeps it, because a kept net is not routed
# again and its delay would not change.
proc insert_scan_cell {mux cell name location {keep 1}} {
  set input [$mux findITerm B1]
  set net [$input getNet]
  set kept_mux [$mux isDoNotTouch]
  $mux setDoNotTouch 0
  $net setDoNotTouch 0
  insert_buffer -load_pins [list [iterm_name $input]] -buffer_cell $cell \
    -buffer_name $name -net_name ${name}_net -location $location
  $mux setDoNotTouch $kept_mux
  if {$keep} { keep_scan_branch $mux }
}

proc keep_scan_branch {mux} {
  set net [pin_net $mux B1]
  for {set depth 0} {$depth < 32} {incr depth} {
    $net setDoNotTouch 1
    set driver [net_driver $net]
    if {$driver eq ""} { return }
    set inst [$driver getInst]
    if {![is_buffer $inst]} { error "scan clock branch of [$mux getName] passes [$inst getName]" }
    $inst setDoNotTouch 1
    set net [pin_net $inst A]
  }
  error "scan clock branch of [$mux getName] is longer than 32 cells"
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# CLOCK ARRIVALS
# Early and late arrival of the rising clock edge at a pin, in ps, at one corner.
proc clock_arrival {pin_name corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 [get_pins $pin_name]]
  foreach line [split $text \n] {
    if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $line -> early late]} {
      return [list $early $late]
    }
  }
  return {}
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Least, mean and greatest late arrival over register clock pins, in ps.
proc arrival_spread {iterms corner {sample 0}} {
  if {$sample > 0 && [llength $iterms] > $sample} {
    set step [expr {double([llength $iterms]) / $sample}]
    set picked {}
    for {set index 0} {$index < $sample} {incr index} {
      lappend picked [lindex $iterms [expr {int($index * $step)}]]
    }
    set iterms $picked
  }
  set times {}
  foreach iterm $iterms {
    set arrival [clock_arrival [iterm_name $iterm] $corner]
    if {[llength $arrival]} { lappend times [lindex $arrival 1] }
  }
  if {![llength $times]} { return {} }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
}

# SCAN DOMAINS
# The three root muxes, and the flops below each, through which clk_scan reaches every flop.
proc scan_muxes {} {
  return [dict create \
    clk_core [find_inst u_core_mux.u_cell AO22*] \
    clk_adc [find_inst u_adc_mux.u_cell AO22*] \
    clk_bb [find_inst u_bb_mux.u_cell AO22*]]
}

proc scan_domain_flops {muxes} {
  set domain_flops [dict create]
  dict for {domain mux} $muxes {
    dict set domain_flops $domain [lindex [tree_sinks [pin_net $mux Y]] 0]
  }
  return $domain_flops
}

# Earliest and latest flop of each domain at each corner, in ps.
proc scan_windows {} {
  global domain_flops
  set windows [dict create]
  dict for {domain flops} $domain_flops {
    foreach corner {slow fast} {
      lassign [arrival_spread $flops $corner] least mean most
      dict set windows $domain $corner [list $least $most]
    }
  }
  return $windows
}

proc scan_spread_lines {windows tag} {
  set lines {}
  foreach corner {slow fast} {
    set least {}
    set most {}
    dict for {domain window} $windows {
      lassign [dict get $window $corner] early late
      lappend lines [format "${tag}_${domain}_${corner}_ps %.1f %.1f" $early $late]
      lappend least $early
      lappend most $late
    }
    lappend lines [format "${tag}_spread_${corner}_ps %.1f" \
      [expr {[tcl::mathfunc::max {*}$most] - [tcl::mathfunc::min {*}$least]}]]
    lappend lines [format "${tag}_insertion_${corner}_ps %.1f" [tcl::mathfunc::max {*}$most]]
  }
  return $lines
}

# BUDGETS
# The tree stages read insertion delay from placement estimates, which came out 3 to 13 ps above the routed
# figures (release 1.3, rxfe_tall, trunk-1, r15-6), so there the insertion limits take a margin. The
# routed layout is held to the limits themselves by the ECO stage and the clock check.
proc tree_stage_limits {limits} {
  return [dict map {figure limit} $limits {
    expr {[string match *insertion* $figure] ? $limit + $::tree_estimate_margin : $limit}
  }]
}

# Figures over their limit, and limits with no figure, since a budget that was not measured is not met.
proc budget_misses {figures limits} {
  set values [dict create]
  foreach line $figures {
    dict set values [lindex $line 0] [lindex $line 1]
  }
  set misses {}
  dict for {name limit} $limits {
    if {![dict exists $values $name] || ![string is double -strict [dict get $values $name]]} {
      lappend misses "$name not measured"
    } elseif {!([dict get $values $name] <= $limit)} {
      lappend misses "$name [dict get $values $name] over $limit"
    }
  }
  return $misses
}
