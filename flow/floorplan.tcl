source [file join [file dirname [info script]] setup.tcl]

read_verilog $::env(NETLIST)
link_design rxfe
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# AREA FROM THE NETLIST
set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
set growth [expr {$cell_area * $growth_ratio}]
set content [expr {$cell_area + $growth + $macro_area}]

# FIXED OUTLINE
# The outline is frozen, so a netlist that no longer fits stops here instead of moving the die.
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} { break }
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
set core_area [expr {$core_width * $core_height}]
set expected_utilization [expr {100 * $content / $core_area}]

puts "OUTLINE"
puts [format "  standard cells      %6d cells  %9.1f um2" $cell_count $cell_area]
puts [format "  growth at %.3f      %9.1f um2  (scan, taps, clock tree, repair)" $growth_ratio $growth]
puts [format "  macros                           %9.1f um2" $macro_area]
puts [format "  content                          %9.1f um2" $content]
puts [format "  core %.3f x %.3f um = %.1f um2, %.2f:1, expected utilization %.1f%%" \
  $core_width $core_height $core_area [expr {$core_width / $core_height}] $expected_utilization]

if {abs($expected_utilization - 100 * $target_utilization) > 100 * $utilization_tolerance} {
  puts [format "Error: expected utilization %.1f%% is outside %.0f%% +/- %.0f points on the fixed outline" \
    $expected_utilization [expr {100 * $target_utilization}] [expr {100 * $utilization_tolerance}]]
  exit 1
}

# The core height is a whole number of rows and of the macros' 48 nm pin grid, and the width a
# whole number of sites, so that every macro sits on that grid.
set pin_grid 0.048
foreach {size step} [list $core_height $row_height $core_height $pin_grid $core_width $site_width] {
  set steps [expr {$size / $step}]
  if {abs($steps - round($steps)) > 1e-6} {
    puts "Error: outline size $size um is not a whole number of $step um steps"
    exit 1
  }
}

set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source [file join $platform_dir openRoad make_tracks.tcl]

# MACROS
proc find_macros {master pattern count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != $count} {
    error "expected $count $master matching $pattern, found [llength $found]"
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Pins sit on the left edge of every macro: R0 (N) faces them west and MY (FN) east.
set planned {}
foreach {pattern master index x y orient} $macro_plan {
  set inst [lindex [find_macros $master $pattern [llength [lsearch -all -exact $macro_plan $pattern]]] $index]
  place_macro -macro_name [$inst getName] -orientation $orient -exact \
    -location [list [expr {$core_margin + $x}] [expr {$core_margin + $y}]]
  $inst setPlacementStatus FIRM
  lappend planned $inst
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && $inst ni $planned} { error "macro [$inst getName] is not in the macro plan" }
}

# CHANNELS
# A pin edge that faces another macro within twice the channel width forms a channel. Rows there are
# dropped with the short row pieces, and a soft blockage over the channel and its mouths keeps the placer
# from packing logic where the pin wires leave.
set core_box [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set channel_count 0
foreach inst $macros {
  set box [$inst getBBox]
  set pins_east [expr {[$inst getOrient] eq "MY"}]
  foreach other $macros {
    if {$other eq $inst} { continue }
    set obox [$other getBBox]
    set low [expr {max([$box yMin], [$obox yMin])}]
    set high [expr {min([$box yMax], [$obox yMax])}]
    if {$high <= $low} { continue }
    if {$pins_east} {
      set gap [expr {[$obox xMin] - [$box xMax]}]
      set left [$box xMax]
    } else {
      set gap [expr {[$box xMin] - [$obox xMax]}]
      set left [$obox xMax]
    }
    if {$gap < 0 || $gap >= 2 * $channel_width * $dbu} { continue }
    if {$gap < $channel_width * $dbu - 1} {
      error "[$inst getName] has [expr {double($gap) / $dbu}] um at its pin edge"
    }
    set mouth [expr {round($mouth_depth * $dbu)}]
    set bottom [expr {max($low - $mouth, [$core_box yMin])}]
    set top [expr {min($high + $mouth, [$core_box yMax])}]
    set blockage [odb::dbBlockage_create $block $left $bottom [expr {$left + $gap}] $top]
    $blockage setSoft
    incr channel_count
    puts [format "channel %s: %.2f um wide, %.2f to %.2f um" [$inst getName] \
      [expr {double($gap) / $dbu}] [expr {double($bottom) / $dbu}] [expr {double($top) / $dbu}]]
  }
}
puts "channels with a soft blockage: $channel_count"

# ROWS AND TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# PINS
# A configuration either keeps the committed pin view (release 1.1's shapes) or places its pins from
# its pin plan. Supply pins come from the grid stage.
set tech [[ord::get_db] getTech]
set placed_pins 0
proc add_pin {name layer x0 y0 x1 y1} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} { error "pin $name is not a port of the netlist" }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
  $bpin setPlacementStatus PLACED
}

