# CLOCKS
# The 1.2 GHz speed grade: clk_core at 833 ps. The crossing and reset bounds below are one core period.
set core_period 833
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_adc -period 6250 [get_ports clk_adc]
create_clock -name clk_bb -period 2500 [get_ports clk_bb]

set_clock_uncertainty -setup 28 [get_clocks clk_core]
set_clock_uncertainty -setup 187.5 [get_clocks clk_adc]
set_clock_uncertainty -setup 75 [get_clocks clk_bb]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Functional operation: the root muxes select the functional clocks and the scan flops their data pins
set_case_analysis 0 [get_ports scan_mode]
# Functional operation: shift is off, so the regional gates follow their enables
set_case_analysis 0 [get_ports scan_en]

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

# CONVERTER INTERFACE (clk_adc)
# The bus is source synchronous, so its window counts from the forwarded clock at the pin.
set_input_delay -clock clk_adc -min 400 [get_ports {adc_data[*]}]
set_input_delay -clock clk_adc -max 2800 [get_ports {adc_data[*]}]

# BASEBAND INTERFACE (clk_bb)
set bb_arrival [at_mean_arrival clk_bb]
set bb_inputs [get_ports {cfg_valid cfg_data[*] out_ready}]
set bb_outputs [get_ports {cfg_ready out_valid out_data[*] cca_busy[*]}]

set_input_delay {*}$bb_arrival -min 0 $bb_inputs
set_input_delay {*}$bb_arrival -max 1000 $bb_inputs
set_output_delay {*}$bb_arrival -min 0 $bb_outputs
set_output_delay {*}$bb_arrival -max 1100 $bb_outputs

# RESETS
# Resets are asynchronous and reach only the clear pins of the synchronizers, which time the release.
# One core period keeps each reset net short, and hold has no meaning for them.
set_max_delay -ignore_clock_latency -from [get_ports {rst_core_n rst_adc_n rst_bb_n}] $core_period
set_false_path -hold -from [get_ports {rst_core_n rst_adc_n rst_bb_n}]

# SCAN PORTS
# The chains carry nothing while scan_en is low, and the shift constraints time them against clk_scan.
# A bound of one scan period keeps them constrained here without a clock.
set_max_delay -ignore_clock_latency -from [get_ports {scan_in[*]}] 10000
set_max_delay -ignore_clock_latency -to [get_ports {scan_out[*]}] 10000
set_false_path -hold -from [get_ports {scan_in[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]

# CLOCK CROSSINGS
# The three functional clocks are asynchronous. Gray pointers, the FIFO flush request and acknowledge,
# configuration FIFO words and the busy flags cross through synchronizers or wait for a synchronized
# qualifier. Each crossing is bounded by one core period without clock latency, so that the bits of a
# pointer land within one capture edge of one another, and hold is not checked across the boundary.
set_max_delay -ignore_clock_latency -from [get_clocks clk_adc] -to [get_clocks clk_core] $core_period
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_adc] $core_period
set_max_delay -ignore_clock_latency -from [get_clocks clk_bb] -to [get_clocks clk_core] $core_period
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_bb] $core_period
set_false_path -hold -from [get_clocks clk_adc] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_adc]
set_false_path -hold -from [get_clocks clk_bb] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_bb]
