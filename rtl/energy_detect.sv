// Moving-window energy and clear-channel busy flag of every 20 MHz subchannel.
module energy_detect (
  input  logic        clk_free,
  input  logic        rst_core,
  input  logic        scan_en,

  input  logic [1:0]  bw,
  input  logic        bw_change,

  // Subchannel outputs of chsel, one pair (2p, 2p+1) per strobe, pairs of one output index
  // in consecutive cycles from pair 0, announced one cycle ahead by sub_valid_next.
  input  logic        sub_valid_next,
  input  logic        sub_valid,
  input  logic [1:0]  sub_pair,
  input  logic [11:0] sub_i0,
  input  logic [11:0] sub_q0,
  input  logic [11:0] sub_i1,
  input  logic [11:0] sub_q1,

  input  logic        cfg_strobe_next,
  input  logic        cfg_start,
  input  logic        cfg_we,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  input  logic        cfg_commit,
  input  logic [15:0] rd_addr,
  output logic [31:0] thr_rd_data,

  output logic [7:0]  cca_flags
);

  localparam logic [31:0] THRESHOLD_RESET = 32'h0004_0000;

  logic       restart;
  logic       clk_energy;
  logic       gate_enable;
  logic       work_next;
  logic [7:0] active;

  assign restart = rst_core | bw_change;

  always_comb begin
    case (bw)
      2'd0:    active = 8'h01;
      2'd1:    active = 8'h03;
      2'd2:    active = 8'h0f;
      default: active = 8'hff;
    endcase
  end

  // CLOCK GATE
  always_ff @(posedge clk_free) begin
    gate_enable <= work_next | rst_core | cfg_strobe_next;
  end

  clock_gate g_energy (
    .clk         (clk_free),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_energy)
  );

  // THRESHOLD REGISTERS
  logic [31:0] thr_shadow [8];
  logic [31:0] thr_active [8];
  logic        thr_write;

  assign thr_write = cfg_we && cfg_addr[15:3] == 13'h0002;

  // A write in the cycle of a commit goes straight into the active register as well.
  always_ff @(posedge clk_energy) begin
    for (int j = 0; j < 8; j++) begin
      if (rst_core) begin
        thr_shadow[j] <= THRESHOLD_RESET;
        thr_active[j] <= THRESHOLD_RESET;
      end else begin
        if (thr_write && cfg_addr[2:0] == 3'(j)) begin
          thr_shadow[j] <= cfg_wdata;
        end else if (cfg_start) begin
          thr_shadow[j] <= thr_active[j];
        end
        if (cfg_commit) begin
          thr_active[j] <= (thr_write && cfg_addr[2:0] == 3'(j)) ? cfg_wdata : thr_shadow[j];
        end
      end
    end
  end

  assign thr_rd_data = rd_addr[15:3] == 13'h0002 ? thr_active[rd_addr[2:0]] : 32'd0;

  // FILL COUNTERS
  // Subchannels 0 to 3 use macro 0 and 4 to 7 macro 1. A counter holds the output index
  // modulo 64 and a flag that the window is full, and it advances on the last pair of its
  // macro. The word of pair p at index m is at address {p[0], m mod 64}.
  logic [5:0] fill_slot [2];
  logic [1:0] fill_full;
  logic       hold_busy;                               // flags forced busy after a bandwidth change
  logic       arrive;
  logic       arrive_macro;
  logic       arrive_last;

  assign arrive       = sub_valid & ~restart;
  assign arrive_macro = sub_pair[1];
  assign arrive_last  = arrive_macro ? sub_pair[0] : (sub_pair[0] || bw < 2'd2);

  always_ff @(posedge clk_free) begin
    if (restart) begin
      fill_slot[0] <= 6'd0;
      fill_slot[1] <= 6'd0;
      fill_full    <= 2'b00;
    end else if (arrive && arrive_last) begin
      fill_slot[arrive_macro] <= fill_slot[arrive_macro] + 6'd1;
      if (fill_slot[arrive_macro] == 6'd63) begin
        fill_full[arrive_macro] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_free) begin
    if (rst_core) begin
      hold_busy <= 1'b0;
    end else if (bw_change) begin
      hold_busy <= 1'b1;
    end
  end

  // PIPELINE CONTROL
  logic       s1_valid;
  logic [1:0] s1_pair;
  logic [5:0] s1_slot;
  logic       s1_full;
  logic       s1_compared;                             // output 63 or later
  logic       s2_valid;
  logic [1:0] s2_pair;
  logic [5:0] s2_slot;
  logic       s2_full;
  logic       s2_compared;
  logic       s3_valid;
  logic [1:0] s3_pair;
  logic       s3_full;
  logic       s3_compared;
  logic       s4_valid;
  logic [1:0] s4_pair;
  logic       s4_compared;

  always_ff @(posedge clk_free) begin
    s1_valid    <= arrive;
    s1_pair     <= sub_pair;
    s1_slot     <= fill_slot[arrive_macro];
    s1_full     <= fill_full[arrive_macro];
    s1_compared <= fill_full[arrive_macro] || fill_slot[arrive_macro] == 6'd63;
    s2_valid    <= s1_valid & ~restart;
    s2_pair     <= s1_pair;
    s2_slot     <= s1_slot;
    s2_full     <= s1_full;
    s2_compared <= s1_compared;
    s3_valid    <= s2_valid & ~restart;
    s3_pair     <= s2_pair;
    s3_full     <= s2_full;
    s3_compared <= s2_compared;
    s4_valid    <= s3_valid & ~restart;
    s4_pair     <= s3_pair;
    s4_compared <= s3_compared;
  end

  assign work_next = sub_valid_next | sub_valid | s1_valid | s2_valid;

  // DELAY LINE MACROS
  // The oldest pair of powers is read at s1 and the new pair written at s3, into the same
  // word. Pairs of one macro arrive in consecutive cycles, so a read never meets a write.
  logic [1:0]  ram_read;
  logic [1:0]  ram_write;
  logic [6:0]  ram_read_address;
  logic [6:0]  ram_write_address;
  logic [63:0] ram_write_data;
  logic [63:0] ram_read_data [2];

  always_ff @(posedge clk_free) begin
    ram_read[0]       <= arrive & ~arrive_macro;
    ram_read[1]       <= arrive & arrive_macro;
    ram_read_address  <= {sub_pair[0], fill_slot[arrive_macro]};
    ram_write[0]      <= s2_valid & ~s2_pair[1] & ~restart;
    ram_write[1]      <= s2_valid & s2_pair[1] & ~restart;
    ram_write_address <= {s2_pair[0], s2_slot};
  end

  for (genvar macro = 0; macro < 2; macro++) begin : g_line
    ram_sp_128x64 u_ram (
      .clk         (clk_energy),
      .test_enable (scan_en),
      .enable      (ram_read[macro] | ram_write[macro]),
      .write       (ram_write[macro]),
      .address     (ram_write[macro] ? ram_write_address : ram_read_address),
      .write_data  (ram_write_data),
      .read_data   (ram_read_data[macro])
    );
  end

`ifndef SYNTHESIS
  no_port_conflict: assert property (@(posedge clk_free) disable iff (rst_core)
    !(ram_read[0] && ram_write[0]) && !(ram_read[1] && ram_write[1]))
    else $error("energy_detect: read and write met on one delay-line macro");
`endif

  // STAGES 1 AND 2: POWER
  // Each square is split on the two 6-bit halves of one factor and summed in stage 2.
  logic signed [11:0] s1_value [4];                    // i0, q0, i1, q1
  logic signed [17:0] s2_high  [4];
  logic signed [17:0] s2_low   [4];
  logic [23:0]        s3_power [2];

  always_ff @(posedge clk_energy) begin
    s1_value[0] <= sub_i0;
    s1_value[1] <= sub_q0;
    s1_value[2] <= sub_i1;
    s1_value[3] <= sub_q1;
    for (int k = 0; k < 4; k++) begin
      s2_high[k] <= s1_value[k] * $signed(s1_value[k][11:6]);
      s2_low[k]  <= s1_value[k] * $signed({1'b0, s1_value[k][5:0]});
    end
    for (int lane = 0; lane < 2; lane++) begin
      s3_power[lane] <= 24'((25'(s2_high[2 * lane]) <<< 6) + 25'(s2_low[2 * lane])
                          + (25'(s2_high[2 * lane + 1]) <<< 6) + 25'(s2_low[2 * lane + 1]));
    end
  end

  assign ram_write_data = {8'd0, s3_power[1], 8'd0, s3_power[0]};

  // STAGE 3: WINDOW SUMS
  // A sum marked clear counts as zero, so a restart empties every window at once.
  logic [29:0] window [8];
  logic [7:0]  window_clear;
  logic [63:0] oldest_word;

  assign oldest_word = s3_pair[1] ? ram_read_data[1] : ram_read_data[0];

  always_ff @(posedge clk_energy) begin
    if (s3_valid && !restart) begin
      for (int lane = 0; lane < 2; lane++) begin
        logic [2:0]  j;
        logic [29:0] oldest;
        j      = {s3_pair, 1'(lane)};
        oldest = s3_full ? oldest_word[32 * lane +: 30] : 30'd0;
        window[j] <= (window_clear[j] ? 30'd0 : window[j]) + 30'(s3_power[lane]) - oldest;
      end
    end
  end

  always_ff @(posedge clk_free) begin
    if (restart) begin
      window_clear <= 8'hff;
    end else if (s3_valid) begin
      window_clear[{s3_pair, 1'b0}] <= 1'b0;
      window_clear[{s3_pair, 1'b1}] <= 1'b0;
    end
  end

  // STAGE 4: FLAGS
  always_ff @(posedge clk_free) begin
    if (rst_core) begin
      cca_flags <= 8'h00;
    end else if (bw_change) begin
      cca_flags <= active;
    end else if (s4_valid) begin
      for (int lane = 0; lane < 2; lane++) begin
        logic [2:0] j;
        j = {s4_pair, 1'(lane)};
        if (active[j]) begin
          cca_flags[j] <= (hold_busy && !s4_compared) || {2'b00, window[j]} > thr_active[j];
        end
      end
    end
  end

endmodule
