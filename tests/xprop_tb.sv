`timescale 1ns/1ps
// Power-up and reset of the RTL top in four states, watching the control outputs for unknowns.
module xprop_tb;

  localparam real CORE_PERIOD = 0.941;
  localparam real ADC_PERIOD = 6.25;
  localparam real BB_PERIOD = 2.5;
  localparam real SCAN_PERIOD = 10.0;
  localparam real PHASE_TIME = 4000.0;

  // DUT PORTS
  logic        clk_adc = 1'b0;
  logic        rst_adc_n = 1'b0;
  logic [95:0] adc_data = '0;
  logic        clk_bb = 1'b0;
  logic        rst_bb_n = 1'b0;
  wire         out_valid;
  wire  [63:0] out_data;
  logic        out_ready = 1'b1;
  logic        cfg_valid = 1'b0;
  logic [31:0] cfg_data = '0;
  wire         cfg_ready;
  wire  [7:0]  cca_busy;
  logic        clk_core = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        clk_scan = 1'b0;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  rxfe dut (
    .clk_adc    (clk_adc),
    .rst_adc_n  (rst_adc_n),
    .adc_data   (adc_data),
    .clk_bb     (clk_bb),
    .rst_bb_n   (rst_bb_n),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .out_ready  (out_ready),
    .cfg_valid  (cfg_valid),
    .cfg_data   (cfg_data),
    .cfg_ready  (cfg_ready),
    .cca_busy   (cca_busy),
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .clk_scan   (clk_scan),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // CLOCKS
  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #(ADC_PERIOD / 2) clk_adc = ~clk_adc;
  always #(BB_PERIOD / 2) clk_bb = ~clk_bb;
  always #(SCAN_PERIOD / 2) clk_scan = ~clk_scan;

  // CONVERTER SAMPLES
  // A square tone of about 27 MHz, strong enough to set busy flags, so that every live stream carries data.
  logic [15:0] phase = '0;

  always @(negedge clk_adc) begin
    for (int sample = 0; sample < 4; sample++) begin
      logic [11:0] level;
      level = phase[15] ? 12'h600 : 12'hA00;
      adc_data[24*sample +: 24] <= {level ^ 12'h0F0, level};
      phase = phase + 16'd2731;
    end
  end

  // RESETS
  // Every domain starts in reset, and the releases are spread so that each FIFO sees its peer leave reset.
  // The second part of the run begins with a short core reset in mid-traffic, which cuts counters mid-count.
  int part = 0;

  initial begin
    #40 rst_adc_n = 1'b1;
    #13.3 rst_core_n = 1'b1;
    #21.7 rst_bb_n = 1'b1;
    #(PHASE_TIME - 75.0);
    part = 1;
    #0.37 rst_core_n = 1'b0;
    #3.0 rst_core_n = 1'b1;
  end

  // CONFIGURATION
  task automatic send_word(input logic [31:0] word);
    logic taken;
    @(negedge clk_bb);
    cfg_valid = 1'b1;
    cfg_data = word;
    do begin
      taken = cfg_ready === 1'b1;
      @(negedge clk_bb);
    end while (!taken);
    cfg_valid = 1'b0;
  endtask

  initial begin
    wait (rst_bb_n === 1'b1);
    #200;
    send_word({4'd3, 12'd3, 16'h0000});   // read BANDWIDTH to DROPPED
    send_word({4'd1, 12'd1, 16'h0001});   // write PRIMARY_FREQ
    send_word(32'h0000_1000);
    #1500;
    send_word({4'd2, 12'd0, 16'h0000});   // replay

    // after the core reset, a read in the first cycle that cfg_ready is high, then a replay and a
    // converter reset
    wait (part == 1 && rst_core_n === 1'b0);
    @(negedge clk_bb);
    while (cfg_ready !== 1'b0) @(negedge clk_bb);
    while (cfg_ready !== 1'b1) @(negedge clk_bb);
    send_word({4'd3, 12'd1, 16'h0000});
    #1000;
    send_word({4'd2, 12'd0, 16'h0000});
    #1200;
    rst_adc_n = 1'b0;
    #3.0 rst_adc_n = 1'b1;
  end

  // CHECKS
  localparam string PART_NAMES [2] = '{"power-up", "core reset"};

  int unknowns = 0;
  int beats [2][4] = '{default: 0};
  logic checking = 1'b0;

  initial begin
    wait (rst_adc_n === 1'b1 && rst_core_n === 1'b1 && rst_bb_n === 1'b1);
    @(negedge clk_bb);
    checking = 1'b1;
  end

  always @(negedge clk_bb) begin
    if (checking) begin
      if ($isunknown({out_valid, cfg_ready, cca_busy}) || (out_valid === 1'b1 && $isunknown(out_data))) begin
        if (unknowns < 10) begin
          $display("%0.1f ns: out_valid %b cfg_ready %b cca_busy %b out_data %h", $realtime, out_valid, cfg_ready,
                   cca_busy, out_data);
        end
        unknowns++;
      end
      if (out_valid === 1'b1 && out_ready && !$isunknown(out_data[63:62])) begin
        beats[part][out_data[63:62]]++;
      end
    end
  end

  initial begin
    logic silent;
    #(2.0 * PHASE_TIME);
    silent = 1'b0;
    foreach (PART_NAMES[p]) begin
      $display("beats after %s: full band %0d, primary %0d, replay %0d, register read %0d", PART_NAMES[p], beats[p][0],
               beats[p][1], beats[p][2], beats[p][3]);
      for (int s = 0; s < 4; s++) if (beats[p][s] == 0) silent = 1'b1;
    end
    $display("clk_bb cycles with an unknown control output: %0d, limit 0", unknowns);
    if (unknowns != 0) begin
      $error("MISS control outputs unknown after reset");
    end else if (silent) begin
      // A stream that never ran left its out_data unchecked.
      $error("MISS a stream gave no beat after a reset, so its data went unchecked");
    end else begin
      $display("XPROP PASS");
    end
    $finish;
  end

endmodule
