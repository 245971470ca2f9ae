# OUTLINE
set core_width 200.448
set core_height 125.280
set die_size {204.768 129.600}
set core_size {200.448 125.280}

# MACROS
# Pattern, master, index among the matches sorted by name, x and y from the core's corner, orientation.
# Input FIFO on the west edge either side of the converter pins, history along the north edge with
# 12 um channels, energy lines back to back on the south edge, output FIFO at mid height on the east edge.
set macro_plan {
  *u_input_fifo* fakeregfile_64x64 0 0 74.640 MY
  *u_input_fifo* fakeregfile_64x64 1 0 22.608 MY
  *history* fakeram_256x64 0 20.412 83.280 MY
  *history* fakeram_256x64 1 49.140 83.280 MY
  *history* fakeram_256x64 2 77.868 83.280 MY
  *energy* fakeram7_128x64 0 112.266 0 R0
  *energy* fakeram7_128x64 1 128.986 0 MY
  *output_fifo* fakeregfile_64x64 0 192.088 48.672 R0
}
set macro_sides {
  fakeregfile_64x64 *u_input_fifo* west
  fakeregfile_64x64 *output_fifo* east
  fakeram_256x64 *history* north
  fakeram7_128x64 *energy* south
}

# PINS
# Release 1.1's pin shapes, kept by the chip floorplan
set pin_view [file join [file dirname [info script]] pins.def]
set pin_sides {
  west {adc_data* clk_adc rst_adc_n}
  east {out_* cfg_* cca_busy* clk_bb rst_bb_n}
  south {clk_core rst_core_n clk_scan scan_mode scan_en scan_in* scan_out*}
}
set centre_pins {clk_core rst_core_n clk_scan scan_mode scan_en scan_in* scan_out*}
set centre_pin_span 30.0
set utilization_halves x

# CLOCK TRUNK
# Root buffer beside the clk_core mux, along the edge and into the core, in um
set trunk_entry clk_core
set trunk_root_step {1.5 1.0}

# POWER GRID
# Upright straps spread over the core width; offsets from the core's edge
set mesh_origin core
set mesh_offset 1.4

# SPARE CELLS
# A 25 um grid of clusters leaves no point of the rows more than 18 um from one; 20 um is the limit.
set spare_columns 8
set spare_rows 5
