source [file join [file dirname [info script]] setup.tcl]

read_db [file join $build_dir floorplan.odb]

set db [ord::get_db]
set block [ord::get_db_block]

# SCAN TWINS
# Each rising-edge flop with an inverted output has a scan flop of the same strength and polarity,
# so only SE and SI are new. Flops with an asynchronous clear (the reset synchronizers) have none.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "net scan_en not found"
}

proc excluded {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

set swapped 0
set kept {}
set strays {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> strength vt]} {
    if {[string match DFF* $name] || [string match DHL* $name] || [string match DLL* $name]} {
      if {[excluded [$inst getName] $scan_exclude]} { lappend kept [$inst getName] } else { lappend strays "[$inst getName] ($name)" }
    }
    continue
  }
  if {[excluded [$inst getName] $scan_exclude]} {
    lappend kept [$inst getName]
    continue
  }
  set twin [$db findMaster SDFHx${strength}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    lappend strays "[$inst getName] ($name)"
    continue
  }
  # The scan flop has more pins, so the instance is made anew under the same name.
  set inst_name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $inst_name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} { [$inst findITerm $pin] connect $net }
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}

puts "flops swapped to scan flops: $swapped"
puts "flops kept (reset synchronizers): [llength $kept]"
foreach name $kept { puts "  $name" }
if {[llength $strays]} {
  puts "flops with no scan twin: [llength $strays]"
  foreach name [lrange $strays 0 19] { puts "  $name" }
  exit 1
}

write_db [file join $build_dir scan_swap.odb]
write_def [file join $build_dir scan_swap.def]
