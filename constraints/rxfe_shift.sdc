# CLOCKS
create_clock -name clk_scan -period 10000 [get_ports clk_scan]

set_clock_uncertainty -setup 300 [get_clocks clk_scan]
set_clock_uncertainty -hold 8 [get_clocks clk_scan]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Shift: the three root muxes select clk_scan, and the reset synchronizers are held inactive
set_case_analysis 1 [get_ports scan_mode]
# Shift: every scan flop takes its scan input and every regional gate is held open
set_case_analysis 1 [get_ports scan_en]

# VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM models have only a typical view, so they get twice the cells' derate to cover the slow and fast corners
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_64x64 */fakeram7_128x64 */fakeram_256x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_64x64 */fakeram7_128x64 */fakeram_256x64}]

# PORT DRIVE AND LOAD
set_load 5 [all_outputs]

# Timing views are written with ::timing_view set, because a driving cell would count into every arc of the view.
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}

source /opt/signoff/sdc.tcl

# TESTER INTERFACE (clk_scan)
# While shifting, the tester drives and samples every data port on clk_scan. The functional ports
# carry nothing of use then, but the scan flops still check their data pins.
set scan_arrival [at_mean_arrival clk_scan]
set test_inputs [get_ports {scan_in[*] adc_data[*] cfg_valid cfg_data[*] out_ready}]
set test_outputs [get_ports {scan_out[*] cfg_ready out_valid out_data[*] cca_busy[*]}]

set_input_delay {*}$scan_arrival -min 0 $test_inputs
set_input_delay {*}$scan_arrival -max 3000 $test_inputs
set_output_delay {*}$scan_arrival -min 0 $test_outputs
set_output_delay {*}$scan_arrival -max 3000 $test_outputs

# RESETS
# Resets are asynchronous and reach only the clear pins of the synchronizers, which time the release.
# One core period keeps each reset net short, and hold has no meaning for them.
set_max_delay -ignore_clock_latency -from [get_ports {rst_core_n rst_adc_n rst_bb_n}] 833
set_false_path -hold -from [get_ports {rst_core_n rst_adc_n rst_bb_n}]
