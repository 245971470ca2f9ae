`timescale 1ns/1ps
module release_compare_tb;

  localparam int PRINT_LIMIT = 20;

  // BENCH AND SHADOW
  // The main testbench drives the current RTL, and the old release's copy (modules prefixed with its
  // name) takes the same inputs from it. The shadow is release 1.2.1 unless a source ahead of this one
  // defines another.
`ifndef RELEASE_SHADOW
  `define RELEASE_SHADOW release121_rxfe
  `define RELEASE_NEW "1.3"
  `define RELEASE_OLD "1.2.1"
`endif

  rxfe_tb bench ();

  wire        old_out_valid;
  wire [63:0] old_out_data;
  wire        old_cfg_ready;
  wire [7:0]  old_cca_busy;
  wire [15:0] old_scan_out;

  `RELEASE_SHADOW shadow (
    .clk_adc    (bench.clk_adc),
    .rst_adc_n  (bench.rst_adc_n),
    .adc_data   (bench.adc_data),
    .clk_bb     (bench.clk_bb),
    .rst_bb_n   (bench.rst_bb_n),
    .out_valid  (old_out_valid),
    .out_data   (old_out_data),
    .out_ready  (bench.out_ready),
    .cfg_valid  (bench.cfg_valid),
    .cfg_data   (bench.cfg_data),
    .cfg_ready  (old_cfg_ready),
    .cca_busy   (old_cca_busy),
    .clk_core   (bench.clk_core),
    .rst_core_n (bench.rst_core_n),
    .clk_scan   (bench.clk_scan),
    .scan_mode  (bench.scan_mode),
    .scan_en    (bench.scan_en),
    .scan_in    (bench.scan_in),
    .scan_out   (old_scan_out)
  );

  // MISS COUNTS
  int unsigned cycle = 0;                  // clk_free edges of the current RTL
  longint unsigned compared = 0;
  int unsigned printed = 0;
  int unsigned misses [string];
  int unsigned first_cycle [string];
  int unsigned differences [string];
  int unsigned first_difference [string];

  always @(posedge bench.dut.u_chsel.clk_free) cycle++;

  task automatic check(input string name, input logic [63:0] now_value, input logic [63:0] old_value);
    compared++;
    if (now_value !== old_value) begin
      if (!misses.exists(name)) begin
        misses[name] = 0;
        first_cycle[name] = cycle;
      end
      misses[name]++;
      if (printed < PRINT_LIMIT) begin
        printed++;
        $display("[%0.3f ns] MISS %s in core cycle %0d: %s %h, %s %h", $realtime, name, cycle, `RELEASE_NEW, now_value,
          `RELEASE_OLD, old_value);
      end
    end
  endtask

  // Data that no valid flag of its own covers is counted apart, and does not fail the run.
  task automatic note(input string name, input logic [63:0] now_value, input logic [63:0] old_value);
    compared++;
    if (now_value !== old_value) begin
      if (!differences.exists(name)) begin
        differences[name] = 0;
        first_difference[name] = cycle;
      end
      differences[name]++;
    end
  endtask

  function automatic logic [3:0] one_hot(input logic [1:0] pair);
    return $isunknown(pair) ? 4'bx : 4'd1 << pair;
  endfunction

  // PORTS
  always @(negedge bench.clk_bb) begin
    check("out_valid", bench.out_valid, old_out_valid);
    check("out_data", bench.out_data, old_out_data);
    check("cfg_ready", bench.cfg_ready, old_cfg_ready);
    check("cca_busy", bench.cca_busy, old_cca_busy);
  end

  always @(negedge bench.clk_core) check("scan_out", bench.scan_out, old_scan_out);

  // RESET EXEMPTION
  // With bank gates, bank contents are compared only in core cycles where rst_core is low. A registered
  // bank enable cannot see the first edge of an asynchronous core reset, so a bank takes its reset one
  // edge later than under its regional gate. The reset synchronizer holds rst_core for at least two
  // edges, so every gated bank with a reset has taken it before rst_core falls. Ports are compared in
  // every cycle.
`ifdef RELEASE_BANKS
  wire banks_compared = bench.dut.rst_core === 1'b0;
  int unsigned reset_cycles = 0;                     // core cycles with the banks left out

  always @(negedge bench.dut.u_chsel.clk_free) if (!banks_compared) reset_cycles++;

  // A core reset seen at one edge only would leave a bank unreset outside the exemption, so it fails the
  // run as a miss of rst_core.edges.
  int unsigned reset_edges = 0;

  always @(posedge bench.dut.u_chsel.clk_free) begin
    if (bench.dut.rst_core === 1'b1) begin
      reset_edges++;
    end else begin
      if (reset_edges == 1) check("rst_core.edges", 1, 2);
      reset_edges = 0;
    end
  end
`else
  wire banks_compared = 1'b1;
`endif

  // PARTIAL SUMS
  always @(negedge bench.dut.u_chsel.clk_free) if (banks_compared) begin
    for (int f = 0; f < 4; f++) begin
      for (int d = 0; d < 4; d++) begin
        check($sformatf("chsel.lane0.acc_i[%0d][%0d]", f, d), bench.dut.u_chsel.g_lane[0].u_filter.acc_i[f][d],
          shadow.u_chsel.g_lane[0].u_filter.acc_i[f][d]);
        check($sformatf("chsel.lane0.acc_q[%0d][%0d]", f, d), bench.dut.u_chsel.g_lane[0].u_filter.acc_q[f][d],
          shadow.u_chsel.g_lane[0].u_filter.acc_q[f][d]);
        check($sformatf("chsel.lane1.acc_i[%0d][%0d]", f, d), bench.dut.u_chsel.g_lane[1].u_filter.acc_i[f][d],
          shadow.u_chsel.g_lane[1].u_filter.acc_i[f][d]);
        check($sformatf("chsel.lane1.acc_q[%0d][%0d]", f, d), bench.dut.u_chsel.g_lane[1].u_filter.acc_q[f][d],
          shadow.u_chsel.g_lane[1].u_filter.acc_q[f][d]);
      end
    end
  end

`ifdef RELEASE_BANKS
  // GATED BANKS
  // With the partial sums above, these are all the banks behind the bank gates.
  always @(negedge bench.dut.u_chsel.clk_free) if (banks_compared) begin
    for (int k = 0; k < chsel_pkg::CHSEL_TAPS; k++) begin
      check($sformatf("chsel.tap_shadow[%0d]", k), bench.dut.u_chsel.tap_shadow[k], shadow.u_chsel.tap_shadow[k]);
      check($sformatf("chsel.tap_active[%0d]", k), bench.dut.u_chsel.tap_active[k], shadow.u_chsel.tap_active[k]);
    end
    for (int k = 0; k < 4; k++) begin
      check($sformatf("chsel.a_prod_i[%0d]", k), bench.dut.u_chsel.a_prod_i[k], shadow.u_chsel.a_prod_i[k]);
      check($sformatf("chsel.a_prod_q[%0d]", k), bench.dut.u_chsel.a_prod_q[k], shadow.u_chsel.a_prod_q[k]);
    end
  end

  // Delay lines of HB2 to HB5
  `define COMPARE_LINES(stage, path) \
    always @(negedge bench.dut.u_chsel.clk_free) if (banks_compared) begin \
      for (int e = 0; e < $size(shadow.u_hb_cascade.path.channel[ch].odd_line); e++) \
        check($sformatf("hb%0d.channel%0d.odd_line[%0d]", stage, ch, e), \
          bench.dut.u_hb_cascade.path.channel[ch].odd_line[e], shadow.u_hb_cascade.path.channel[ch].odd_line[e]); \
      for (int e = 0; e < $size(shadow.u_hb_cascade.path.channel[ch].even_line); e++) \
        check($sformatf("hb%0d.channel%0d.even_line[%0d]", stage, ch, e), \
          bench.dut.u_hb_cascade.path.channel[ch].even_line[e], shadow.u_hb_cascade.path.channel[ch].even_line[e]); \
    end

  for (genvar ch = 0; ch < 2; ch++) begin : lines
    `COMPARE_LINES(2, u_hb2)
    `COMPARE_LINES(3, primary_stage[3].u_hb)
    `COMPARE_LINES(4, primary_stage[4].u_hb)
    `COMPARE_LINES(5, primary_stage[5].u_hb)
  end

  `undef COMPARE_LINES
`else
  // CHANGED UNITS
  // Every output of chsel and the mixer is compared mid-cycle, valid or not, and so are the registers
  // that the change moved: the rotation sums, the partial-sum selects and the mixer tree.
  always @(negedge bench.dut.u_chsel.clk_free) begin
    check("chsel.sub_valid_next", bench.dut.u_chsel.sub_valid_next, shadow.u_chsel.sub_valid_next);
    check("chsel.sub_valid", bench.dut.u_chsel.sub_valid, shadow.u_chsel.sub_valid);
    check("chsel.sub_pair", bench.dut.u_chsel.sub_pair, shadow.u_chsel.sub_pair);
    if (shadow.u_chsel.sub_valid) begin
      check("chsel.sub_i0", bench.dut.u_chsel.sub_i0, shadow.u_chsel.sub_i0);
      check("chsel.sub_q0", bench.dut.u_chsel.sub_q0, shadow.u_chsel.sub_q0);
      check("chsel.sub_i1", bench.dut.u_chsel.sub_i1, shadow.u_chsel.sub_i1);
      check("chsel.sub_q1", bench.dut.u_chsel.sub_q1, shadow.u_chsel.sub_q1);
    end else begin
      note("chsel.sub_i0 without sub_valid", bench.dut.u_chsel.sub_i0, shadow.u_chsel.sub_i0);
      note("chsel.sub_q0 without sub_valid", bench.dut.u_chsel.sub_q0, shadow.u_chsel.sub_q0);
      note("chsel.sub_i1 without sub_valid", bench.dut.u_chsel.sub_i1, shadow.u_chsel.sub_i1);
      note("chsel.sub_q1 without sub_valid", bench.dut.u_chsel.sub_q1, shadow.u_chsel.sub_q1);
    end
    check("chsel.tap_rd_data", bench.dut.u_chsel.tap_rd_data, shadow.u_chsel.tap_rd_data);
    check("chsel.gate_enable", bench.dut.u_chsel.gate_enable, shadow.u_chsel.gate_enable);
    for (int lane = 0; lane < 2; lane++) begin
      if (shadow.u_chsel.b_valid) begin
        check($sformatf("chsel.b_sum_i[%0d]", lane), bench.dut.u_chsel.b_sum_i[lane], shadow.u_chsel.b_sum_i[lane]);
        check($sformatf("chsel.b_sum_q[%0d]", lane), bench.dut.u_chsel.b_sum_q[lane], shadow.u_chsel.b_sum_q[lane]);
      end else begin
        note($sformatf("chsel.b_sum_i[%0d] without b_valid", lane), bench.dut.u_chsel.b_sum_i[lane],
          shadow.u_chsel.b_sum_i[lane]);
        note($sformatf("chsel.b_sum_q[%0d] without b_valid", lane), bench.dut.u_chsel.b_sum_q[lane],
          shadow.u_chsel.b_sum_q[lane]);
      end
    end
    check("chsel.lane0.d_select", bench.dut.u_chsel.g_lane[0].d_select, one_hot(shadow.u_chsel.d_pair));
    check("chsel.lane1.d_select", bench.dut.u_chsel.g_lane[1].d_select, one_hot(shadow.u_chsel.d_pair));
    check("chsel.lane0.acc_zero", bench.dut.u_chsel.g_lane[0].d_zero_lane, shadow.u_chsel.d_zero);
    check("chsel.lane1.acc_zero", bench.dut.u_chsel.g_lane[1].d_zero_lane, shadow.u_chsel.d_zero);
    check("mixer.active_next", bench.dut.u_hb_cascade.u_mixer.active_next, shadow.u_hb_cascade.u_mixer.active_next);
    check("mixer.out_valid_next", bench.dut.u_hb_cascade.u_mixer.out_valid_next,
      shadow.u_hb_cascade.u_mixer.out_valid_next);
    check("mixer.out_valid", bench.dut.u_hb_cascade.u_mixer.out_valid, shadow.u_hb_cascade.u_mixer.out_valid);
    check("mixer.out_first", bench.dut.u_hb_cascade.u_mixer.out_first, shadow.u_hb_cascade.u_mixer.out_first);
    check("mixer.out_i", bench.dut.u_hb_cascade.u_mixer.out_i, shadow.u_hb_cascade.u_mixer.out_i);
    check("mixer.out_q", bench.dut.u_hb_cascade.u_mixer.out_q, shadow.u_hb_cascade.u_mixer.out_q);
    check("primary_enable", bench.dut.u_hb_cascade.primary_enable, shadow.u_hb_cascade.primary_enable);
  end

  // The new tree register sits one level before the old one, so the level after it must give the
  // old register's rows in every cycle.
  for (genvar ch = 0; ch < 2; ch++) begin : tree_rows
    for (genvar s = 0; s < 4; s++) begin : row
      always @(negedge bench.dut.u_chsel.clk_free)
        check($sformatf("mixer.channel%0d.tree[%0d]", ch, s), bench.dut.u_hb_cascade.u_mixer.channel[ch].level[4].reduced[s],
          shadow.u_hb_cascade.u_mixer.channel[ch].tree[s]);
    end
  end

  // The copy must hold release 1.2.1's own chsel and mixer, or the comparison proves nothing.
  initial begin
    if (shadow.u_hb_cascade.u_mixer.SPLIT_ROWS != 4 || bench.dut.u_hb_cascade.u_mixer.SPLIT_ROWS != 6
        || $bits(shadow.u_chsel.g_lane[0].u_filter.acc_filter) != 2)
      $fatal(1, "MISS cannot read: the release 1.2.1 copy is not the one compared");
  end
`endif

  // GATE COVER
  // A register of the current RTL whose load is due at the next clk_free edge must see an edge of its
  // gated clock there: the mixer's tree and result behind g_primary, chsel's stages behind g_chsel.
  int unsigned primary_edges = 0;
  int unsigned chsel_edges = 0;
  int unsigned primary_seen = 0;
  int unsigned chsel_seen = 0;
  bit primary_due = 1'b0;
  bit chsel_due = 1'b0;

  always @(posedge bench.dut.u_hb_cascade.primary_clk) primary_edges++;
  always @(posedge bench.dut.u_chsel.clk_chsel) chsel_edges++;

  always @(negedge bench.dut.u_chsel.clk_free) begin
    check("g_primary.mixer_load", !(primary_due && primary_edges == primary_seen), 1'b1);
    check("g_chsel.stage_load", !(chsel_due && chsel_edges == chsel_seen), 1'b1);
    primary_seen = primary_edges;
    chsel_seen = chsel_edges;
    primary_due = bench.dut.u_hb_cascade.u_mixer.take | bench.dut.u_hb_cascade.u_mixer.wait_valid
                | bench.dut.u_hb_cascade.u_mixer.input_valid | bench.dut.u_hb_cascade.u_mixer.tree_valid;
    chsel_due = bench.dut.u_chsel.a_load | bench.dut.u_chsel.a_valid | bench.dut.u_chsel.b_valid
              | bench.dut.u_chsel.c_valid | bench.dut.u_chsel.d_valid | bench.dut.u_chsel.e_valid;
  end

  // INPUT FIFO FILL
  // Words in the input FIFO as seen at each clk_adc edge while its write side runs, and edges where a
  // word met a full FIFO there. A converter reset clears the pointers of one side ahead of the other.
  int unsigned fifo_peak = 0;
  int unsigned fifo_full_edges = 0;

  always @(negedge bench.clk_adc) begin
    logic [6:0] fill;
    fill = bench.dut.u_input_fifo.write_binary - bench.dut.u_input_fifo.read_binary;
    if (bench.dut.u_input_fifo.write_running === 1'b1 && bench.dut.u_input_fifo.write_clear === 1'b0
        && bench.dut.u_input_fifo.rst_adc === 1'b0) begin
      if (!$isunknown(fill) && 32'(fill) > fifo_peak) fifo_peak = 32'(fill);
      if (bench.dut.u_input_fifo.write_full === 1'b1 && bench.dut.u_input_fifo.wr_valid === 1'b1) fifo_full_edges++;
    end
  end

  // VERDICT
  final begin
    $display("FIGURE input_fifo_peak_words %0d", fifo_peak);
    $display("FIGURE input_fifo_full_edges %0d", fifo_full_edges);
`ifdef RELEASE_BANKS
    $display("FIGURE bank_reset_cycles %0d", reset_cycles);
`endif
    foreach (differences[name])
      $display("DIFF %s: %0d cycles, first in core cycle %0d", name, differences[name], first_difference[name]);
    foreach (misses[name])
      $display("MISS %s: %0d cycles, first in core cycle %0d", name, misses[name], first_cycle[name]);
    if (cycle == 0 || compared == 0)
      $display("COMPARE FAIL: nothing compared");
    else if (misses.num() > 0)
      $display("COMPARE FAIL: %0d signals differ, %0d core cycles, %0d values compared", misses.num(), cycle, compared);
    else
      $display("COMPARE PASS: %0d core cycles, %0d values compared", cycle, compared);
  end

endmodule
