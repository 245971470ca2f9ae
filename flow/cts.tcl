set timing_corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir clock_trunk.tcl]

read_db [file join $build_dir detail_place.odb]
set unmatched [read_constraints $::env(SDC_FILE)]
source [file join $platform_dir setRC.tcl]
# The tree is routed on M5 and above, which has less than half the resistance the platform assumes for clocks.
set_wire_rc -clock -layer M5
set_dont_use $dont_use
set_routing_layers -signal $signal_layer_min-$signal_layer_max

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# REGIONAL GATES
set regions {hb1 hb2 primary chsel energy record}
set gates [dict create]
set gate_nets [dict create]
foreach region $regions {
  set gate [find_inst *g_${region}.* ICGx2*]
  dict set gates $region $gate
  dict set gate_nets $region [pin_net $gate GCLK]
}
set regional_gates [lmap gate [dict values $gates] {$gate getName}]

set core_mux [find_inst u_core_mux.u_cell AO22*]
set free_net [pin_net $core_mux Y]

# Each gate goes to the centroid of the flops it clocks, and its enable register beside it.
set moved_gates {}
foreach region $regions {
  set gate [dict get $gates $region]
  set flops [lmap iterm [lindex [tree_sinks [dict get $gate_nets $region]] 0] {$iterm getInst}]
  lassign [flop_centroid $flops] x y
  place_centred $gate $x $y
  set register [enable_register $gate]
  place_centred $register [expr {$x + [[$gate getMaster] getWidth] + [[$register getMaster] getWidth] / 2}] $y
  lappend moved_gates [format "%s %d flops, gate at %.1f %.1f, enable %s" \
    $region [llength $flops] [microns $x] [microns $y] [$register getName]]
}
puts [join $moved_gates \n]

# BANK GATES
# A bank gate stands beside its regional gate, with its enable register beside it, so that it takes the
# place of the top buffer of the region's subtree, and the tree builder spreads its own subtree from there.
# Moved part of the way towards their banks' flops, the gates loaded the regional gate's output with
# their wires and made the region's own branch later (run r15t-2). The clock pin comes off the region's net
# until the subtrees stand, so that the builder does not take it for a leaf, and then hangs on the
# regional gate's output.
set bank_gates [dict create]
set bank_lines {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || ![regexp {gb_([a-z0-9]+)} [$inst getName] -> bank]} {
    continue
  }
  if {[regexp {primary_stage\\?\[([0-9])} [$inst getName] -> stage]} {
    set unit hb$stage
  } elseif {[regexp {u_hb([0-9])\.} [$inst getName] -> stage]} {
    set unit hb$stage
  } else {
    set unit chsel
  }
  set region ""
  set regional_driver [[net_driver [pin_net $inst CLK]] getInst]
  dict for {name gate} $gates {
    if {$gate eq $regional_driver} { set region $name }
  }
  if {$region eq ""} { error "bank gate [$inst getName] hangs on no regional gate" }
  set flops {}
  foreach iterm [net_loads [pin_net $inst GCLK]] {
    if {[is_flop [$iterm getInst]]} { lappend flops [$iterm getInst] }
  }
  # Rows above and below the regional gate in turn
  lassign [flop_centroid $flops] flop_x flop_y
  set below [llength [lsearch -all -index 1 [dict values $bank_gates] $region]]
  lassign [inst_centre [dict get $gates $region]] x y
  set y [expr {$y + ($below % 2 ? -1 : 1) * ($below / 2 + 1) * $row_height}]
  place_centred $inst $x $y
  set register [enable_register $inst]
  place_centred $register [expr {$x + [[$inst getMaster] getWidth] + [[$register getMaster] getWidth] / 2}] $y
  if {[dict exists $bank_gates ${unit}_$bank]} { error "two bank gates named ${unit}_$bank" }
  dict set bank_gates ${unit}_$bank [list $inst $region]
  lappend bank_lines [format "%s_%s below %s, %d flops around %.1f %.1f, gate at %.1f %.1f" $unit $bank $region \
    [llength $flops] [microns $flop_x] [microns $flop_y] [microns $x] [microns $y]]
}
puts "bank gates: [dict size $bank_gates]"
puts [join $bank_lines \n]

