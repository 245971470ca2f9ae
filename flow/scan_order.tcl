# CHAINS AS STITCHED
# A chain is walked from its scan_in port. Each element's successor is the one scan input, lockup latch
# or port buffer below its output net, found through any buffers that repair put there. The successor
# is entered where its own run of buffers starts, and that pin moves when the chain is stitched again,
# so that a buffer shared with functional loads stays where it is.
proc chain_successor {net {climb 1}} {
  set found {}
  set feeds [dict create]
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [net_loads $current] {
      set inst [$iterm getInst]
      switch -glob -- "[[$iterm getMTerm] getName] [$inst getName]" {
        "SI *" - "D scan_lockup_*" - "A scan_out_buffer_*" { lappend found $iterm }
        default {
          if {[string match BUF* [[$inst getMaster] getName]]} {
            set output [pin_net $inst Y]
            dict set feeds $output $iterm
            lappend pending $output
          }
        }
      }
    }
  }
  if {[llength $found] != 1} {
    error "net [$net getName] feeds [llength $found] chain elements"
  }
  set element [lindex $found 0]
  set entry $element
  set current [$element getNet]
  while {$climb && [dict exists $feeds $current] && [net_loads $current] eq [list $entry]} {
    set entry [dict get $feeds $current]
    set current [$entry getNet]
  }
  return [list $element $entry]
}

proc chain_output {inst} {
  set pin [expr {[string match scan_lockup_* [$inst getName]] ? "Q" : "QN"}]
  set net [pin_net $inst $pin]
  if {$net eq "NULL"} { error "[$inst getName] drives no chain" }
  return $net
}

# Head net, segments of flops, the lockups between them, the port buffer and each element's entry pin,
# for one chain. The head is the net at the first scan input, behind any buffers at the port.
proc walk_chain {chain} {
  global scan_spare_pattern
  set block [ord::get_db_block]
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL"} { error "scan_in\[$chain\] not found" }
  lassign [chain_successor [$port getNet] 0] iterm entry
  set head [$iterm getNet]
  set segments {}
  set segment {}
  set lockups {}
  set entries [dict create]
  for {set count 0} {$count < 100000} {incr count} {
    set inst [$iterm getInst]
    set name [$inst getName]
    dict set entries $inst $entry
    if {[string match $scan_spare_pattern $name]} { error "spare flop $name is in chain $chain" }
    if {[string match scan_out_buffer_* $name]} {
      if {$name ne "scan_out_buffer_$chain"} { error "chain $chain ends on $name" }
      lappend segments $segment
      return [list $head $segments $lockups $inst $entries]
    }
    if {[string match scan_lockup_* $name]} {
      lappend segments $segment
      lappend lockups $inst
      set segment {}
    } else {
      lappend segment $inst
    }
    lassign [chain_successor [chain_output $inst]] iterm entry
  }
  error "chain $chain does not reach its scan_out"
}

proc chain_names {walk} {
  lassign $walk head segments lockups tail
  set names [list [$head getName] [$tail getName] [lmap lockup $lockups {$lockup getName}]]
  foreach segment $segments {
    lappend names [lsort [lmap inst $segment {$inst getName}]]
  }
  return $names
}

# DOMAINS AND SYNCHRONIZERS
set scan_domain_of [dict create]
dict for {domain iterms} [scan_domain_flops [scan_muxes]] {
  foreach iterm $iterms { dict set scan_domain_of [[$iterm getInst] getName] $domain }
}

proc flop_domain {inst} {
  global scan_domain_of
  set name [$inst getName]
  if {![dict exists $scan_domain_of $name]} { error "no clock domain found for $name" }
  return [dict get $scan_domain_of $name]
}

# A first stage matches the synchronizer name or takes its data from another domain's flop, here
# through buffers, since placement repair may have put some on the data net since stitching.
proc first_stage {inst} {
  global sync_first_stage scan_domain_of
  if {[string match $sync_first_stage [$inst getName]]} { return 1 }
  set net [pin_net $inst D]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} { return 0 }
    set source [$driver getInst]
    if {[is_flop $source]} {
      return [expr {[dict exists $scan_domain_of [$source getName]] && [flop_domain $source] ne [flop_domain $inst]}]
    }
    if {![string match BUF* [[$source getMaster] getName]]} { return 0 }
    set net [pin_net $source A]
  }
  return 0
}

