source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir clock_trunk.tcl]

read_db [file join $build_dir global_place.odb]
set unmatched [read_constraints $::env(SDC_FILE)]
source [file join $platform_dir setRC.tcl]
set_dont_use $dont_use
set_routing_layers -signal $signal_layer_min-$signal_layer_max

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# CLOCK REGIONS
# Before the trees exist every register sits on its region's net, behind a regional gate or a root mux.
set region_nets [dict create]
foreach region {hb1 hb2 primary chsel energy record} {
  dict set region_nets $region [pin_net [find_inst *g_${region}.* ICGx2*] GCLK]
}
dict set region_nets free [pin_net [find_inst u_core_mux.u_cell AO22*] Y]
dict set region_nets adc [pin_net [find_inst u_adc_mux.u_cell AO22*] Y]
dict set region_nets bb [pin_net [find_inst u_bb_mux.u_cell AO22*] Y]

# The flops behind a bank gate belong to the bank gate's region.
set region_flops {}
dict for {region net} $region_nets {
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    if {[is_flop $inst]} {
      lappend region_flops [list $region {*}[inst_centre $inst]]
    } elseif {[string match ICG* [[$inst getMaster] getName]] && [string match *gb_* [$inst getName]]} {
      foreach bank_iterm [net_loads [pin_net $inst GCLK]] {
        if {[is_flop [$bank_iterm getInst]]} {
          lappend region_flops [list $region {*}[inst_centre [$bank_iterm getInst]]]
        }
      }
    }
  }
}
puts "registers on region nets: [llength $region_flops]"

# STANDARD-CELL AREA
# Sample points on a 1 um grid in the rows, off the macros and their halos.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [expr {round($macro_halo * $dbu)}]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

proc in_macro {x y} {
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
  }
  return 0
}

set step $dbu
set samples {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  for {set x [expr {[$box xMin] + $step / 2}]} {$x < [$box xMax]} {incr x $step} {
    if {![in_macro $x $y]} { lappend samples [list $x $y] }
  }
}
puts "standard-cell sample points: [llength $samples]"