# A regional gate with bank gates below it drives them beside the top of its subtree. At the size of the
# RTL's cell that load made every flop of its region about 40 ps later (run r15-2), so those gates and the
# bank gates take the memory gates' cell.
set bank_regions [lsort -unique [lmap entry [dict values $bank_gates] {lindex $entry 1}]]
foreach region $bank_regions {
  [dict get $gates $region] swapMaster [$db findMaster $memory_gate_cell]
}
dict for {bank entry} $bank_gates {
  [lindex $entry 0] swapMaster [$db findMaster $memory_gate_cell]
}
set bank_gate_names [lmap entry [dict values $bank_gates] {[lindex $entry 0] getName}]

# MEMORY CLOCK GATES
# Each macro's own clock gate stands just outside the macro at its clock pin, so that the gated wire is
# short. Its clock pin is held off the tree with the macros' own pins, because sinks at the macros
# stretched the leaf clusters and added 21 ps of insertion to clk_core and 41 ps to clk_bb.
set memory_gates {}
set memory_gate_names {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [$inst getName] in $regional_gates ||
      [$inst getName] in $bank_gate_names || [string match spare_* [$inst getName]]} { continue }
  set macro_pin ""
  foreach iterm [net_loads [pin_net $inst GCLK]] {
    if {[[[$iterm getInst] getMaster] isBlock]} { set macro_pin $iterm }
  }
  if {$macro_pin eq ""} { error "clock gate [$inst getName] drives no macro" }
  set box [$macro_pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  lassign [inst_centre [$macro_pin getInst]] macro_x macro_y
  set offset [expr {[[$inst getMaster] getWidth] / 2 + $dbu}]
  set x [expr {$pin_x < $macro_x ? $pin_x - $offset : $pin_x + $offset}]
  place_centred $inst $x $pin_y
  lappend memory_gate_names [$inst getName]
  lappend memory_gates [format "%s at %.1f %.1f for %s" [$inst getName] [microns $x] [microns $pin_y] [iterm_name $macro_pin]]
}
puts "memory clock gates: [llength $memory_gates]"
puts [join $memory_gates \n]

# ROOT MUXES
# Each mux stands at its clock pin, so that the functional and the scan clock reach it by short wires.
proc place_at_port {mux port} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set box [[$block findBTerm $port] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + 2000), [$core xMax] - 2000)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + 500), [$core yMax] - 500)}]
  place_centred $mux $x $y
  set select [find_inst "[string range [$mux getName] 0 end-7].u_select_inv" INV*]
  place_centred $select $x [expr {$y + [inward_sign $port] * 540}]
  return [list $x $y]
}
lassign [place_at_port $core_mux $trunk_entry] mux_x mux_y
place_at_port [find_inst u_adc_mux.u_cell AO22*] clk_adc
place_at_port [find_inst u_bb_mux.u_cell AO22*] clk_bb

# TRUNK
# The root buffer stands beside the mux and drives one wire into the core to the centre buffer, which
# fans out to the six gates and to the tap buffer of the ungated flops.
set gate_xs {}
set gate_ys {}
dict for {region gate} $gates {
  lassign [inst_centre $gate] x y
  lappend gate_xs $x
  lappend gate_ys $y
}
set centre_x [expr {([tcl::mathfunc::min {*}$gate_xs] + [tcl::mathfunc::max {*}$gate_xs]) / 2}]
set centre_y [expr {([tcl::mathfunc::min {*}$gate_ys] + [tcl::mathfunc::max {*}$gate_ys]) / 2}]