# SHORT PATHS
# Nearest neighbour from the start, then reversals of runs that shorten the path. Nodes are lists
# {key x y}, the start and finish points {x y}, and an empty finish leaves the end free.
proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc short_path {nodes start finish} {
  global scan_order_passes
  set path {}
  set here $start
  while {[llength $nodes]} {
    set best 0
    set best_distance -1
    set index 0
    foreach node $nodes {
      set distance [manhattan $here [lrange $node 1 2]]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set node [lindex $nodes $best]
    lappend path $node
    set nodes [lreplace $nodes $best $best]
    set here [lrange $node 1 2]
  }

  set points [list $start {*}[lmap node $path {lrange $node 1 2}]]
  if {[llength $finish]} { lappend points $finish }
  set last [expr {[llength $path]}]
  for {set pass 0} {$pass < $scan_order_passes} {incr pass} {
    set improved 0
    for {set i 1} {$i < $last} {incr i} {
      for {set j [expr {$i + 1}]} {$j <= $last} {incr j} {
        set before [lindex $points [expr {$i - 1}]]
        set first [lindex $points $i]
        set second [lindex $points $j]
        set gain [expr {[manhattan $before $first] - [manhattan $before $second]}]
        if {$j + 1 < [llength $points]} {
          set after [lindex $points [expr {$j + 1}]]
          set gain [expr {$gain + [manhattan $second $after] - [manhattan $first $after]}]
        }
        if {$gain > 0} {
          set points [lreplace $points $i $j {*}[lreverse [lrange $points $i $j]]]
          set path [lreplace $path [expr {$i - 1}] [expr {$j - 1}] {*}[lreverse [lrange $path [expr {$i - 1}] [expr {$j - 1}]]]]
          set improved 1
        }
      }
    }
    if {!$improved} { break }
  }
  return [lmap node $path {lindex $node 0}]
}

proc nearest {nodes point} {
  set best ""
  set best_distance -1
  foreach node $nodes {
    set distance [manhattan $point [lrange $node 1 2]]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $node
      set best_distance $distance
    }
  }
  return $best
}

