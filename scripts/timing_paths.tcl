set platform_dir $::env(PLATFORM_DIR)
set corner $::env(PATHS_CORNER)
set mode $::env(PATHS_MODE)
set database $::env(PATHS_DB)
set result_file $::env(PATHS_RESULT)
set path_count 5
set macro_masters {fakeregfile_64x64 fakeram7_128x64 fakeram_256x64}

if {$corner ni {SS FF}} {
  error "corner $corner is neither SS nor FF"
}
if {$mode ni {func shift}} {
  error "mode $mode is neither func nor shift"
}
set side [expr {$corner eq "SS" ? "max" : "min"}]

source [file join [file dirname [info script]] corner_libs.tcl]

read_db $database
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc [expr {$mode eq "func" ? $::env(SDC_FILE) : $::env(SDC_SHIFT_FILE)}]
set spef [file rootname $database].spef
if {![file exists $spef]} {
  error "no parasitics beside $database"
}
read_spef $spef

# CLOCK REGIONS
# A register's region is the first regional gate or root mux found walking back from its clock pin,
# through buffers and the macros' own gates.
proc clock_region {inst_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} { return port }
  set master [$inst getMaster]
  set clock_pin ""
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] in {CLK clk wclk rclk}} { set clock_pin [$mterm getName] }
  }
  if {$clock_pin eq "" || [$inst findITerm $clock_pin] eq "NULL"} { return "none" }
  set net [[$inst findITerm $clock_pin] getNet]
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return port }
    set name [$driver getName]
    if {[regexp {(g_[a-z0-9]+)\.} $name -> gate]} { return $gate }
    if {[regexp {^u_(core|adc|bb)_mux\.} $name -> root]} { return "${root} ungated" }
    # A macro's own clock gate is passed through to the region above it.
    set input [$driver findITerm A]
    if {$input eq "NULL"} { set input [$driver findITerm CLK] }
    if {$input eq "NULL"} { return "unknown [[$driver getMaster] getName]" }
    set net [$input getNet]
  }
  return unknown
}

proc pin_instance {pin_name} {
  set parts [split $pin_name /]
  if {[llength $parts] < 2} { return "" }
  return [join [lrange $parts 0 end-1] /]
}

proc unit_of {pin_name} {
  set inst [pin_instance $pin_name]
  if {$inst eq ""} { return port }
  if {[regexp {^(u_[a-z0-9_]+)\.} $inst -> unit]} { return $unit }
  return top
}

# WORST PATHS
# The five worst endpoints over every path group, one path each, with the largest single delay on the
# path and the number of cells it passes.
set channel [open $result_file w]
puts $channel "run $mode $corner $side [file tail $database]"
set paths [find_timing_paths -path_delay $side -group_path_count 400 -endpoint_path_count 1 -sort_by_slack]
if {![llength $paths]} {
  error "no timed path in mode $mode at $corner"
}
set rows {}
foreach path $paths {
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set previous ""
  set largest 0.0
  set largest_pin ""
  set cells 0
  foreach point [get_property $path points] {
    set arrival [get_property $point arrival]
    set pin [get_full_name [get_property $point pin]]
    if {$previous ne ""} {
      set step [expr {$arrival - $previous}]
      if {$step > $largest} {
        set largest $step
        set largest_pin $pin
      }
      if {[pin_instance $pin] ne "" && [get_property [get_property $point pin] direction] eq "output"} { incr cells }
    }
    set previous $arrival
  }
  lappend rows [list $slack $start $end $largest $largest_pin $cells]
}
# Scan inputs keep their hold checks in every mode, so at FF the worst paths into data pins are listed
# apart from them.
set rows [lsort -real -index 0 $rows]
set data_rows {}
foreach row $rows {
  if {![string match */SI [lindex $row 2]]} { lappend data_rows $row }
}
set listings [list path $rows]
if {$side eq "min"} {
  lappend listings data_path $data_rows
}
foreach {kind listed} $listings {
  foreach row [lrange $listed 0 [expr {$path_count - 1}]] {
    lassign $row slack start end largest largest_pin cells
    puts $channel [format "%s %.1f %s %s %s %s %s %s %d %.1f %s" $kind $slack $start $end \
      [unit_of $start] [unit_of $end] [string map {" " _} [clock_region [pin_instance $start]]] \
      [string map {" " _} [clock_region [pin_instance $end]]] $cells $largest $largest_pin]
  }
}