# CLUSTER SITES
# A grid point that falls on a macro moves to the nearest sample point, and clusters are added at the
# point farthest from any cluster until every point is within reach.
proc nearest_sample {x y} {
  set best ""
  set best_distance 0
  foreach point $::samples {
    lassign $point px py
    set distance [expr {hypot($px - $x, $py - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $point
      set best_distance $distance
    }
  }
  return $best
}

set sites {}
set pitch_x [expr {double([$core dx]) / $spare_columns}]
set pitch_y [expr {double([$core dy]) / $spare_rows}]
for {set row 0} {$row < $spare_rows} {incr row} {
  for {set column 0} {$column < $spare_columns} {incr column} {
    set x [expr {round([$core xMin] + ($column + 0.5) * $pitch_x)}]
    set y [expr {round([$core yMin] + ($row + 0.5) * $pitch_y)}]
    if {[in_macro $x $y]} {
      lassign [nearest_sample $x $y] x y
    }
    lappend sites [list $x $y]
  }
}

proc farthest_sample {sites} {
  set worst ""
  set worst_distance -1
  foreach point $::samples {
    lassign $point px py
    set nearest 1e12
    foreach site $sites {
      lassign $site sx sy
      set nearest [expr {min($nearest, hypot($px - $sx, $py - $sy))}]
    }
    if {$nearest > $worst_distance} {
      set worst $point
      set worst_distance $nearest
    }
  }
  return [list $worst [expr {$worst_distance / $::dbu}]]
}

lassign [farthest_sample $sites] worst reach
while {$reach > $spare_fill_reach} {
  lappend sites $worst
  puts [format "cluster added at %.1f %.1f, %.1f um from the nearest" \
    [microns [lindex $worst 0]] [microns [lindex $worst 1]] $reach]
  lassign [farthest_sample $sites] worst reach
}
puts [format "spare clusters: %d, farthest point %.1f um from a cluster" [llength $sites] $reach]

# REGIONS OF THE SPARE FLOPS
# Each cluster's flops go to the regions with most registers among the nearest ones, and a region that
# is still without a spare flop takes the second flop of the cluster nearest to its registers.
proc ranked_regions {x y} {
  set distances {}
  foreach flop $::region_flops {
    lassign $flop region fx fy
    lappend distances [list [expr {hypot($fx - $x, $fy - $y)}] $region]
  }
  set counts [dict create]
  foreach entry [lrange [lsort -real -index 0 $distances] 0 [expr {$::spare_region_sample - 1}]] {
    dict incr counts [lindex $entry 1]
  }
  set ranked [lsort -integer -decreasing -stride 2 -index 1 $counts]
  return [dict keys $ranked]
}

set cluster_regions {}
foreach site $sites {
  set ranked [ranked_regions {*}$site]
  lappend cluster_regions [list [lindex $ranked 0] [lindex [concat [lrange $ranked 1 end] [lindex $ranked 0]] 0]]
}

foreach region [dict keys $region_nets] {
  if {[lsearch -exact [concat {*}$cluster_regions] $region] >= 0} { continue }
  set best ""
  set best_distance 0
  foreach site $sites index [lsearch -all $sites *] {
    lassign $site sx sy
    foreach flop $region_flops {
      lassign $flop flop_region fx fy
      if {$flop_region ne $region} { continue }
      set distance [expr {hypot($fx - $sx, $fy - $sy)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
  }
  lset cluster_regions $best 1 $region
  puts [format "region %s takes the second spare flop of cluster %d, %.1f um from its nearest register" \
    $region $best [microns $best_distance]]
}

# SPARE CELLS
# Inputs are tied low, outputs stay open. Flops and the clock gate are clocked from their region's net,
# so that the tree builder balances them with the functional registers. They are fixed after
# legalization; dont_touch is set on the others now and on the clocked ones once the trees are built.
set tie_master [$db findMaster $spare_tie_cell]
# The converter's registers sit in a narrow column at the west edge. A spare flop on clk_adc is
# placed beside the register of that domain nearest to its cluster, so that the tree reaches it from
# the column's own leaves.
set beside_regions {adc}
set beside_flops {}
set created [dict create]
set clocked_pins {CLK}
foreach site $sites regions $cluster_regions cluster [lsearch -all $sites *] {
  lassign $site x y
  set ties {}
  for {set index 0} {$index < $spare_ties} {incr index} {
    set tie [odb::dbInst_create $block $tie_master "spare_${cluster}_tie_$index"]
    set net [odb::dbNet_create $block "spare_${cluster}_tie_net_$index"]
    [$tie findITerm L] connect $net
    lappend ties $tie $net
  }
  set placed {}
  foreach {tie net} $ties { lappend placed $tie }

  set tie_index 0
  foreach {kind master_name count} $spare_mix {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "cell $master_name not found" }
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master "spare_${cluster}_${kind}_$index"]
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} { continue }
        set iterm [$inst findITerm [$mterm getName]]
        if {[$mterm getName] in $clocked_pins} {
          set region [lindex $regions [expr {$kind eq "flop" ? $index % 2 : 0}]]
          $iterm connect [dict get $region_nets $region]
          if {$region in $beside_regions} { lappend beside_flops $inst $region $x $y }
        } else {
          $iterm connect [lindex $ties [expr {2 * ($tie_index % $spare_ties) + 1}]]
          incr tie_index
        }
      }
      if {$kind ni {flop icg}} { $inst setDoNotTouch 1 }
      lappend placed $inst
      dict incr created $kind
    }
  }
  foreach {tie net} $ties {
    $tie setDoNotTouch 1
    $net setDoNotTouch 1
  }

  # Two rows of cells, centred on the site, for the legalizer to settle.
  set half [expr {([llength $placed] + 1) / 2}]
  foreach part [list [lrange $placed 0 [expr {$half - 1}]] [lrange $placed $half end]] offset {-1 1} {
    set width 0
    foreach inst $part { incr width [[$inst getMaster] getWidth] }
    set left [expr {$x - $width / 2}]
    foreach inst $part {
      set master [$inst getMaster]
      $inst setLocation $left [expr {$y + $offset * [$master getHeight] / 2 - [$master getHeight] / 2}]
      $inst setPlacementStatus PLACED
      incr left [$master getWidth]
    }
  }
}

foreach {inst region sx sy} $beside_flops {
  set best {}
  foreach flop $region_flops {
    lassign $flop flop_region fx fy
    if {$flop_region ne $region} { continue }
    set distance [expr {hypot($fx - $sx, $fy - $sy)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $fx $fy] }
  }
  lassign $best distance fx fy
  $inst setLocation [expr {round($fx)}] [expr {round($fy) - [[$inst getMaster] getHeight] / 2}]
  puts [format "%s on %s placed beside its nearest register at %.1f %.1f, %.1f um from its cluster" \
    [$inst getName] $region [microns $fx] [microns $fy] [microns $distance]]
}

set logic 0
set listing {}
dict for {kind count} $created {
  lappend listing "$kind $count"
  incr logic $count
}
puts "spare cells by kind: [join $listing {, }]"

# FIGURES
set cells 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![string match TAPCELL* [[$inst getMaster] getName]]} { incr cells }
}
set figures {}
lappend figures "spare_clusters [llength $sites]"
lappend figures "spare_logic_cells $logic"
lappend figures "spare_tie_cells [expr {[llength $sites] * $spare_ties}]"
lappend figures [format "spare_share_pct %.2f" [expr {100.0 * $logic / $cells}]]
lappend figures [format "spare_reach_um %.1f" $reach]
foreach region [dict keys $region_nets] {
  set count 0
  foreach regions $cluster_regions {
    foreach flop_region $regions { if {$flop_region eq $region} { incr count } }
  }
  lappend figures "spare_flops_$region $count"
}
lappend figures "constraints_matching_nothing $unmatched"
write_figures spares $figures

write_db [file join $build_dir spares.odb]
write_def [file join $build_dir spares.def]
