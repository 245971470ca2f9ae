set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir settings.tcl]

set platform_dir $::env(PLATFORM_DIR)
set build_dir $::env(BUILD_DIR)
set report_dir [file join $build_dir reports]
file mkdir $report_dir

set macro_masters {fakeregfile_64x64 fakeram7_128x64 fakeram_256x64}

# LEF
read_lef [file join $platform_dir lef asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  read_lef [file join $platform_dir lef asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
foreach macro $macro_masters {
  read_lef [file join $platform_dir lef $macro.lef]
}

# LIBERTY
# Stages up to placement read the slow corner alone. A stage that sets timing_corners before this file
# gets each corner named there, with the macros' single view in every one.
set lib_dir [file join $platform_dir lib NLDM]
set corner_codes {slow SS fast FF}
proc read_corner_views {code args} {
  global lib_dir macro_masters
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty {*}$args [lindex [lsort [glob [file join $lib_dir asap7sc7p5t_${group}_${vt}_${code}_nldm_2*.lib.gz]]] 0]
    }
    read_liberty {*}$args [file join $lib_dir asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib]
  }
  foreach macro $macro_masters {
    read_liberty {*}$args [file join $lib_dir $macro.lib]
  }
}
if {[info exists timing_corners]} {
  define_corners {*}$timing_corners
  foreach corner $timing_corners {
    read_corner_views [dict get $corner_codes $corner] -corner $corner
  }
} else {
  read_corner_views SS
}

# CONSTRAINTS
# Queries that match nothing are counted while the SDC is read, because such a constraint acts on nothing.
proc read_constraints {sdc} {
  set commands {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  set ::empty_queries {}
  foreach command $commands {
    rename ::$command ::sdc_$command
    proc ::$command {args} [string map [list COMMAND $command] {
      set found [::sdc_COMMAND {*}$args]
      if {[llength $found] == 0 && "-quiet" ni $args} {
        lappend ::empty_queries "COMMAND $args"
      }
      return $found
    }]
  }
  set failed [catch {read_sdc $sdc} message]
  foreach command $commands {
    rename ::$command {}
    rename ::sdc_$command ::$command
  }
  if {$failed} {
    error $message
  }
  foreach query $::empty_queries {
    puts "constraint matches nothing: $query"
  }
  return [llength $::empty_queries]
}

# PLACEMENT FIGURES
proc report_utilization {} {
  global utilization_halves
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  # Halves along the long axis: west and east, or south and north
  set upright [expr {$utilization_halves eq "y"}]
  set names [expr {$upright ? {south north} : {west east}}]
  set low_edge [expr {$upright ? [$core yMin] : [$core xMin]}]
  set middle [expr {$upright ? ([$core yMin] + [$core yMax]) / 2 : ([$core xMin] + [$core xMax]) / 2}]
  set low 0.0
  set high 0.0
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} { continue }
    set box [$inst getBBox]
    if {$upright} {
      set across [expr {double([$box xMax] - [$box xMin])}]
      set start [$box yMin]
      set end [$box yMax]
    } else {
      set across [expr {double([$box yMax] - [$box yMin])}]
      set start [$box xMin]
      set end [$box xMax]
    }
    set low [expr {$low + $across * max(0, min($end, $middle) - $start)}]
    set high [expr {$high + $across * max(0, $end - max($start, $middle))}]
  }
  set half [expr {double($middle - $low_edge) * ($upright ? [$core dx] : [$core dy])}]
  set lines {}
  lappend lines [format "utilization_pct %.1f" [expr {100 * ($low + $high) / (2 * $half)}]]
  lappend lines [format "utilization_[lindex $names 0]_pct %.1f" [expr {100 * $low / $half}]]
  lappend lines [format "utilization_[lindex $names 1]_pct %.1f" [expr {100 * $high / $half}]]
  return $lines
}

proc report_timing_figures {stage} {
  set report [file join $::report_dir $stage.timing.rpt]
  report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 > $report
  report_checks -path_delay max -group_path_count 20 -sort_by_slack -format end -digits 1 >> $report
  set lines {}
  lappend lines [format "setup_wns_ps %.1f" [expr {1e12 * [sta::worst_slack_cmd max]}]]
  lappend lines [format "setup_tns_ps %.1f" [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
  return $lines
}

# MACRO LEGALITY
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
  }
  set faults 0
  foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "macro $name leaves the core"
      incr faults
    }
    if {[$inst getOrient] ni {R0 MY}} {
      puts "macro $name is turned [$inst getOrient]"
      incr faults
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      puts "macro $name is not fixed"
      incr faults
    }
    foreach other $macros {
      if {$other ne $inst && [string compare $name [$other getName]] < 0} {
        set obox [$other getBBox]
        if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
            [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
          puts "macros $name and [$other getName] overlap"
          incr faults
        }
      }
    }
  }
  return $faults
}

proc count_open_supply_pins {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        incr count
      }
    }
  }
  return $count
}

proc count_unconstrained_endpoints {stage} {
  set report [file join $::report_dir $stage.unconstrained.rpt]
  check_setup -verbose -unconstrained_endpoints > $report
  set channel [open $report]
  set count 0
  foreach line [split [read $channel] \n] {
    if {[string match "  *" $line]} { incr count }
  }
  close $channel
  return $count
}

proc write_figures {stage figures} {
  set channel [open [file join $::report_dir $stage.figures] w]
  puts $channel [join $figures \n]
  close $channel
  puts [join $figures \n]
}