# GATE ENABLES
# Setup slack into each regional and bank gate's enable pin and into the register that drives it, found by
# walking back from the pin through buffers.
if {$corner eq "SS" && $mode eq "func"} {
  set enable_gates {}
  foreach region {hb1 hb2 primary chsel energy record} {
    set gate ""
    foreach inst [$block getInsts] {
      if {[string match *g_${region}.u_cell [$inst getName]]} { set gate $inst }
    }
    if {$gate eq ""} { error "no regional gate g_$region" }
    lappend enable_gates $region $gate
  }
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [string match *gb_*.u_cell [$inst getName]]} {
      lappend enable_gates [string map {\\ {} .u_cell {}} [$inst getName]] $inst
    }
  }
  foreach {label gate} $enable_gates {
    set net [[$gate findITerm ENA] getNet]
    set register ""
    for {set depth 0} {$depth < 8 && $register eq ""} {incr depth} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {$driver eq ""} { error "the enable of $label has no driver" }
      if {[$driver findITerm CLK] ne "NULL"} {
        set register $driver
      } else {
        set net [[$driver findITerm A] getNet]
      }
    }
    if {$register eq ""} { error "no register found behind the enable of $label" }
    foreach {kind pin} [list register "[$register getName]/D" gate "[$gate getName]/ENA"] {
      set paths [find_timing_paths -path_delay max -to [get_pins $pin] -endpoint_path_count 1]
      if {![llength $paths]} { error "no timed path into $pin" }
      puts $channel [format "enable %s %s %.1f %s" $label $kind [get_property [lindex $paths 0] slack] $pin]
    }
  }
}

# HOLD BUFFERS BY CAUSE
# Each buffer that hold repair inserted is followed to the pin its chain ends on. A scan input is a
# shift path, an input port behind it a port path, and otherwise the worst hold path into that pin
# tells whether it joins two regions.
if {$corner eq "FF" && $mode eq "func"} {
  set causes [dict create shift 0 port 0 within_region 0 between_regions 0]
  foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} { continue }
    set net [[$inst findITerm Y] getNet]
    set sink ""
    for {set depth 0} {$depth < 64 && $sink eq ""} {incr depth} {
      set next ""
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          set load [$iterm getInst]
          if {[string match hold* [$load getName]]} {
            set next [[$load findITerm Y] getNet]
          } else {
            set sink $iterm
          }
          break
        }
      }
      if {$sink eq "" && $next eq ""} { break }
      if {$next ne ""} { set net $next }
    }
    if {$sink eq ""} {
      foreach bterm [$net getBTerms] { set sink $bterm }
    }
    if {$sink eq ""} {
      error "hold buffer [$inst getName] leads nowhere"
    }
    if {[catch {$sink getMTerm}]} {
      dict incr causes port
      continue
    }
    set pin_name "[[$sink getInst] getName]/[[$sink getMTerm] getName]"
    if {[[$sink getMTerm] getName] in {SI SE}} {
      dict incr causes shift
      continue
    }
    set hold_paths [find_timing_paths -path_delay min -to [get_pins $pin_name] -endpoint_path_count 1]
    if {![llength $hold_paths]} {
      dict incr causes within_region
      continue
    }
    set start [get_full_name [get_property [lindex $hold_paths 0] startpoint]]
    set start_inst [pin_instance $start]
    if {$start_inst eq ""} {
      dict incr causes port
    } elseif {[clock_region $start_inst] eq [clock_region [[$sink getInst] getName]]} {
      dict incr causes within_region
    } else {
      dict incr causes between_regions
    }
  }
  dict for {cause count} $causes {
    puts $channel "hold_buffers $cause $count"
  }

  # HOLD BUFFER AND CELL AREA
  # Cell area leaves out the macros, taps and fill, as the runs table counts it.
  set area_unit [expr {double([$block getDbUnitsPerMicron]) ** 2}]
  set hold_count 0
  set hold_area 0.0
  set cell_count 0
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { continue }
    set area [expr {[$master getWidth] * [$master getHeight] / $area_unit}]
    incr cell_count
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]]} {
      incr hold_count
      set hold_area [expr {$hold_area + $area}]
    }
  }
  puts $channel "hold_buffer_count $hold_count"
  puts $channel [format "hold_buffer_area_um2 %.1f" $hold_area]
  puts $channel "cells $cell_count"
  puts $channel [format "cell_area_um2 %.1f" $cell_area]
}
close $channel
puts "worst paths written to $result_file"