lassign $trunk_root_step root_along root_inward
set root_x [expr {$mux_x + round($root_along * $dbu)}]
set root_y [expr {$mux_y + [inward_sign $trunk_entry] * round($root_inward * $dbu)}]
set trunk_root [new_inst $trunk_buffer clk_trunk_root $root_x $root_y]
set trunk_centre [new_inst $trunk_buffer clk_trunk_centre $centre_x $centre_y]
set root_net [new_net clk_trunk_root_net]
set branch_net [new_net clk_trunk_net]
set tap_net [new_net clk_free_tap_net]

# Loads of the mux net: the gates join the branch net, the SRAMs come off until the tree stands, and the
# ungated registers stay for the tap.
set free_flops {}
set sram_pins {}
foreach iterm [net_loads $free_net] {
  set inst [$iterm getInst]
  if {[$inst getName] in $regional_gates} {
    move_load $iterm $branch_net
  } elseif {[[$inst getMaster] isBlock] || [$inst getName] in $memory_gate_names} {
    lappend sram_pins [list $iterm free]
    $iterm disconnect
  } else {
    if {[is_flop $inst]} { lappend free_flops $inst }
    move_load $iterm $tap_net
  }
}
lassign [flop_centroid $free_flops] tap_x tap_y
set trunk_tap [new_inst $tap_buffer clk_free_tap $tap_x $tap_y]

[$trunk_root findITerm A] connect $free_net
[$trunk_root findITerm Y] connect $root_net
[$trunk_centre findITerm A] connect $root_net
[$trunk_centre findITerm Y] connect $branch_net
[$trunk_tap findITerm A] connect $branch_net
[$trunk_tap findITerm Y] connect $tap_net
global_connect
puts [format "trunk: root %.1f %.1f, centre %.1f %.1f, ungated tap %.1f %.1f over %d flops" \
  [microns $root_x] [microns $root_y] [microns $centre_x] [microns $centre_y] \
  [microns $tap_x] [microns $tap_y] [llength $free_flops]]

# SRAMs on the gated and the converter and baseband clocks come off too.
set branches [dict merge $gate_nets [dict create free $tap_net \
  adc [pin_net [find_inst u_adc_mux.u_cell AO22*] Y] bb [pin_net [find_inst u_bb_mux.u_cell AO22*] Y]]]
dict for {branch net} $branches {
  if {$branch eq "free"} { continue }
  foreach iterm [net_loads $net] {
    if {[[[$iterm getInst] getMaster] isBlock] || [[$iterm getInst] getName] in $memory_gate_names} {
      lappend sram_pins [list $iterm $branch]
      $iterm disconnect
    }
  }
}
puts "SRAM and memory gate clock pins held off the tree: [llength $sram_pins]"

dict for {bank entry} $bank_gates {
  set gate [lindex $entry 0]
  [$gate findITerm CLK] disconnect
  dict set branches $bank [pin_net $gate GCLK]
}

# The trunk is legalized with the moved gates and muxes, then fixed for the rest of the flow.
detailed_placement
set trunk_insts [list $core_mux $trunk_root $trunk_centre $trunk_tap {*}[dict values $gates] \
  {*}[lmap entry [dict values $bank_gates] {lindex $entry 0}]]
foreach inst $trunk_insts { $inst setPlacementStatus FIRM }

create_ndr -name clock_trunk -width *2 -spacing *2
create_ndr -name clock_trunk_root -width $trunk_root_widths -spacing *2
foreach net [list $free_net $root_net $branch_net] {
  assign_ndr -ndr [expr {$net eq $root_net ? "clock_trunk_root" : "clock_trunk"}] -net [$net getName]
  set_net_routing -layers $trunk_layers [$net getName]
}

# SUBTREES
estimate_parasitics -placement
set cells_before_tree [llength [$block getInsts]]
clock_tree_synthesis -clk_nets [lmap net [dict values $branches] {$net getName}] \
  -buf_list $tree_buffers -max_skew $tree_max_skew -apply_ndr none
set tree_cells [expr {[llength [$block getInsts]] - $cells_before_tree}]

