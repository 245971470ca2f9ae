source [file join [file dirname [info script]] setup.tcl]

read_db [file join $build_dir scan_swap.odb]
set block [ord::get_db_block]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
lassign $m5_straps m5_offset m5_width m5_spacing m5_pitch
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# In the wide outline the upright straps are spread over the core width, at no more than the mesh pitch,
# with an even count of them. Each side edge then gets a strap of each net within 7 um, over the
# register files placed there. The tall outline keeps the mesh pitch and measures its offsets from the
# die's corner, so that the straps of abutting instances line up.
set dbu [$block getDbUnitsPerMicron]
if {$mesh_origin eq "die"} {
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set strap_pitch $mesh_pitch
  set upright_offset [expr {$mesh_offset_x - double([$core xMin] - [$die xMin]) / $dbu}]
  set level_offset [expr {$mesh_offset_y - double([$core yMin] - [$die yMin]) / $dbu}]
} else {
  set strap_span [expr {[[$block getCoreArea] dx] - 2 * round($mesh_offset * $dbu)}]
  set strap_gaps [expr {int(ceil($strap_span / ($mesh_pitch * $dbu / 2)))}]
  if {$strap_gaps % 2 == 0} { incr strap_gaps }
  set strap_pitch [expr {2 * ($strap_span / $strap_gaps) / double($dbu)}]
  set upright_offset $mesh_offset
  set level_offset $mesh_offset
}
puts "upright mesh straps at a pitch of $strap_pitch um from $upright_offset um, level straps from $level_offset um"

# M7 carries only the via stacks from M6 up to the mesh, under the M9 straps, to leave its tracks to signals.
add_pdn_stripe -grid core -layer M7 -width $via_strap_width -pitch $strap_pitch -offset $upright_offset
# The tall outline runs the level straps out to the die's west and east edges, so that abutted
# instances share one mesh. Elsewhere they end over the outer M9 straps.
set level_extension {}
if {[info exists mesh_level_ends] && $mesh_level_ends eq "die"} {
  set level_extension -extend_to_boundary
}
add_pdn_stripe -grid core -layer M8 -width $mesh_width -pitch $mesh_pitch -offset $level_offset {*}$level_extension
add_pdn_stripe -grid core -layer M9 -width $mesh_width -pitch $strap_pitch -offset $upright_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default via arrays break the V6 and V8 spacing rules of the kit, so their cuts are spread out.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRIDS
# The macros' supply pins run on M4 and are joined from the M5 straps that cross them.
define_pdn_grid -name macros -macro -default -voltage_domains CORE -halo {1 1 1 1}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# pdngen makes a pin of each strap end that it runs out to the die edge. The block keeps its supply pins
# on M9 alone, as the abstract and the chip's grid expect, so those M8 boxes are taken off the pins.
if {$level_extension ne {}} {
  foreach net {VDD VSS} {
    foreach bterm [[$block findNet $net] getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[[$box getTechLayer] getName] eq "M8"} { odb::dbBox_destroy $box }
        }
      }
    }
  }
}

# CHECKS
set open_pins [count_open_supply_pins]
puts "unconnected supply pins: $open_pins"
set grid_faults 0
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning -error_file [file join $report_dir pdn.$net.rpt]} message]} {
    puts "grid of $net: $message"
    incr grid_faults
  }
}
puts "supply nets with a grid fault: $grid_faults"

write_db [file join $build_dir pdn.odb]
write_def [file join $build_dir pdn.def]
if {$open_pins || $grid_faults} { exit 1 }
