# LIBERTY AT THE CORNER
set lib_dir [file join $platform_dir lib NLDM]
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    set views [lsort [glob [file join $lib_dir asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz]]]
    read_liberty [lindex $views 0]
  }
  read_liberty [file join $lib_dir asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
}
# The macros have a typical view only, which serves both corners.
foreach macro $macro_masters {
  read_liberty [file join $lib_dir $macro.lib]
}
