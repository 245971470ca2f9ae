set out $::env(SYNTH_OUT)
set macros {fakeregfile_64x64 fakeram7_128x64 fakeram_256x64}

set_thread_count 8

# LIBRARIES
# The first file sets the units (ps, fF), so the macros' views, which are in ns and pF, come last.
foreach lib [concat $::env(SYNTH_LIBS) $::env(SYNTH_MACRO_LIBS)] {
  read_liberty $lib
}
read_lef $::env(SYNTH_LEFS)

# DFFHQx4 has no scan twin. Scan flops and clock gates are placed by hand or swapped in later.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# DESIGN
set blackboxes {}
foreach macro $macros {
  lappend blackboxes -blackbox $macro
}
read_rtl -top rxfe {*}$blackboxes {*}$::env(SYNTH_SOURCES)

# Registers pair by name with the RTL, constant and equal ones included, for the equivalence and RTL checks.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Clock muxes and regional gates are instantiated cells that the clock tree is built around.
set_dont_touch [get_cells -hierarchical {*.u_cell *_mux.u_select_inv}]

# BUILD
synthesize -stages $out/synth_stages

# REPORTS
report_results > $out/synth_results.rpt
report_cell_usage > $out/synth_cells.rpt
report_estimate > $out/synth_estimate.rpt
report_checks -path_count 20 > $out/synth_paths.rpt
report_self_check > $out/synth_self_check.rpt

write_netlist $out/synth.v