dict for {bank entry} $bank_gates {
  lassign $entry gate region
  [$gate findITerm CLK] connect [pin_net [dict get $gates $region] GCLK]
}

# Each SRAM takes the leaf net of its own branch whose driver stands nearest its clock pin.
set sram_buffer_count 0
foreach entry $sram_pins {
  lassign $entry iterm branch
  lassign [inst_centre [$iterm getInst]] pin_x pin_y
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf [leaf_nets [dict get $branches $branch]] {
    lassign [inst_centre [[net_driver $leaf] getInst]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  # A memory clock gate takes the net above that leaf, so that the gate's own delay into the macro pin
  # (25 fF) stands in for the leaf buffer's. Hung on the leaf, the macros were clocked 74 ps after
  # their flops at FF, and hold into them took 1,200 more buffers.
  set gate [$iterm getInst]
  if {[$gate getName] in $memory_gate_names} {
    set leaf_driver [[net_driver $best] getInst]
    if {[is_buffer $leaf_driver]} { set best [pin_net $leaf_driver A] }
    $gate swapMaster [$db findMaster $memory_gate_cell]
    $iterm connect $best
    lassign [inst_centre [[net_driver $best] getInst]] x y
    puts [format "%s on %s, %.1f um from its driver" [iterm_name $iterm] [$best getName] \
      [microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]]
    continue
  }

  $iterm connect $best
  puts [format "%s on %s, %.1f um from its driver" [iterm_name $iterm] [$best getName] [microns $best_distance]]

  # A buffer of its own beside the leaf driver carries the SRAM's clock wire, so that the long wire and
  # the macro's pin load stay off the leaf's flops, whose clock slew they had pushed over the limit.
  lassign [inst_centre [[net_driver $best] getInst]] x y
  incr sram_buffer_count
  insert_buffer -load_pins [list [sta::find_pin [iterm_name $iterm]]] -buffer_cell [lindex $tree_buffers 2] \
    -buffer_name sram_clock_$sram_buffer_count -net_name sram_clock_${sram_buffer_count}_net \
    -location [list [microns $x] [microns [expr {$y + 270}]]]
}
estimate_parasitics -placement

# BALANCE
# The builder balances each listed net on its own, so the earlier branches of clk_core are delayed below
# their gate (or the tap buffer) until their midpoints meet the latest one. The gates' own pins stay put.
set core_branches [concat $regions free [dict keys $bank_gates]]
proc branch_spreads {} {
  global core_branches branches
  set spreads [dict create]
  foreach branch $core_branches {
    lassign [tree_sinks [dict get $branches $branch] 0] flops
    dict set spreads $branch [arrival_spread $flops slow 200]
  }
  return $spreads
}

proc midpoint {spread} {
  return [expr {([lindex $spread 0] + [lindex $spread 2]) / 2}]
}

set spreads [branch_spreads]
set balance_cells 0
set balance_lines {}
dict for {branch spread} $spreads {
  lappend balance_lines [format "  %-8s before: %.1f to %.1f ps" $branch [lindex $spread 0] [lindex $spread 2]]
}
# A branch takes a delay cell where that brings its midpoint nearer the latest one, and where none of its
# flops then ends after the latest flop of the domain. A step of 8 ps against cells of about 20 ps let
# branches overshoot the latest one and raised the insertion delay.

set bank_feeds {}
set latest [tcl::mathfunc::max {*}[lmap spread [dict values $spreads] {midpoint $spread}]]
set domain_end [tcl::mathfunc::max {*}[lmap spread [dict values $spreads] {lindex $spread 2}]]
set settled {}
for {set round 0} {$round < 12} {incr round} {
  set added [dict create]
  foreach branch $core_branches {
    if {$branch in $settled} { continue }
    set deficit [expr {$latest - [midpoint [dict get $spreads $branch]]}]
    set choice [expr {$deficit > 30 ? 1 : 0}]
    set cell_ps [lindex $delay_buffer_ps $choice]
    if {$deficit < $cell_ps / 2.0 || [lindex [dict get $spreads $branch] 2] + $cell_ps > $domain_end} { continue }
    set net [dict get $branches $branch]
    set driver [[net_driver $net] getInst]
    lassign [inst_centre $driver] x y
    set location [list [microns [expr {$x + 600}]] [microns $y]]
    # Larger steps take the slower threshold voltage.
    set cell [lindex $delay_buffers $choice]
    if {$branch eq "free"} {
      # Ahead of the tap buffer, which keeps driving the subtree.
      set buffer [insert_buffer -load_pins [list [get_pins [$driver getName]/A]] -buffer_cell $cell \
        -buffer_name clk_balance_$branch -net_name clk_balance_${branch}_net -location $location]
    } elseif {[dict exists $bank_gates $branch]} {
      # Ahead of the bank gate, where the cell drives one clock pin. Behind it, a cell driving the top of
      # the bank's subtree took twice its planned delay and overshot.
      set buffer [insert_buffer -load_pins [list [get_pins [$driver getName]/CLK]] -buffer_cell $cell \
        -buffer_name clk_balance_$branch -net_name clk_balance_${branch}_net -location $location]
      lappend bank_feeds [get_full_name $buffer]
    } elseif {$branch in $bank_regions} {
      # Ahead of the region's own subtree alone, since its bank gates are branches of their own.
      set loads {}
      foreach iterm [net_loads $net] {
        set name [[$iterm getInst] getName]
        if {$name ni $bank_gate_names && $name ni $bank_feeds} { lappend loads [get_pins [iterm_name $iterm]] }
      }
      set buffer [insert_buffer -load_pins $loads -buffer_cell $cell \
        -buffer_name clk_balance_$branch -net_name clk_balance_${branch}_net -location $location]
      dict set branches $branch [pin_net [$block findInst [get_full_name $buffer]] Y]
    } else {
      set buffer [insert_buffer -net [$net getName] -buffer_cell $cell \
        -buffer_name clk_balance_$branch -net_name clk_balance_${branch}_net -location $location]
      # The branch now starts behind the new buffer.
      dict set branches $branch [pin_net [$block findInst [get_full_name $buffer]] Y]
    }
    dict set added $branch [list [$block findInst [get_full_name $buffer]] $net]
    incr balance_cells
  }
  if {![dict size $added]} { break }
  estimate_parasitics -placement
  set spreads [branch_spreads]

  # A cell that drove more than its planned load can end its branch after the domain's latest flop. It is
  # taken out again, and the branch keeps what it had.
  set undone 0
  dict for {branch entry} $added {
    if {[lindex [dict get $spreads $branch] 2] <= $domain_end + 1.0} { continue }
    lassign $entry buffer net
    set input [pin_net $buffer A]
    set output [pin_net $buffer Y]
    foreach iterm [net_loads $output] { move_load $iterm $input }
    set bank_feeds [lsearch -all -inline -not -exact $bank_feeds [$buffer getName]]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    if {![dict exists $bank_gates $branch] && $branch ne "free"} { dict set branches $branch $input }
    lappend settled $branch
    incr balance_cells -1
    incr undone
  }
  if {$undone} {
    estimate_parasitics -placement
    set spreads [branch_spreads]
  }
}
detailed_placement
estimate_parasitics -placement

source [file join $flow_dir scan_order.tcl]

# Repair keeps off the trunk, which was sized and placed by hand.
set_dont_touch [lmap inst $trunk_insts {$inst getName}]
set_dont_touch [lmap net [list $free_net $root_net $branch_net] {$net getName}]

# Spare flops and the spare clock gates were left free for the tree builder, which moves their clock pins.
set clocked_spares {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![$inst isDoNotTouch]} { lappend clocked_spares [$inst getName] }
}
set_dont_touch $clocked_spares

# TREE FIGURES
proc gate_arrivals {corner} {
  global gates
  set arrivals [dict create]
  dict for {region gate} $gates {
    dict set arrivals $region [lindex [clock_arrival "[$gate getName]/CLK" $corner] 1]
  }
  return $arrivals
}

proc domain_spreads {} {
  global branches core_branches
  set lines {}
  set core_flops {}
  foreach branch $core_branches {
    lappend core_flops {*}[lindex [tree_sinks [dict get $branches $branch]] 0]
  }
  foreach corner {slow fast} {
    foreach {domain flops} [list clk_core $core_flops \
        clk_adc [lindex [tree_sinks [dict get $branches adc]] 0] \
        clk_bb [lindex [tree_sinks [dict get $branches bb]] 0]] {
      lassign [arrival_spread $flops $corner] least mean most
      lappend lines [format "${domain}_insertion_${corner}_ps %.1f" $most]
      lappend lines [format "${domain}_spread_${corner}_ps %.1f" [expr {$most - $least}]]
    }
  }
  return $lines
}

proc tree_figures {} {
  global branches core_branches
  set lines {}
  foreach corner {slow fast} {
    set arrivals [gate_arrivals $corner]
    dict for {region time} $arrivals {
      lappend lines [format "gate_${region}_clk_${corner}_ps %.1f" $time]
    }
    lappend lines [format "gate_clk_spread_${corner}_ps %.1f" \
      [expr {[tcl::mathfunc::max {*}[dict values $arrivals]] - [tcl::mathfunc::min {*}[dict values $arrivals]]}]]
  }
  foreach branch $core_branches {
    lassign [arrival_spread [lindex [tree_sinks [dict get $branches $branch] 0] 0] slow] least mean most
    lappend lines [format "branch_${branch}_slow_ps %.1f %.1f %.1f" $least $mean $most]
  }
  return [concat $lines [domain_spreads]]
}

puts [join $balance_lines \n]
puts [join [tree_figures] \n]
puts "tree_cells $tree_cells"
puts "balance_cells $balance_cells"

# CONSTRAINTS BEHIND THE TREE
# Port budgets now follow the tree's mean arrival, so the constraints are read again.
set ::clock_tree_built 1
set unmatched [expr {$unmatched + [read_constraints $::env(SDC_FILE)]}]
estimate_parasitics -placement

proc timing_lines {tag} {
  set lines {}
  foreach {corner side name} {slow max setup fast min hold} {
    set scene [sta::find_scene $corner]
    lappend lines [format "${tag}_${name}_wns_${corner}_ps %.1f" [expr {1e12 * [sta::worst_slack_scene $scene $side]}]]
    lappend lines [format "${tag}_${name}_tns_${corner}_ps %.1f" [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $side]}]]
  }
  return $lines
}

