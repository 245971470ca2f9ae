set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# MASTERS
set decap_masters {}
foreach name $decap_cells {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { error "decap cell $name not found" }
  lappend decap_masters $master
}
set decap_masters [lsort -decreasing -command {apply {{a b} {expr {[$a getWidth] - [$b getWidth]}}}} $decap_masters]
set narrowest [[lindex $decap_masters end] getWidth]

# CLOCK DRIVERS
set clock_drivers {}
foreach name $decap_clock_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "clock cell $name not found" }
  lappend clock_drivers $inst
}
foreach region $decap_clock_gates {
  lappend clock_drivers [find_inst *g_${region}.* ICG*]
}
set clock_points [lmap inst $clock_drivers {inst_centre $inst}]
set radius [expr {$decap_clock_radius * $dbu}]

# DENSITY
# Logic cell area over row area in square bins, each cell counted in the bin of its centre. Bins with
# less than half their area in rows lie along macros and are left out, because a few cells there would
# read as dense.
set bin [expr {round($decap_bin_size * $dbu)}]
proc bin_of {x y} {
  global core bin
  return "[expr {($x - [$core xMin]) / $bin}],[expr {($y - [$core yMin]) / $bin}]"
}

array set row_area {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  for {set x [$box xMin]} {$x < [$box xMax]} {set x $next} {
    set next [expr {min([$box xMax], [$core xMin] + (($x - [$core xMin]) / $bin + 1) * $bin)}]
    set key [bin_of $x $y]
    set row_area($key) [expr {[info exists row_area($key)] ? $row_area($key) : 0.0}]
    set row_area($key) [expr {$row_area($key) + double($next - $x) * [$box dy]}]
  }
}

array set cell_area {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE" || ![$inst isPlaced]} { continue }
  lassign [inst_centre $inst] x y
  set key [bin_of $x $y]
  set box [$inst getBBox]
  set cell_area($key) [expr {([info exists cell_area($key)] ? $cell_area($key) : 0.0) + double([$box dx]) * [$box dy]}]
}

set dense_bins {}
foreach key [array names row_area] {
  if {$row_area($key) < 0.5 * $bin * $bin || ![info exists cell_area($key)]} { continue }
  if {$cell_area($key) / $row_area($key) >= $decap_density_min} { lappend dense_bins $key }
}

# EMPTY SITES
# Every placed instance closes the sites it covers in each row it spans.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
array set taken {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} { continue }
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    lappend taken($y) [list [$box xMin] [$box xMax]]
  }
}

proc gap_zone {x y width} {
  global clock_points radius dense_bins decap_elsewhere_gap dbu
  foreach point $clock_points {
    lassign $point cx cy
    if {hypot($x - $cx, $y - $cy) <= $radius} { return clock }
  }
  if {[bin_of $x $y] in $dense_bins} { return dense }
  if {$width >= $decap_elsewhere_gap * $dbu} { return other }
  return ""
}

# PLACEMENT
# Each gap is filled from its west end, widest cell first. What is left is narrower than the narrowest
# decap and takes fill after routing.
set decap_count [dict create clock 0 dense 0 other 0]
set decap_area [dict create clock 0.0 dense 0.0 other 0.0]
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  set spans [lsort -integer -index 0 [expr {[info exists taken($y)] ? $taken($y) : {}}]]
  lappend spans [list [$box xMax] [$box xMax]]
  set x [$box xMin]
  foreach span $spans {
    lassign $span start end
    set gap_end [expr {min($start, [$box xMax])}]
    if {$gap_end - $x >= $narrowest} {
      set zone [gap_zone [expr {($x + $gap_end) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [expr {$gap_end - $x}]]
      while {$zone ne ""} {
        set fitting ""
        foreach master $decap_masters {
          if {[$master getWidth] <= $gap_end - $x} { set fitting $master; break }
        }
        if {$fitting eq ""} { break }
        set inst [odb::dbInst_create $block $fitting "decap_${zone}_[dict get $decap_count $zone]"]
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        dict incr decap_count $zone
        dict set decap_area $zone [expr {[dict get $decap_area $zone] + double([$fitting getWidth]) * [$fitting getHeight] / $dbu / $dbu}]
        set x [expr {$x + [$fitting getWidth]}]
      }
    }
    set x [expr {max($x, $end)}]
  }
}
global_connect

set decap_figures {}
lappend decap_figures "decap_cells [tcl::mathop::+ {*}[dict values $decap_count]]"
lappend decap_figures [format "decap_area_um2 %.1f" [tcl::mathop::+ {*}[dict values $decap_area]]]
lappend decap_figures "decap_cells_near_clock [dict get $decap_count clock]"
lappend decap_figures "decap_cells_dense_bins [dict get $decap_count dense]"
lappend decap_figures "decap_cells_elsewhere [dict get $decap_count other]"
lappend decap_figures [format "decap_area_near_clock_um2 %.1f" [dict get $decap_area clock]]
lappend decap_figures [format "decap_area_dense_bins_um2 %.1f" [dict get $decap_area dense]]
lappend decap_figures [format "decap_area_elsewhere_um2 %.1f" [dict get $decap_area other]]
lappend decap_figures "decap_dense_bins [llength $dense_bins]"
puts [join $decap_figures \n]
