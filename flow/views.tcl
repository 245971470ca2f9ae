# VIEW
# Constraints and corners cannot be taken back within a session, so each view has a session of its own.
set view $::env(VIEW)
if {[regexp {^model_(slow|fast)$} $view -> model_corner]} {
  set timing_corners [list $model_corner]
  # A driving cell would count into every arc of the model.
  set ::timing_view 1
  set sdc $::env(SDC_FILE)
} elseif {$view eq "func"} {
  set sdc $::env(SDC_FILE)
} elseif {$view eq "shift"} {
  set sdc $::env(SDC_SHIFT_FILE)
} else {
  error "unknown view $view"
}
source [file join [file dirname [info script]] route_setup.tcl]

read_db [file join $build_dir final.odb]
set ::clock_tree_built 1
set unmatched [read_constraints $sdc]
if {$unmatched} {
  error "$unmatched constraints match nothing"
}
read_spef [file join $build_dir final.spef]

set view_dir [file join $build_dir views]
file mkdir $view_dir
set top [[ord::get_db_block] getName]

# TIMING MODEL OR CONSTRAINTS
if {[info exists model_corner]} {
  write_timing_model -corner $model_corner -library_name ${top}_$model_corner [file join $view_dir ${top}_$model_corner.lib]
} else {
  write_sdc -digits 3 [file join $view_dir ${top}_$view.sdc]
}

# ABSTRACT, NETLIST AND PARASITICS
if {$view eq "func"} {
  write_abstract_lef -bloat_occupied_layers [file join $view_dir $top.lef]
  write_verilog -remove_cells [concat $tap_cell $fill_cells] [file join $view_dir $top.v]
  file copy -force [file join $build_dir final.spef] [file join $view_dir $top.spef]
}