proc write_reports {stage} {
  set report [file join $::report_dir $stage.timing.rpt]
  report_checks -scenes slow -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 > $report
  report_checks -scenes fast -path_delay min -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 >> $report
  report_checks -scenes slow -path_delay max -group_path_count 20 -sort_by_slack -format end -digits 1 >> $report
  report_checks -scenes fast -path_delay min -group_path_count 20 -sort_by_slack -format end -digits 1 >> $report
  set report [file join $::report_dir $stage.clock.rpt]
  foreach corner {slow fast} {
    report_clock_latency -scenes $corner -digits 1 >> $report
    report_clock_skew -setup -scenes $corner -digits 1 >> $report
    report_clock_skew -hold -scenes $corner -digits 1 >> $report
  }
}

# ENDPOINTS
# Every setup endpoint that misses at the slow corner, with its startpoint, and the slack of the paths
# into each regional gate's enable pin and into the enable register that drives it. A trial of a new
# period sorts these by unit and by class.
# A register's region is the first regional gate or root mux found walking back from its clock pin,
# through buffers and the macros' own gates.
proc clock_region_of {pin_name} {
  set parts [split $pin_name /]
  if {[llength $parts] < 2} { return port }
  set inst [$::block findInst [join [lrange $parts 0 end-1] /]]
  if {$inst eq "NULL"} { return port }
  set clock_pin ""
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] in {CLK clk wclk rclk}} { set clock_pin [$mterm getName] }
  }
  if {$clock_pin eq "" || [$inst findITerm $clock_pin] eq "NULL"} { return none }
  set net [[$inst findITerm $clock_pin] getNet]
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return port }
    set name [$driver getName]
    if {[regexp {(g_[a-z0-9]+)\.} $name -> gate]} { return $gate }
    if {[regexp {^u_(core|adc|bb)_mux\.} $name -> root]} { return "${root}_free" }
    set input [$driver findITerm A]
    if {$input eq "NULL"} { set input [$driver findITerm CLK] }
    if {$input eq "NULL"} { return unknown }
    set net [$input getNet]
  }
  return unknown
}

