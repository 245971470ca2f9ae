set corner $::env(MODEL_CORNER)
source [file join [file dirname [info script]] .. .. .. flow route_setup.tcl]

read_db [file join $build_dir final.odb]
set ::clock_tree_built 1
set ::timing_view 1
if {[read_constraints $::env(SDC_FILE)]} {
  error "constraints of $::env(SDC_FILE) match nothing"
}
read_routed_parasitics [file join $build_dir final.spef]
write_timing_model -corner $corner -library_name rxfe_$corner $::env(MODEL_LIB)
