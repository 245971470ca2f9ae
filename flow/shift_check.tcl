source [file join [file dirname [info script]] setup.tcl]

# The shift constraints in a session of their own, since constraints cannot be taken back within one.
read_db [file join $build_dir scan_stitch.odb]
set unmatched [read_constraints $::env(SDC_SHIFT_FILE)]
source [file join $platform_dir setRC.tcl]
estimate_parasitics -placement

set figures {}
lappend figures "shift_constraints_matching_nothing $unmatched"
lappend figures "shift_unconstrained_endpoints [count_unconstrained_endpoints shift_check]"
lappend figures [format "shift_setup_wns_ps %.1f" [expr {1e12 * [sta::worst_slack_cmd max]}]]
write_figures shift_check $figures