proc write_endpoints {stage} {
  set file [open [file join $::report_dir $stage.endpoints.tsv] w]
  puts $file "slack_ps\tgroup\tcells\tstart_region\tend_region\tstartpoint\tendpoint"
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                  -slack_max 0 -sort_by_slack -scenes slow] {
    set start [get_full_name [$path startpoint]]
    set end [get_full_name [$path endpoint]]
    set cells [expr {[llength [[$path path] pins]] / 2}]
    puts $file [format "%.1f\t%s\t%d\t%s\t%s\t%s\t%s" [expr {1e12 * [$path slack]}] [$path path_group_name] $cells \
      [clock_region_of $start] [clock_region_of $end] $start $end]
  }
  close $file
  set file [open [file join $::report_dir $stage.enables.tsv] w]
  puts $file "region\tpin\tsetup_slack_ps"
  dict for {region gate} $::gates {
    set register [enable_register $gate]
    foreach pin [list "[$gate getName]/ENA" "[$register getName]/D"] {
      set paths [find_timing_paths -path_delay max -to [get_pins $pin] -scenes slow]
      set slack [expr {[llength $paths] ? [format %.1f [expr {1e12 * [[lindex $paths 0] slack]}]] : "untimed"}]
      puts $file "$region\t$pin\t$slack"
    }
  }
  close $file
}