if {[info exists pin_view]} {
  set view [open $pin_view]
  set pin_text [read $view]
  close $view
  foreach {entry name layer x0 y0 x1 y1 status x y} [regexp -all -inline -- \
      {- (\S+) \+ NET \S+ \+ DIRECTION \S+ \+ USE SIGNAL\s+\+ PORT\s+\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;} $pin_text] {
    add_pin $name [$tech findLayer $layer] [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
    incr placed_pins
  }
} else {
  # Each group runs along its edge at the pin pitch, placed so that its anchor pin lies on the track
  # nearest the planned position. A pin is 24 nm wide and reaches 84 nm in from the die edge. Slots
  # whose track meets an M5 strap pair, with a spacing either side, are skipped, since the pin's wire
  # could not go on into the core on M5 there.
  set die [$block getDieArea]
  set pitch [expr {round($pin_pitch * $dbu)}]
  lassign $m5_straps m5_offset m5_width m5_spacing m5_pitch
  set core_x [[$block getCoreArea] xMin]
  set strap_clear [expr {round(0.036 * $dbu)}]
  proc on_strap {x} {
    upvar core_x core_x m5_offset m5_offset m5_width m5_width m5_spacing m5_spacing m5_pitch m5_pitch \
      strap_clear strap_clear dbu dbu
    set first [expr {$core_x + round(($m5_offset - $m5_width / 2) * $dbu)}]
    set span [expr {round((2 * $m5_width + $m5_spacing) * $dbu)}]
    set step [expr {round($m5_pitch * $dbu)}]
    set offset [expr {($x - $first) % $step}]
    return [expr {$offset < $span + $strap_clear || $offset > $step - $strap_clear}]
  }
  foreach {edge layer_name anchor position names} $pin_plan {
    set layer [$tech findLayer $layer_name]
    set tracks [[$block findTrackGrid $layer] getGridX]
    set pins {}
    foreach name $names {
      if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $name -> bus first last]} {
        for {set bit $first} {$bit <= $last} {incr bit} { lappend pins "$bus\[$bit\]" }
      } else {
        lappend pins $name
      }
    }
    set anchor_index [lsearch -exact $pins $anchor]
    if {$anchor_index < 0} { error "pin plan group of $anchor does not hold it" }
    set target [expr {round($position * $dbu)}]
    set anchor_x [lindex $tracks 0]
    foreach track $tracks {
      if {abs($track - $target) < abs($anchor_x - $target)} { set anchor_x $track }
    }
    # The anchor takes the nearest slot off the straps, then the pins before it take slots to the west
    # and those after it slots to the east.
    for {set step 0} {[on_strap $anchor_x]} {incr step} {
      set anchor_x [expr {$anchor_x + ($step % 2 ? -1 : 1) * ($step + 1) * $pitch}]
    }
    set slots [dict create $anchor_index $anchor_x]
    set x $anchor_x
    for {set index [expr {$anchor_index - 1}]} {$index >= 0} {incr index -1} {
      set x [expr {$x - $pitch}]
      while {[on_strap $x]} { set x [expr {$x - $pitch}] }
      dict set slots $index $x
    }
    set x $anchor_x
    for {set index [expr {$anchor_index + 1}]} {$index < [llength $pins]} {incr index} {
      set x [expr {$x + $pitch}]
      while {[on_strap $x]} { set x [expr {$x + $pitch}] }
      dict set slots $index $x
    }
    foreach name $pins index [lsearch -all $pins *] {
      set x [dict get $slots $index]
      if {$edge eq "south"} {
        add_pin $name $layer [expr {$x - 12}] [$die yMin] [expr {$x + 12}] [expr {[$die yMin] + 84}]
      } elseif {$edge eq "north"} {
        add_pin $name $layer [expr {$x - 12}] [expr {[$die yMax] - 84}] [expr {$x + 12}] [$die yMax]
      } else {
        error "pin plan edge $edge is not south or north"
      }
      incr placed_pins
    }
  }
}
set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  incr signal_ports
  if {[llength [$bterm getBPins]] != 1} {
    error "port [$bterm getName] has [llength [$bterm getBPins]] pins after the pin view"
  }
}
if {$placed_pins != $signal_ports} {
  error "placed $placed_pins pins for $signal_ports signal ports"
}
puts "pins placed: $placed_pins"

# CHECKS
set misses 0
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core_box xMin] || [$box yMin] < [$core_box yMin] ||
      [$box xMax] > [$core_box xMax] || [$box yMax] > [$core_box yMax]} {
    puts "macro [$inst getName] leaves the core"
    incr misses
  }
}
puts "macros outside the core: $misses"

write_db [file join $build_dir floorplan.odb]
write_def [file join $build_dir floorplan.def]
if {$misses} { exit 1 }
