# OUTLINE
# Fixed at RTL freeze. The floorplan stops when the netlist's expected utilization leaves the target
# by more than the tolerance, which is the final layout's window.
set target_utilization 0.56
set utilization_tolerance 0.02
# Growth of the cell area from synthesis to the routed layout: scan, taps, trees, hold and repair
# buffers. Measured on the first routed run (8,864 um2 synthesized, 58.1% of a 24,260 um2 core
# with 3,531 um2 of macros at the end), in place of the plan's estimate of 1,100 on 7,800.
set growth_ratio 0.19
set core_margin 2.16
set site_name asap7sc7p5t

# MACROS AND CHANNELS
set channel_width 12.0
set mouth_depth 6.0
set macro_halo 1.0

# ROWS AND TAPS
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set row_min_width 14.0

# PINS AND LAYERS
set pin_pitch 0.096
set signal_layer_min M2
set signal_layer_max M7
set supply_pin_layer M9

# PLACEMENT
set place_density 0.66

# SPARE CELLS
set spare_fill_reach 18.0
set spare_region_sample 40
set spare_tie_cell TIELOx1_ASAP7_75t_L
set spare_ties 2
set spare_mix {
  inv2 INVx2_ASAP7_75t_L 2    inv4 INVx4_ASAP7_75t_L 1
  buf2 BUFx2_ASAP7_75t_L 1    buf4 BUFx4_ASAP7_75t_L 1
  nand2 NAND2x1_ASAP7_75t_L 2 nor2 NOR2x1_ASAP7_75t_L 2
  nand3 NAND3x1_ASAP7_75t_L 1 nor3 NOR3x1_ASAP7_75t_L 1
  and2 AND2x2_ASAP7_75t_L 1   or2 OR2x2_ASAP7_75t_L 1
  xor2 XOR2x1_ASAP7_75t_L 1   xnor2 XNOR2x1_ASAP7_75t_L 1
  aoi22 AOI22x1_ASAP7_75t_L 1 oai22 OAI22x1_ASAP7_75t_L 1
  ao22 AO22x1_ASAP7_75t_L 1   flop SDFHx1_ASAP7_75t_L 2
  icg ICGx1_ASAP7_75t_L 1
}

# SCAN
set scan_chains 16
set scan_exclude {*u_core_reset.* *u_adc_reset.* *u_bb_reset.*}
set lockup_cell DLLx1_ASAP7_75t_L
set scan_port_buffer BUFx4_ASAP7_75t_L

# POWER GRID
# M5 straps: offset from the core edge, width, spacing between the two nets and pitch
set m5_straps {0.3 0.12 0.072 5.4}
# The mesh straps alternate between the nets at half the pitch.
set mesh_pitch 10.8
set mesh_width 1.6
set via_strap_width 0.544
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set sync_first_stage {*sync.stage1*}
set domain_order {clk_adc clk_core clk_bb}
set scan_band 5.4

# CLOCK TREE
set trunk_buffer BUFx24_ASAP7_75t_L
set tap_buffer BUFx16f_ASAP7_75t_L
set trunk_layers M6-M7
# The wire from the root buffer to the centre buffer is the trunk's longest (65 um in rxfe, 120 um in
# rxfe_tall). It takes 0.16 um on M6 and M7, the next width of their width tables, against twice the
# minimum elsewhere on the trunk.
set trunk_root_widths {M1:M5 *2 M6:M7 0.16}
set tree_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set delay_buffers {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R}
# Their delay at SS on a scan branch, for balancing the scan clock's branches
set delay_buffer_ps {20 28}
# Memory clock gates each drive one macro clock pin of 25 fF
set memory_gate_cell ICGx4_ASAP7_75t_L
set tree_max_skew 25
set clock_limits {
  gate_clk_spread_slow_ps 20 gate_clk_spread_fast_ps 20
  clk_core_insertion_slow_ps 350 clk_core_spread_slow_ps 80 clk_core_spread_fast_ps 80
}
set tree_estimate_margin 10
set shift_limits {
  shift_spread_slow_ps 80 shift_spread_fast_ps 80 shift_insertion_slow_ps 350 shift_insertion_fast_ps 350
}
set scan_branch_buffer BUFx12f_ASAP7_75t_L
set scan_fanout_buffer BUFx4_ASAP7_75t_L
set hold_margin 10
set repair_setup_margin 5

# SCAN ORDER
set scan_spare_pattern spare_*
# Improvement passes over each path at most
set scan_order_passes 20

# DECAP
# Decap goes into the empty sites before detailed routing: every gap near the clock trunk and the
# regional gates, every gap in the densest bins, and elsewhere only gaps of 3.24 um or more, which
# leaves about half of the free sites there to the repair cells of the ECO rounds. The kit's Liberty has
# no decap cells, so the power figures do not see them, and RVT is taken as the flavour of least leakage.
set decap_cells {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx1_ASAP7_75t_R}
set decap_clock_cells {clk_trunk_root clk_trunk_centre clk_free_tap}
set decap_clock_gates {hb1 hb2 primary chsel energy record}
set decap_clock_radius 10.0
set decap_bin_size 10.0
set decap_density_min 0.68
set decap_elsewhere_gap 3.24
# A routed round that repairs hold frees the decap this far from each failing endpoint, in x and y.
set decap_release_radius 4.0

# CONFIGURATION
# Outline, macro plan, pins, trunk entry, grid offsets and spare grid of the configuration being built
set outline_name [expr {[info exists ::env(FLOW_OUTLINE)] ? $::env(FLOW_OUTLINE) : "wide"}]
source [file join [file dirname [info script]] outline_$outline_name.tcl]