set before_repair [timing_lines tree]
puts [join $before_repair \n]
write_reports cts_tree
write_endpoints cts_tree

# REPAIR
set cells_before_repair [llength [$block getInsts]]
repair_timing -setup -setup_margin $repair_setup_margin
set setup_cells [expr {[llength [$block getInsts]] - $cells_before_repair}]
repair_timing -hold -hold_margin $hold_margin
set hold_cells [expr {[llength [$block getInsts]] - $cells_before_repair - $setup_cells}]
detailed_placement
set placement_faults 0
if {[catch {check_placement -verbose -report_file_name [file join $report_dir cts.placement.rpt]} message]} {
  puts "placement: $message"
  set placement_faults 1
}
estimate_parasitics -placement

# FIGURES
set figures [concat $before_repair [timing_lines repaired] [tree_figures] [report_utilization]]
set slvt 0
set cells 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match TAPCELL* $name]} { continue }
  incr cells
  if {[string match *_SL $name]} { incr slvt }
}
lappend figures "cells $cells"
lappend figures [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
lappend figures "tree_cells $tree_cells"
lappend figures "balance_cells $balance_cells"
lappend figures "repair_setup_cells $setup_cells"
lappend figures "repair_hold_cells $hold_cells"
lappend figures "placement_faults $placement_faults"
lappend figures "macro_faults [check_macros]"
lappend figures "unconnected_supply_pins [count_open_supply_pins]"
lappend figures "constraints_matching_nothing $unmatched"
write_figures cts $figures
write_reports cts
write_endpoints cts

set misses [budget_misses $figures [tree_stage_limits $clock_limits]]
foreach miss $misses {
  puts "clock budget missed: $miss"
}
if {[llength $misses]} { exit 1 }

write_db [file join $build_dir cts_tree.odb]
