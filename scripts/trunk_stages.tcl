set platform_dir $::env(PLATFORM_DIR)
set database $::env(TRUNK_DB)
set result_file $::env(TRUNK_RESULT)
set macro_masters {fakeregfile_64x64 fakeram7_128x64 fakeram_256x64}

# Each corner is read in a session of its own, as the clock check does.
set corner $::env(TRUNK_CORNER)
source [file join [file dirname [info script]] corner_libs.tcl]

read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source [file join $platform_dir setRC.tcl]
set spef [file rootname $database].spef
if {![file exists $spef]} { error "no parasitics beside $database" }
read_spef $spef

# TRUNK STAGES
# Late arrival and slew of the rising clk_core edge at each pin of the trunk, from the port to the
# regional gates' clock pins, with the wire length of each trunk net.
proc pin_line {label pin_name} {
  set pin [get_pins $pin_name]
  set arrival [get_property $pin arrival_max_rise]
  set slew [get_property $pin slew_max_rise]
  if {$arrival eq "" || $slew eq ""} { error "no arrival at $pin_name" }
  return [format "pin %s %s %.2f %.2f" $label $pin_name $arrival $slew]
}

proc wire_length {net_name} {
  set net [$::block findNet $net_name]
  if {$net eq "NULL"} { error "no net $net_name" }
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0.0 }
  return [expr {double([$wire getLength]) / $::dbu}]
}

set lines [list "run $corner [file tail $database]"]
lappend lines [pin_line mux_out u_core_mux.u_cell/Y]
lappend lines [pin_line root_in clk_trunk_root/A]
lappend lines [pin_line root_out clk_trunk_root/Y]
lappend lines [pin_line centre_in clk_trunk_centre/A]
lappend lines [pin_line centre_out clk_trunk_centre/Y]
foreach net {clk_trunk_root_net clk_trunk_net} {
  lappend lines [format "wire %s %.1f" $net [wire_length $net]]
}
foreach region {hb1 hb2 primary chsel energy record} {
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [string match "*g_${region}.*" [$inst getName]]} {
      lappend lines [pin_line gate_$region [$inst getName]/CLK]
    }
  }
}
set channel [open $result_file w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
