`timescale 1ns/1ps
// Shift of a known pattern through every scan chain of the stitched netlist.
module scan_tb;

  localparam int CHAINS = 16;
  localparam int WINDOW = 64;             // shifts compared at each scan_out
  localparam int MAX_LENGTH = 4096;
  localparam real SCAN_PERIOD = 10.0;

  // DUT PORTS
  logic        clk_scan = 1'b0;
  logic        scan_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;
  wire         out_valid;
  wire  [63:0] out_data;
  wire         cfg_ready;
  wire  [7:0]  cca_busy;

  rxfe dut (
    .clk_adc    (1'b0),
    .rst_adc_n  (1'b1),
    .adc_data   (96'd0),
    .clk_bb     (1'b0),
    .rst_bb_n   (1'b1),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .out_ready  (1'b1),
    .cfg_valid  (1'b0),
    .cfg_data   (32'd0),
    .cfg_ready  (cfg_ready),
    .cca_busy   (cca_busy),
    .clk_core   (1'b0),
    .rst_core_n (1'b1),
    .clk_scan   (clk_scan),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #(SCAN_PERIOD / 2) clk_scan = ~clk_scan;

  // CHAIN LENGTHS
  int length [CHAINS];
  int longest;

  task automatic read_lengths();
    string path;
    int    file;
    int    chain;
    int    flops;
    if (!$value$plusargs("lengths=%s", path)) begin
      $fatal(1, "no +lengths=FILE given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    foreach (length[index]) length[index] = 0;
    while ($fscanf(file, "%d %d", chain, flops) == 2) begin
      if (chain < 0 || chain >= CHAINS || flops < 1 || flops > MAX_LENGTH) begin
        $fatal(1, "%s: chain %0d of %0d flops is out of range", path, chain, flops);
      end
      length[chain] = flops;
    end
    $fclose(file);
    longest = 0;
    foreach (length[index]) begin
      if (length[index] == 0) begin
        $fatal(1, "%s gives no length for chain %0d", path, index);
      end
      if (length[index] > longest) longest = length[index];
    end
  endtask

  // PATTERN
  // Each chain gets its own maximal-length sequence, so no shift but the right one lines it up.
  logic [CHAINS-1:0] pattern [MAX_LENGTH + WINDOW];

  task automatic make_pattern();
    logic [15:0] state [CHAINS];
    foreach (state[chain]) state[chain] = 16'hACE1 ^ (16'h1111 * chain[15:0]);
    for (int shift = 0; shift < longest + WINDOW; shift++) begin
      foreach (state[chain]) begin
        pattern[shift][chain] = state[chain][0];
        state[chain] = {state[chain][0] ^ state[chain][2] ^ state[chain][3] ^ state[chain][5],
                        state[chain][15:1]};
      end
    end
  endtask

  // SHIFT AND COMPARE
  int   matched [CHAINS];
  int   mismatched [CHAINS];
  logic polarity [CHAINS];

  initial begin
    int shifts;
    int passed;
    read_lengths();
    make_pattern();
    foreach (matched[chain]) begin
      matched[chain] = 0;
      mismatched[chain] = 0;
      polarity[chain] = 1'bx;
    end

    scan_in = pattern[0];
    for (shifts = 1; shifts < longest + WINDOW; shifts++) begin
      @(negedge clk_scan);
      foreach (length[chain]) begin
        int sent;
        sent = shifts - length[chain];
        if (sent < 0 || sent >= WINDOW) continue;
        // Flops pass the inverted output on, so a chain may give the pattern or its complement.
        if (sent == 0) polarity[chain] = scan_out[chain] ^ pattern[0][chain];
        if (scan_out[chain] === (pattern[sent][chain] ^ polarity[chain]) && !$isunknown(polarity[chain])) begin
          matched[chain]++;
        end else begin
          if (mismatched[chain] == 0) begin
            $display("chain %0d: scan_out is %b after %0d shifts, expected %b", chain, scan_out[chain],
                     shifts, pattern[sent][chain] ^ polarity[chain]);
          end
          mismatched[chain]++;
        end
      end
      scan_in = pattern[shifts];
    end

    passed = 0;
    foreach (length[chain]) begin
      if (matched[chain] == WINDOW) begin
        passed++;
        $display("ok   chain %0d: %0d flops, pattern at scan_out after %0d shifts (%s)", chain, length[chain],
                 length[chain], polarity[chain] ? "inverted" : "true");
      end else begin
        $error("MISS chain %0d: %0d flops, %0d of %0d shifts wrong", chain, length[chain], mismatched[chain],
               WINDOW);
      end
    end
    $display("%0d of %0d chains shift their length", passed, CHAINS);
    if (passed == CHAINS) $display("SCAN PASS");
    $finish;
  end

endmodule
