set session $::env(MODEL_SESSION)
set corner $::env(MODEL_CORNER)
set view_dir $::env(MODEL_VIEWS)
set result_file $::env(MODEL_RESULT)
set sdc [file join $view_dir rxfe_func.sdc]

if {$session ni {flat model}} {
  error "session $session is neither flat nor model"
}
if {$corner ni {slow fast}} {
  error "corner $corner is neither slow nor fast"
}
set channel [open $sdc]
set sdc_text [read $channel]
close $channel

# PORT GROUPS
# Setup is judged at the slow corner and hold at the fast one.
set groups {
  adc_data  {from {adc_data[*]}}
  cfg       {from {cfg_valid cfg_data[*]}}
  out_ready {from {out_ready}}
  out       {to {out_valid out_data[*]}}
  cfg_ready {to {cfg_ready}}
  cca_busy  {to {cca_busy[*]}}
}
set check [expr {$corner eq "slow" ? "setup" : "hold"}]
set path_delay [expr {$corner eq "slow" ? "max" : "min"}]

set timing_corners [list $corner]
source [file join [file dirname [info script]] .. flow setup.tcl]

# The model has no clock path in common with a register inside the block, so pessimism removal
# would favour the flat timing of the outputs by up to the early-to-late gap of the shared tree.
set sta_crpr_enabled 0

# READING
if {$session eq "flat"} {
  read_db $::env(MODEL_DB)
  if {[read_constraints $sdc]} {
    error "constraints of $sdc match nothing"
  }
  read_spef -corner $corner [file join $view_dir rxfe.spef]
} else {
  read_lef [file join $view_dir rxfe.lef]
  read_liberty -corner $corner $::env(MODEL_LIB)

  # The wrapper has the block's ports, read from the routed netlist's declarations.
  set wrapper [file rootname $result_file].v
  set netlist [open [file join $view_dir rxfe.v]]
  set declarations {}
  set names {}
  while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*wire\s} $line]} { break }
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction range name]} {
      lappend declarations "  $direction $range$name;"
      lappend names $name
    }
  }
  close $netlist
  if {![llength $names]} {
    error "no port declarations in [file join $view_dir rxfe.v]"
  }
  set connections [lmap name $names { string cat "." $name "(" $name ")" }]
  set channel [open $wrapper w]
  puts $channel "module rxfe_model_top ([join $names {, }]);"
  puts $channel [join $declarations \n]
  puts $channel "  rxfe u_block ([join $connections {, }]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $wrapper
  link_design rxfe_model_top

  # Reference pins lie inside the block, so their constraints are moved to the block's clock ports
  # with the latency that the flat session measured at the same corner: a launch takes the arrival
  # of its own kind, a capture the other one.
  set references {}
  set channel [open $::env(MODEL_REFERENCES)]
  foreach line [split [read $channel] \n] {
    if {[regexp {^reference (\S+) early (\S+) late (\S+)$} $line -> pin early late]} {
      dict set references $pin [list $early $late]
    }
  }
  close $channel

  set lines {}
  foreach line [split $sdc_text \n] {
    if {[regexp {^(set_input_delay|set_output_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} \
           $line -> command value middle pin rest]} {
      if {![dict exists $references $pin]} {
        error "no measured latency for reference pin $pin"
      }
      lassign [dict get $references $pin] early late
      if {[regexp {(^| )-max( |$)} $middle]} {
        set launch $late
        set capture $early
      } elseif {[regexp {(^| )-min( |$)} $middle]} {
        set launch $early
        set capture $late
      } else {
        error "delay with neither -min nor -max: $line"
      }
      if {$command eq "set_input_delay"} {
        set value [expr {$value + $launch}]
      } else {
        set value [expr {$value - $capture}]
      }
      set line [format "%s %.3f %s %s" $command $value $middle $rest]
    }
    lappend lines $line
  }
  set model_sdc [file rootname $result_file].sdc
  set channel [open $model_sdc w]
  puts $channel [join $lines \n]
  close $channel
  # The model's delay arcs hold no derate, so the SDC derates them here as it does the cells of the
  # flat design.
  if {[read_constraints $model_sdc]} {
    error "constraints of $model_sdc match nothing in the model"
  }
}

# WORST SLACK BY GROUP
set channel [open $result_file w]
puts $channel "session $session $corner [file tail [expr {$session eq "flat" ? $::env(MODEL_DB) : $::env(MODEL_LIB)}]]"
if {$session eq "flat"} {
  set pins {}
  foreach {match pin} [regexp -all -inline {\-reference_pin \[get_pins \{([^\}]+)\}\]} $sdc_text] {
    lappend pins $pin
  }
  foreach pin [lsort -unique $pins] {
    set object [get_pins $pin]
    puts $channel [format "reference %s early %.3f late %.3f" $pin \
      [get_property $object arrival_min_rise] [get_property $object arrival_max_rise]]
  }
}
foreach {group query} $groups {
  lassign $query direction patterns
  set ports [get_ports $patterns]
  set paths [find_timing_paths -$direction $ports -path_delay $path_delay -group_path_count 1 -sort_by_slack]
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
  if {$worst eq ""} {
    puts $channel "group $group $check none"
  } else {
    puts $channel [format "group %s %s %.2f %s %s" $group $check {*}$worst]
  }
}
close $channel
puts "worst $check slack by port group written to $result_file"