# ORDER OF A SEGMENT
# Flops are grouped by their leaf net. The groups are visited in a short path from the element before
# the segment to the one after it, and each group in a short path from the flop nearest the previous
# group to the one nearest the next. A lockup's own leaf, when the segment has one, is visited last.
proc order_segment {flops start finish last_leaf last_in_chain} {
  set groups [dict create]
  foreach inst $flops {
    dict lappend groups [[pin_net $inst CLK] getName] [list $inst {*}[inst_centre $inst]]
  }
  set centres [dict create]
  dict for {leaf members} $groups {
    set sum_x 0
    set sum_y 0
    foreach member $members {
      incr sum_x [lindex $member 1]
      incr sum_y [lindex $member 2]
    }
    set count [llength $members]
    dict set centres $leaf [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }

  set nodes {}
  dict for {leaf centre} $centres {
    if {$leaf ne $last_leaf} { lappend nodes [list $leaf {*}$centre] }
  }
  if {[dict exists $centres $last_leaf]} {
    set leaves [concat [short_path $nodes $start [dict get $centres $last_leaf]] [list $last_leaf]]
  } else {
    set leaves [short_path $nodes $start $finish]
  }

  set order {}
  set here $start
  foreach leaf $leaves next_leaf [lrange $leaves 1 end] {
    set next [expr {$next_leaf eq "" ? $finish : [dict get $centres $next_leaf]}]
    set members [dict get $groups $leaf]
    set entry [nearest $members $here]
    set rest [lsearch -all -inline -not -exact $members $entry]
    lappend order [lindex $entry 0]
    set here [lrange $entry 1 2]
    if {![llength $rest]} { continue }

    # The chain's last flop must not be a synchronizer's first stage.
    set candidates $rest
    if {$last_in_chain && $next_leaf eq ""} {
      set candidates {}
      foreach member $rest {
        if {![first_stage [lindex $member 0]]} { lappend candidates $member }
      }
    }
    if {![llength $candidates]} {
      lappend order {*}[short_path $rest $here {}]
      set here [inst_centre [lindex $order end]]
      continue
    }
    set exit [nearest $candidates $next]
    set rest [lsearch -all -inline -not -exact $rest $exit]
    lappend order {*}[short_path $rest $here [lrange $exit 1 2]] [lindex $exit 0]
    set here [lrange $exit 1 2]
  }

  # Where the last group holds only first stages, the last other flop moves to the end.
  if {$last_in_chain && [first_stage [lindex $order end]]} {
    for {set index [expr {[llength $order] - 2}]} {$index >= 0} {incr index -1} {
      if {![first_stage [lindex $order $index]]} { break }
    }
    if {$index < 0} { error "a chain's last segment holds only first stages of synchronizers" }
    set moved [lindex $order $index]
    set order [concat [lreplace $order $index $index] [list $moved]]
  }
  return $order
}

# HOP FIGURES
proc hop_figures {walks tag} {
  set same 0
  set other 0
  set length 0
  foreach walk $walks {
    lassign $walk head segments lockups tail
    set elements {}
    foreach segment $segments lockup [concat $lockups [list $tail]] {
      lappend elements {*}$segment $lockup
    }
    set previous ""
    foreach inst $elements {
      if {$previous ne ""} {
        set length [expr {$length + [manhattan [inst_centre $previous] [inst_centre $inst]]}]
        if {[is_flop $previous] && [is_flop $inst]} {
          if {[pin_net $previous CLK] eq [pin_net $inst CLK]} { incr same } else { incr other }
        }
      }
      set previous $inst
    }
  }
  return [list "${tag}_hops_one_leaf $same" "${tag}_hops_two_leaves $other" \
    [format "${tag}_hop_length_um %.0f" [microns $length]]]
}

# ORDER
set chain_walks {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend chain_walks [walk_chain $chain]
}
set order_figures [hop_figures $chain_walks scan_stitched]

set leaf_groups 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lassign [lindex $chain_walks $chain] head segments lockups tail entries
  set driver [net_driver $head]
  if {$driver eq ""} {
    set box [[lindex [$head getBTerms] 0] getBBox]
    set start [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  } else {
    set start [inst_centre [$driver getInst]]
  }

  set net $head
  foreach segment $segments end [concat $lockups [list $tail]] {
    set last_leaf [expr {$end eq $tail ? "" : [[pin_net $end CLK] getName]}]
    set finish [inst_centre [[dict get $entries $end] getInst]]
    set order [order_segment $segment $start $finish $last_leaf [expr {$end eq $tail}]]
    incr leaf_groups [llength [lsort -unique [lmap inst $order {[pin_net $inst CLK] getName}]]]

    foreach inst [concat $order [list $end]] {
      set entry [dict get $entries $inst]
      $entry disconnect
      $entry connect $net
      if {$inst ne $tail} { set net [chain_output $inst] }
    }
    set start [inst_centre $end]
  }
}

# CHECK
# Every chain must keep its members, length, lockups, domain order and rules as stitched.
set new_walks {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set walk [walk_chain $chain]
  if {[chain_names $walk] ne [chain_names [lindex $chain_walks $chain]]} {
    error "chain $chain changed its members in re-ordering"
  }
  lassign $walk head segments lockups tail
  foreach segment $segments {
    if {[llength [lsort -unique [lmap inst $segment {flop_domain $inst}]]] != 1} {
      error "chain $chain has a segment of mixed domains"
    }
  }
  if {[first_stage [lindex $segments end end]]} {
    error "chain $chain ends on a synchronizer's first stage"
  }
  lappend new_walks $walk
}

# LISTING
# The listing of the re-ordered chains replaces the stitch stage's, since the routed layout has this order.
set listing [list "# chain position instance cell domain"]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lassign [lindex $new_walks $chain] head segments lockups tail
  set position 0
  foreach segment $segments lockup [concat $lockups [list ""]] {
    foreach inst $segment {
      lappend listing "$chain $position [$inst getName] [[$inst getMaster] getName] [flop_domain $inst]"
      incr position
    }
    if {$lockup ne ""} {
      lappend listing "$chain $position [$lockup getName] [[$lockup getMaster] getName] [flop_domain [lindex $segment end]]"
    }
  }
}
set channel [open [file join $build_dir chains.txt] w]
puts $channel [join $listing \n]
close $channel

estimate_parasitics -placement
lappend order_figures {*}[hop_figures $new_walks scan_ordered] "scan_leaf_groups $leaf_groups"
write_figures scan_order $order_figures
