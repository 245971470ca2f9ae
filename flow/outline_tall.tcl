# OUTLINE
# Release 1.3's core turned on its side, for an instance that abuts its neighbours on the west and east
# The die width is 15 times 8.64 um, a whole number of sites and of the M1, M3, M5, M7 and M9 track
# pitches, so that rows and tracks run on across abutted edges.
set core_width 125.280
set core_height 198.720
set die_size {129.600 203.040}
set core_size {125.280 198.720}

# MACROS
# Input FIFO on the south edge, its two register files facing each other across a 36 um gap that takes
# the converter pins, the capture registers and the write side. History stacked down the west edge from
# the north, energy lines stacked on the east edge, output FIFO at the north-east corner, on the pin
# grid 32 nm below the north edge. Stacked macros stand 0.96 um apart, because pins at the facing ends
# of abutted macros break the M4 spacing rule.
set macro_plan {
  *u_input_fifo* fakeregfile_64x64 0 80.676 0 R0
  *u_input_fifo* fakeregfile_64x64 1 36.234 0 MY
  *history* fakeram_256x64 0 0 156.720 MY
  *history* fakeram_256x64 1 0 113.760 MY
  *history* fakeram_256x64 2 0 70.800 MY
  *energy* fakeram7_128x64 0 108.560 108.000 R0
  *energy* fakeram7_128x64 1 108.560 130.560 R0
  *output_fifo* fakeregfile_64x64 0 116.920 170.688 R0
}
set macro_sides {
  fakeregfile_64x64 *u_input_fifo* south
  fakeregfile_64x64 *output_fifo* east
  fakeram_256x64 *history* west
  fakeram7_128x64 *energy* east
}

# PINS
# Edge, layer, anchor pin and its distance from the die's west edge, then the pins in order. Slots on
# the tracks of the M5 straps are skipped.
set pin_plan {
  south M5 clk_adc 64.800 {adc_data[0:47] clk_adc adc_data[48:95] rst_adc_n}
  north M5 clk_core 64.800 {scan_in[0:15] scan_mode clk_scan clk_core scan_en rst_core_n scan_out[0:15]}
  north M5 clk_bb 105.300 {cca_busy[0:7] cfg_valid cfg_ready cfg_data[0:31] clk_bb rst_bb_n out_valid out_ready out_data[0:63]}
}
set pin_sides {
  south {adc_data* clk_adc rst_adc_n}
  north {out_* cfg_* cca_busy* clk_bb rst_bb_n clk_core rst_core_n clk_scan scan_mode scan_en scan_in* scan_out*}
  west {}
  east {}
}
set centre_pins {clk_core}
set centre_pin_span 4.0
set utilization_halves y

# CLOCK TRUNK
set trunk_entry clk_core
set trunk_root_step {1.5 1.0}

# POWER GRID
# Offsets from the die's corner, so that the M8 straps of abutting instances meet and the M9 straps
# alternate every 5.4 um across an abutted edge
set mesh_origin die
set mesh_offset_x 2.70
set mesh_offset_y 3.56
# M8 straps run to the west and east die edges and join those of the neighbours.
set mesh_level_ends die

# SPARE CELLS
set spare_columns 5
set spare_rows 8
