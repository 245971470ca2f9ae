# VIEW
# Constraints and corners cannot be taken back within a session, so each view has a session of its own.
set view $::env(VIEW)
if {[regexp {^model_(slow|fast)$} $view -> model_corner]} {
  set timing_corners [list $model_corner]
  # Without a driving cell, so that no arc of the model can hold its delay.
  set ::timing_view 1
  set sdc $::env(SDC_FILE)
} elseif {$view eq "func"} {
  set sdc $::env(SDC_FILE)
} elseif {$view eq "shift"} {
  set sdc $::env(SDC_SHIFT_FILE)
} elseif {[regexp {^sdc_(func|shift)$} $view -> written_mode]} {
  set sdc [file join $::env(BUILD_DIR) views rxfe_$written_mode.sdc]
} else {
  error "unknown view $view"
}
source [file join [file dirname [info script]] route_setup.tcl]

set view_dir [file join $build_dir views]
file mkdir $view_dir
read_db [file join $build_dir final.odb]
set block [ord::get_db_block]
set top [$block getName]

# The figures by which a written SDC is compared with its source: the worst and total negative slack
# at both corners, the timed endpoints with their summed slack, the slack at every port, and every
# unconstrained endpoint.
proc constraint_figures {} {
  set lines {}
  foreach corner $::timing_corners {
    foreach side {max min} {
      lappend lines [format "%s %s worst %.2f total %.2f" $corner $side \
        [worst_slack -corner $corner -$side] [total_negative_slack -corner $corner -$side]]
    }
  }
  foreach side {max min} {
    set timed 0
    set sum 0.0
    foreach pin [sta::endpoints] {
      set slack [get_property $pin slack_$side]
      if {$slack ne "INF"} {
        incr timed
        set sum [expr {$sum + $slack}]
      }
    }
    lappend lines [format "endpoints %s %d of %d timed, slack sum %.1f" $side $timed [llength [sta::endpoints]] $sum]
  }
  foreach port [lsort [lmap port [all_inputs] { get_full_name $port }]] {
    lappend lines "input $port [get_property [get_ports $port] slack_max] [get_property [get_ports $port] slack_min]"
  }
  foreach port [lsort [lmap port [all_outputs] { get_full_name $port }]] {
    lappend lines "output $port [get_property [get_ports $port] slack_max] [get_property [get_ports $port] slack_min]"
  }
  set report [file join $::report_dir views_unconstrained.rpt]
  check_setup -verbose -unconstrained_endpoints > $report
  set channel [open $report]
  set endpoints {}
  foreach line [split [read $channel] \n] {
    if {[string match "  *" $line]} { lappend endpoints [string trim $line] }
  }
  close $channel
  lappend lines "unconstrained [llength $endpoints]"
  foreach endpoint [lsort $endpoints] {
    lappend lines "unconstrained $endpoint"
  }
  return $lines
}

# The outline less the holes, cut into bands at the holes' edges, with equal spans of neighbouring
# bands merged.
proc open_area {outline holes} {
  lassign $outline x0 y0 x1 y1
  set edges [list $y0 $y1]
  foreach hole $holes {
    lappend edges [lindex $hole 1] [lindex $hole 3]
  }
  set edges [lsort -integer -unique $edges]
  set rects {}
  set running {}
  foreach low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
    set cuts {}
    foreach hole $holes {
      if {[lindex $hole 1] < $high && [lindex $hole 3] > $low} {
        lappend cuts [list [lindex $hole 0] [lindex $hole 2]]
      }
    }
    set spans {}
    set x $x0
    foreach cut [lsort -integer -index 0 $cuts] {
      lassign $cut left right
      if {$left > $x} { lappend spans [list $x $left] }
      set x [expr {max($x, $right)}]
    }
    if {$x < $x1} { lappend spans [list $x $x1] }
    set next {}
    foreach span $spans {
      dict set next $span [expr {[dict exists $running $span] ? [dict get $running $span] : $low}]
    }
    dict for {span start} $running {
      if {![dict exists $next $span]} {
        lappend rects [list [lindex $span 0] $start [lindex $span 1] $low]
      }
    }
    set running $next
  }
  dict for {span start} $running {
    lappend rects [list [lindex $span 0] $start [lindex $span 1] $y1]
  }
  return $rects
}

proc lef_rect {rect dbu} {
  format "      RECT %.3f %.3f %.3f %.3f ;" {*}[lmap value $rect { expr {double($value) / $dbu} }]
}

# CONSTRAINTS
if {[info exists written_mode]} {
  set unmatched [read_constraints $sdc]
} else {
  set ::clock_tree_built 1
  set unmatched [read_constraints $sdc]
  if {$unmatched} {
    error "$unmatched constraints match nothing"
  }
}
read_routed_parasitics [file join $build_dir final.spef]

