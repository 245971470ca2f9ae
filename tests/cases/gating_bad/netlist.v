// Half the clk_core flops sit behind a regional gate, one more behind a gate of no region.
module rxfe (clk_core,
    clk_adc,
    clk_scan,
    scan_mode,
    scan_en,
    adc_data);
 input clk_core;
 input clk_adc;
 input clk_scan;
 input scan_mode;
 input scan_en;
 input [3:0] adc_data;

 wire select_functional;
 wire core_root;
 wire core_trunk;
 wire hb1_clock;
 wire other_clock;
 wire adc_root;
 wire enable;

 INVx2_ASAP7_75t_L \u_core_mux.u_select_inv  (.A(scan_mode),
    .Y(select_functional));
 AO22x2_ASAP7_75t_L \u_core_mux.u_cell  (.A1(clk_core),
    .A2(select_functional),
    .B1(clk_scan),
    .B2(scan_mode),
    .Y(core_root));
 AO22x2_ASAP7_75t_L \u_adc_mux.u_cell  (.A1(clk_adc),
    .A2(select_functional),
    .B1(clk_scan),
    .B2(scan_mode),
    .Y(adc_root));
 BUFx4_ASAP7_75t_L clkbuf_0_core (.A(core_root),
    .Y(core_trunk));
 ICGx2_ASAP7_75t_L \u_hb_cascade.g_hb1.u_cell  (.CLK(core_trunk),
    .ENA(enable),
    .SE(scan_en),
    .GCLK(hb1_clock));
 ICGx2_ASAP7_75t_L \u_spare.u_gate  (.CLK(core_trunk),
    .ENA(enable),
    .SE(scan_en),
    .GCLK(other_clock));
 SDFHx1_ASAP7_75t_L \u_hb_cascade.u_hb1.tap[0]$_DFF_P_  (.CLK(hb1_clock),
    .D(adc_data[0]),
    .SE(scan_en),
    .SI(adc_data[1]),
    .QN(enable));
 SDFHx1_ASAP7_75t_L \u_hb_cascade.u_hb1.tap[1]$_DFF_P_  (.CLK(hb1_clock),
    .D(adc_data[1]),
    .SE(scan_en),
    .SI(adc_data[2]));
 SDFHx1_ASAP7_75t_L \u_cfg_regs.bw[0]$_DFF_P_  (.CLK(core_trunk),
    .D(adc_data[2]),
    .SE(scan_en),
    .SI(adc_data[3]));
 SDFHx1_ASAP7_75t_L \u_spare.held$_DFF_P_  (.CLK(other_clock),
    .D(adc_data[3]),
    .SE(scan_en),
    .SI(adc_data[0]));
 SDFHx1_ASAP7_75t_L \u_adc_capture.capture_data[0]$_DFF_P_  (.CLK(adc_root),
    .D(adc_data[0]),
    .SE(scan_en),
    .SI(adc_data[3]));
endmodule
