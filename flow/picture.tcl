# PICTURE FROM THE DEF
set platform_dir $::env(PLATFORM_DIR)
read_lef [file join $platform_dir lef asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  read_lef [file join $platform_dir lef asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
foreach macro {fakeregfile_64x64 fakeram7_128x64 fakeram_256x64} {
  read_lef [file join $platform_dir lef $macro.lef]
}
read_def $::env(PICTURE_DEF)

# SPARE CLUSTERS
# Each cluster is marked by an obstruction on M9, which only this picture's copy of the layout has and which
# no other shape shares once the supply and signal nets are hidden.
set block [ord::get_db_block]
set clusters [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_} [$inst getName] -> cluster]} { continue }
  set box [$inst getBBox]
  if {![dict exists $clusters $cluster]} {
    dict set clusters $cluster [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lassign [dict get $clusters $cluster] x0 y0 x1 y1
  dict set clusters $cluster [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
    [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
}
set margin [expr {2 * [$block getDbUnitsPerMicron]}]
set marker_layer [[[ord::get_db] getTech] findLayer M9]
dict for {cluster box} $clusters {
  lassign $box x0 y0 x1 y1
  odb::dbObstruction_create $block $marker_layer [expr {$x0 - $margin}] [expr {$y0 - $margin}] \
    [expr {$x1 + $margin}] [expr {$y1 + $margin}]
}
puts "spare clusters outlined: [dict size $clusters]"

save_image -resolution 0.2 -display_option {Nets/Signal false} -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} $::env(PICTURE_PNG)