if {[info exists model_corner]} {
  # TIMING MODEL
  # The session's constraints are written out once more to prove that no port has a driving cell.
  set session_sdc [file join $report_dir views_$view.sdc]
  write_sdc -digits 3 $session_sdc
  set channel [open $session_sdc]
  set driven [regexp -all -line {^set_driving_cell } [read $channel]]
  close $channel
  if {$driven} {
    error "$driven ports have a driving cell in the session of the model"
  }
  write_timing_model -corner $model_corner -library_name ${top}_$model_corner [file join $view_dir ${top}_$model_corner.lib]

} elseif {[info exists written_mode]} {
  # WRITTEN CONSTRAINTS, READ AGAIN
  # The written file must stand alone and constrain the layout exactly as its source did.
  set channel [open $sdc]
  set text [read $channel]
  close $channel
  set faults 0
  foreach {pattern what} {
    {(^|[;\[\s])source\s} "sources a file"
    {(^|[\s\{\["])(/|~|\.\./)} "names a path"
    {\$(::)?env} "reads the environment"
    {(^|[;\[\s])(glob|open|file|exec)\s} "reaches the file system"
  } {
    foreach line [split $text \n] {
      if {![regexp {^\s*#} $line] && [regexp -- $pattern $line]} {
        puts "$sdc $what: $line"
        incr faults
      }
    }
  }
  set figures [constraint_figures]
  set channel [open [file join $report_dir views_$written_mode.figures]]
  set expected [split [string trimright [read $channel] \n] \n]
  close $channel
  foreach line $expected found $figures {
    if {$line ne $found} {
      puts "source gave '$line', written file '$found'"
      incr faults
    }
  }
  puts "$written_mode: [llength $figures] figures compared with the source constraints, $faults differences,\
    $unmatched empty queries"
  if {$faults || $unmatched} {
    error "[file tail $sdc] does not stand in for its source"
  }

} else {
  # CONSTRAINTS OF THE MODE
  # The driving cell is written with the name of the slow library, which a session of the fast corner
  # alone does not have, so the option is dropped and either corner finds the cell. The list of
  # libraries in the header goes for the same reason.
  set mode_sdc [file join $view_dir ${top}_$view.sdc]
  write_sdc -digits 3 $mode_sdc
  set channel [open $mode_sdc]
  set text [read $channel]
  close $channel
  regsub -all -line {^# libraries:.*\n} $text {} text
  regsub -all -line {^(set_driving_cell) -library \S+ } $text {\1 } text
  set channel [open $mode_sdc w]
  puts -nonewline $channel $text
  close $channel

  set channel [open [file join $report_dir views_$view.figures] w]
  puts $channel [join [constraint_figures] \n]
  close $channel
}

if {$view eq "func"} {
  # NETLIST AND PARASITICS
  write_verilog -remove_cells [concat $tap_cell $fill_cells $decap_cells] [file join $view_dir $top.v]
  file copy -force [file join $build_dir final.spef] [file join $view_dir $top.spef]

  # ABSTRACT
  # write_abstract_lef closes every used layer over the whole die, the pins and supply straps too. Its
  # obstructions are replaced: M1 to M7 are closed but for a notch of one track pitch around each pin,
  # M8 is blocked by the mesh straps alone, and M9 holds only the supply pins.
  set raw_lef [file join $report_dir views_raw.lef]
  write_abstract_lef -bloat_occupied_layers $raw_lef
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]

  set notches {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} { continue }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        set pitch [$layer getPitch]
        dict lappend notches [$layer getName] [list \
          [expr {max([$die xMin], [$box xMin] - $pitch)}] [expr {max([$die yMin], [$box yMin] - $pitch)}] \
          [expr {min([$die xMax], [$box xMax] + $pitch)}] [expr {min([$die yMax], [$box yMax] + $pitch)}]]
      }
    }
  }

  set obstructions {"  OBS"}
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    lappend obstructions "    LAYER $layer ;"
    set holes [expr {[dict exists $notches $layer] ? [dict get $notches $layer] : {}}]
    foreach rect [open_area [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] $holes] {
      lappend obstructions [lef_rect $rect $dbu]
    }
  }
  lappend obstructions "    LAYER M8 ;"
  set straps 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} { continue }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M8"} { continue }
        lappend obstructions [lef_rect [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]] $dbu]
        incr straps
      }
    }
  }
  lappend obstructions "  END"
  if {!$straps} {
    error "no M8 mesh straps for the abstract"
  }

  set channel [open $raw_lef]
  set text [read $channel]
  close $channel
  if {![regsub {\n  OBS\n.*?\n  END\n} $text "\n[join $obstructions \n]\n" text]} {
    error "no obstructions in $raw_lef"
  }

  # A mirror about the y axis leaves the SRAMs inside in N or FN, the orientations the floorplan allows
  # them, so it is declared. A flip about the x axis or a turn is not.
  if {![regsub {(\n  SIZE [^\n]*\n)} $text "\\1  SYMMETRY Y ;\n" text]} {
    error "no size in $raw_lef"
  }
  set channel [open [file join $view_dir $top.lef] w]
  puts -nonewline $channel $text
  close $channel
  puts "abstract: [llength [lsearch -all $obstructions *RECT*]] obstructions, $straps of them M8 straps"
}
