# A stage that times one corner names it before this file.
if {![info exists timing_corners]} {
  set timing_corners {slow fast}
}
source [file join [file dirname [info script]] setup.tcl]

# ROUTING
# Clock nets that reach no register pin keep to the platform's clock layers.
set clock_layer_min M4
set fill_cells {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
set extraction_rules [file join $platform_dir rcx_patterns.rules]

# ECO
# On routed parasitics the hold margin of the tree stage buys little and costs about ten buffers an
# endpoint. Sign-off read hold at most 3 ps worse than this extraction, so 5 ps are kept.
set eco_hold_margin 5

proc count_markers {report} {
  if {![file exists $report]} { return 0 }
  set channel [open $report]
  set count [regexp -all -line {^violation type} [read $channel]]
  close $channel
  return $count
}

# ROUTED TIMING
# Setup at the slow corner and hold at the fast one, in picoseconds.
proc report_corner_figures {stage} {
  set report [file join $::report_dir $stage.timing.rpt]
  report_checks -corner slow -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 > $report
  report_checks -corner fast -path_delay min -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 >> $report
  set lines {}
  lappend lines [format "setup_wns_ss_ps %.1f" [worst_slack -corner slow -max]]
  lappend lines [format "setup_tns_ss_ps %.1f" [total_negative_slack -corner slow -max]]
  lappend lines [format "hold_wns_ff_ps %.1f" [worst_slack -corner fast -min]]
  lappend lines [format "hold_tns_ff_ps %.1f" [total_negative_slack -corner fast -min]]
  return $lines
}

# Both corners read the same extraction. Each reads it on its own, because a file read once for
# all corners left the fast corner's hold a few picoseconds off.
proc read_routed_parasitics {spef} {
  foreach corner $::timing_corners {
    read_spef -corner $corner $spef
  }
}
