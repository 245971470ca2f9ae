set platform_dir $::env(PLATFORM_DIR)
set corner $::env(CLOCK_CORNER)
set mode $::env(CLOCK_MODE)
set database $::env(CLOCK_DB)
set result_file $::env(CLOCK_RESULT)
set macro_masters {fakeregfile_64x64 fakeram7_128x64 fakeram_256x64}
set regions {g_hb1 g_hb2 g_primary g_chsel g_energy g_record}

if {$corner ni {SS FF}} {
  error "corner $corner is neither SS nor FF"
}
if {$mode ni {func shift}} {
  error "mode $mode is neither func nor shift"
}

source [file join [file dirname [info script]] corner_libs.tcl]

read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
read_sdc [expr {$mode eq "func" ? $::env(SDC_FILE) : $::env(SDC_SHIFT_FILE)}]
source [file join $platform_dir setRC.tcl]

# PARASITICS
# The flow's own extraction beside the database comes first. Routed wires without it are extracted here,
# and a placed design falls back on estimates.
set spef [file rootname $database].spef
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[file exists $spef]} {
  read_spef $spef
  set parasitics "read from [file tail $spef]"
} elseif {$routed} {
  set spef [file rootname $result_file].spef
  extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
  write_spef $spef
  read_spef $spef
  set parasitics extracted
} else {
  # Clock nets are priced on M5, where the tree stage expects them to be routed.
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics estimated
}

# FLOPS BY CLOCK
set channel [open $result_file w]
puts $channel "run $mode $corner [file tail $database] $parasitics"
set flop_total 0
foreach clock [get_clocks *] {
  if {[get_property $clock is_virtual]} { continue }
  set name [get_name $clock]
  set count 0
  set earliest ""
  set latest ""
  foreach pin [all_registers -clock $name -edge_triggered -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {$cell in $macro_masters} { continue }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || ![string is double $arrival]} {
      error "no clock arrival at [get_full_name $pin]"
    }
    if {$earliest eq "" || $arrival < [lindex $earliest 0]} { set earliest [list $arrival [get_full_name $pin]] }
    if {$latest eq "" || $arrival > [lindex $latest 0]} { set latest [list $arrival [get_full_name $pin]] }
    incr count
  }
  if {$count == 0} {
    error "clock $name reaches no flop"
  }
  incr flop_total $count
  puts $channel [format "domain %s %d %.2f %.2f %s %s" $name $count \
    [lindex $earliest 0] [lindex $latest 0] [lindex $earliest 1] [lindex $latest 1]]
}

# REGIONAL GATES
# Clones of a gate keep the region in their names, so each copy gets a row.
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {![string match ICG* $cell]} { continue }
  set region ""
  foreach candidate $regions {
    if {[string match "*${candidate}\[._\]*" [$inst getName]]} { set region $candidate }
  }
  if {$region eq ""} { continue }
  set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name==CLK"]
  set arrival [get_property $pin arrival_max_rise]
  set box [$inst getBBox]
  puts $channel [format "gate %s %s %.3f %.3f %.2f" $region [$inst getName] \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $arrival]
}
close $channel
puts "clock arrival at $flop_total flops written to $result_file"
