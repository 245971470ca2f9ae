// Channel-select filter bank that splits the HB2 stream into eight 20 MHz subchannels.
module chsel
  import chsel_pkg::*;
(
  input  logic        clk_free,
  input  logic        rst_core,
  input  logic        scan_en,

  input  logic        h2_valid,
  input  logic [11:0] h2_i,
  input  logic [11:0] h2_q,
  input  logic        h2_first,
  input  logic [1:0]  bw,
  input  logic        bw_change,

  input  logic        cfg_strobe_next,
  input  logic        cfg_start,
  input  logic        cfg_we,
  input  logic [15:0] cfg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] cfg_wdata,                        // taps take bits 15:0
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        cfg_commit,
  input  logic [15:0] rd_addr,
  output logic [31:0] tap_rd_data,

  // Subchannel outputs, one pair of subchannels (2p and 2p+1 for sub_pair p) per strobe.
  // The pairs of one output index arrive in consecutive cycles, pair 0 first, and
  // sub_valid_next is asserted in the cycle before each strobe. With one active
  // subchannel the odd half of pair 0 carries no output.
  output logic        sub_valid_next,
  output logic        sub_valid,
  output logic [1:0]  sub_pair,
  output logic [11:0] sub_i0,
  output logic [11:0] sub_q0,
  output logic [11:0] sub_i1,
  output logic [11:0] sub_q1
);

  localparam int SLOTS    = CHSEL_TAPS / 8;           // partial sums per filter
  localparam int ACC_BITS = 28 + $clog2(CHSEL_TAPS);

  // Rotation constants COS[16a] for a = 0 to 3
  localparam logic signed [11:0] ROT_0 = 12'sd2047;
  localparam logic signed [11:0] ROT_1 = 12'sd1891;
  localparam logic signed [11:0] ROT_2 = 12'sd1447;
  localparam logic signed [11:0] ROT_3 = 12'sd783;

  logic restart;
  logic clk_chsel;
  logic gate_enable;
  logic work_next;

  assign restart = rst_core | bw_change;

  // CLOCK GATE
  always_ff @(posedge clk_free) begin
    gate_enable <= work_next | rst_core | cfg_strobe_next;
  end

  clock_gate g_chsel (
    .clk         (clk_free),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_chsel)
  );

  // BANK GATES
  // Each bank below g_chsel has a gate of its own, whose enable register takes the bank's load condition
  // of the next edge. The taps load on configuration strobes and on the core reset alone.
  logic       clk_taps;
  logic       clk_rotation;
  logic [3:0] clk_acc;
  logic       taps_gate_enable;
  logic       rotation_gate_enable;
  logic [3:0] acc_gate_enable;
  logic       in_valid_next;
  logic       c_valid;
  logic [1:0] c_pair;

  always_ff @(posedge clk_free) begin
    taps_gate_enable     <= rst_core | cfg_strobe_next;
    rotation_gate_enable <= in_valid_next;
    for (int f = 0; f < 4; f++) begin
      acc_gate_enable[f] <= c_valid & ~restart & (c_pair == 2'(f));
    end
  end

  clock_gate gb_taps (
    .clk         (clk_chsel),
    .enable      (taps_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_taps)
  );

  clock_gate gb_rotation (
    .clk         (clk_chsel),
    .enable      (rotation_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_rotation)
  );

  clock_gate gb_acc0 (
    .clk         (clk_chsel),
    .enable      (acc_gate_enable[0]),
    .test_enable (scan_en),
    .gated_clk   (clk_acc[0])
  );

  clock_gate gb_acc1 (
    .clk         (clk_chsel),
    .enable      (acc_gate_enable[1]),
    .test_enable (scan_en),
    .gated_clk   (clk_acc[1])
  );

  clock_gate gb_acc2 (
    .clk         (clk_chsel),
    .enable      (acc_gate_enable[2]),
    .test_enable (scan_en),
    .gated_clk   (clk_acc[2])
  );

  clock_gate gb_acc3 (
    .clk         (clk_chsel),
    .enable      (acc_gate_enable[3]),
    .test_enable (scan_en),
    .gated_clk   (clk_acc[3])
  );

  // TAP REGISTERS
  logic signed [15:0] tap_shadow [CHSEL_TAPS];
  logic signed [15:0] tap_active [CHSEL_TAPS];
  logic               tap_write;
  logic [5:0]         tap_write_index;
  logic               tap_read;
  logic [5:0]         tap_read_index;

  assign tap_write_index = cfg_addr[5:0];
  assign tap_write       = cfg_we && cfg_addr[15:6] == 10'h004 && 32'(tap_write_index) < CHSEL_TAPS;

  // A write in the cycle of a commit goes straight into the active register as well.
  always_ff @(posedge clk_taps) begin
    for (int k = 0; k < CHSEL_TAPS; k++) begin
      if (rst_core) begin
        tap_shadow[k] <= chsel_default_tap(CHSEL_TAPS, 6'(k));
        tap_active[k] <= chsel_default_tap(CHSEL_TAPS, 6'(k));
      end else begin
        if (tap_write && 32'(tap_write_index) == k) begin
          tap_shadow[k] <= cfg_wdata[15:0];
        end else if (cfg_start) begin
          tap_shadow[k] <= tap_active[k];
        end
        if (cfg_commit) begin
          tap_active[k] <= (tap_write && 32'(tap_write_index) == k) ? cfg_wdata[15:0] : tap_shadow[k];
        end
      end
    end
  end

  assign tap_read_index = rd_addr[5:0];
  assign tap_read       = rd_addr[15:6] == 10'h004;

  always_comb begin
    tap_rd_data = 32'd0;
    for (int k = 0; k < CHSEL_TAPS; k++) begin
      if (tap_read && tap_read_index == 6'(k)) begin
        tap_rd_data = {16'd0, tap_active[k]};
      end
    end
  end

  // INPUT REGISTER
  // The input is held on the free clock because no advance notice of an HB2 sample exists
  // to open the gate in time.
  logic        restart_pending;
  logic [3:0]  sample_count;                           // n mod 16 of the next sample
  logic        take_first;
  logic        in_valid;
  logic        in_first;
  logic [3:0]  in_count;
  logic signed [11:0] in_i;
  logic signed [11:0] in_q;
  logic        a_load;

  assign take_first = h2_first | restart_pending | bw_change;

  always_ff @(posedge clk_free) begin
    if (rst_core) begin
      restart_pending <= 1'b1;
      sample_count    <= 4'd0;
      in_valid        <= 1'b0;
    end else begin
      if (h2_valid) begin
        restart_pending <= 1'b0;
        sample_count    <= take_first ? 4'd1 : sample_count + 4'd1;
      end else if (bw_change) begin
        restart_pending <= 1'b1;
      end
      in_valid <= h2_valid | (in_valid & ~a_load & ~bw_change);
    end
  end

  assign in_valid_next = ~rst_core & (h2_valid | (in_valid & ~a_load & ~bw_change));

  always_ff @(posedge clk_free) begin
    if (h2_valid) begin
      in_first <= take_first;
      in_count <= take_first ? 4'd0 : sample_count;
      in_i     <= h2_i;
      in_q     <= h2_q;
    end
  end

  // PAIR SEQUENCER
  // Filters 2p and 2p+1 are computed together, one pair a cycle, for every active pair.
  logic [1:0] last_pair;
  logic       a_valid;
  logic       a_last;
  logic [1:0] a_pair;
  logic [3:0] a_count;
  logic       a_first;

  always_comb begin
    case (bw)
      2'd2:    last_pair = 2'd1;
      2'd3:    last_pair = 2'd3;
      default: last_pair = 2'd0;
    endcase
  end

  assign a_last = a_valid && a_pair == last_pair;
  assign a_load = in_valid && (!a_valid || a_last);

  always_ff @(posedge clk_free) begin
    if (restart) begin
      a_valid <= 1'b0;
    end else if (a_load) begin
      a_valid <= 1'b1;
      a_pair  <= 2'd0;
      a_count <= in_count;
      a_first <= in_first;
    end else if (a_last) begin
      a_valid <= 1'b0;
    end else if (a_valid) begin
      a_pair <= a_pair + 2'd1;
    end
  end

  // ANGLE PICKS OF STAGE B
  // Angle a of filter f is (2f + 1 - S) * n mod 16 in sixteenths of a turn. COS[16a] is picked from
  // the four constants with a sign, and SIN[16a] is COS[16(a - 4)]. The picks are registered with the
  // pair and count they belong to, from the values those take at the same edge, so that the bandwidth
  // and the angle product stay off the paths into the rotation sums. They use the bandwidth of the
  // cycle before that edge: where it changes at that edge, bw_change restarts the unit in the next
  // cycle and stage B holds no valid sum.
  function automatic logic [3:0] pick(input logic [3:0] angle);  // {zero, negative, index}
    logic [2:0] low;
    low = angle[2:0];
    if (low == 3'd4) begin
      return 4'b1000;
    end
    return {1'b0, angle >= 4'd5 && angle <= 4'd11, low <= 3'd4 ? low[1:0] : 2'(3'd0 - low)};
  endfunction

  logic [1:0] a_pair_next;
  logic [3:0] a_count_next;
  logic [3:0] a_cos_pick [2];
  logic [3:0] a_sin_pick [2];

  always_comb begin
    a_pair_next  = a_pair;
    a_count_next = a_count;
    if (!restart) begin
      if (a_load) begin
        a_pair_next  = 2'd0;
        a_count_next = in_count;
      end else if (a_valid && !a_last) begin
        a_pair_next = a_pair + 2'd1;
      end
    end
  end

  always_ff @(posedge clk_free) begin
    for (int lane = 0; lane < 2; lane++) begin
      logic [3:0] filter;
      logic [3:0] offset;
      logic [3:0] angle;
      filter  = {1'b0, a_pair_next, 1'(lane)};
      offset  = 4'((filter << 1) + 4'd1 - (4'd1 << bw));
      angle   = 4'(offset * a_count_next);
      a_cos_pick[lane] <= pick(angle);
      a_sin_pick[lane] <= pick(angle - 4'd4);
    end
  end

`ifndef SYNTHESIS
  no_lost_input: assert property (@(posedge clk_free) disable iff (rst_core)
    !(h2_valid && in_valid && !a_load && !bw_change))
    else $error("chsel: HB2 sample lost, the previous sample was still waiting");
`endif

  // STAGE A: CONSTANT PRODUCTS
  logic signed [22:0] a_prod_i [4];
  logic signed [22:0] a_prod_q [4];

  always_ff @(posedge clk_rotation) begin
    if (a_load) begin
      a_prod_i[0] <= in_i * ROT_0;
      a_prod_i[1] <= in_i * ROT_1;
      a_prod_i[2] <= in_i * ROT_2;
      a_prod_i[3] <= in_i * ROT_3;
      a_prod_q[0] <= in_q * ROT_0;
      a_prod_q[1] <= in_q * ROT_1;
      a_prod_q[2] <= in_q * ROT_2;
      a_prod_q[3] <= in_q * ROT_3;
    end
  end

  // STAGE B: ROTATION SUMS
  function automatic logic signed [24:0] term(input logic signed [22:0] prod [4], input logic [3:0] choice, input logic flip);
    logic signed [24:0] value;
    value = choice[3] ? 25'sd0 : 25'(prod[choice[1:0]]);
    return (choice[2] ^ flip) ? -value : value;
  endfunction

  logic signed [24:0] b_sum_i [2];
  logic signed [24:0] b_sum_q [2];
  logic       b_valid;
  logic [1:0] b_pair;
  logic [2:0] b_phase;
  logic       b_first;

  always_ff @(posedge clk_chsel) begin
    for (int lane = 0; lane < 2; lane++) begin
      b_sum_i[lane] <= term(a_prod_i, a_cos_pick[lane], 1'b0) + term(a_prod_q, a_sin_pick[lane], 1'b0) + 25'sd1024;
      b_sum_q[lane] <= term(a_prod_q, a_cos_pick[lane], 1'b0) + term(a_prod_i, a_sin_pick[lane], 1'b1) + 25'sd1024;
    end
  end

  always_ff @(posedge clk_free) begin
    b_valid <= a_valid & ~restart;
    b_pair  <= a_pair;
    b_phase <= a_count[2:0];
    b_first <= a_first;
  end

  // STAGE C: SATURATION AND TAP SELECTION
  function automatic logic signed [11:0] sat12(input logic signed [24:0] value);
    if (value > 25'sd2047) begin
      return 12'sd2047;
    end
    if (value < -25'sd2048) begin
      return -12'sd2048;
    end
    return value[11:0];
  endfunction

  logic signed [11:0] c_rot_i [2];
  logic signed [11:0] c_rot_q [2];
  logic signed [15:0] c_tap [SLOTS];
  logic       c_last_phase;
  logic       c_first;

  // Slot d holds the output d inputs ahead, which takes tap 8d + 7 - phase from this sample.
  always_ff @(posedge clk_chsel) begin
    for (int lane = 0; lane < 2; lane++) begin
      c_rot_i[lane] <= sat12(b_sum_i[lane] >>> 11);
      c_rot_q[lane] <= sat12(b_sum_q[lane] >>> 11);
    end
    for (int d = 0; d < SLOTS; d++) begin
      c_tap[d] <= tap_active[8 * d + 7 - 32'(b_phase)];
    end
  end

  always_ff @(posedge clk_free) begin
    c_valid      <= b_valid & ~restart;
    c_pair       <= b_pair;
    c_last_phase <= b_phase == 3'd7;
    c_first      <= b_first;
  end

  // STAGES D TO F: MULTIPLY, ACCUMULATE, ROUND
  logic             d_valid;
  logic [1:0]       d_pair;
  logic             d_last_phase;
  logic [SLOTS-1:0] fresh;                            // slots holding no partial sum yet
  logic             e_valid;
  logic [1:0]       e_pair;
  logic             f_valid;
  logic [1:0]       f_pair;

  always_ff @(posedge clk_free) begin
    d_valid      <= c_valid & ~restart;
    d_pair       <= c_pair;
    d_last_phase <= c_last_phase;
    e_valid      <= d_valid & d_last_phase & ~restart;
    e_pair       <= d_pair;
    f_valid      <= e_valid & ~restart;
    f_pair       <= e_pair;
  end

  // A slot starts from zero after a restart and when it is opened for a new output: the stage D
  // copies below take all ones for a first sample, else the slots still fresh.
  logic [SLOTS-1:0] fresh_next;

  always_comb begin
    fresh_next = fresh;
    if (restart) begin
      fresh_next = '1;
    end else if (d_valid && d_pair == last_pair) begin
      fresh_next = d_last_phase ? SLOTS'(1) << (SLOTS - 1) : '0;
    end
  end

  always_ff @(posedge clk_free) begin
    fresh <= fresh_next;
  end

  // Each lane has its own copy of the stage D pair, one-hot, and of the slots that start from zero,
  // registered at the edge that loads d_pair. These selects reach
  // every partial-sum register of the lane, and one copy each keeps their fanout to one lane.
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic [11:0] y_i;
    logic [11:0] y_q;
    logic [3:0]       d_select;
    logic [SLOTS-1:0] d_zero_lane;

    always_ff @(posedge clk_free) begin
      d_select    <= 4'd1 << c_pair;
      d_zero_lane <= c_first ? '1 : fresh_next;
    end

    chsel_filter #(
      .SLOTS    (SLOTS),
      .ACC_BITS (ACC_BITS)
    ) u_filter (
      .clk            (clk_chsel),
      .acc_clk        (clk_acc),
      .rot_i          (c_rot_i[lane]),
      .rot_q          (c_rot_q[lane]),
      .taps           (c_tap),
      .acc_write      (d_valid),
      .acc_select     (d_select),
      .acc_last_phase (d_last_phase),
      .acc_zero       (d_zero_lane),
      .y_i            (y_i),
      .y_q            (y_q)
    );
  end

  // OUTPUTS
  assign work_next      = h2_valid | in_valid | a_valid | b_valid | c_valid | d_valid | e_valid;
  assign sub_valid_next = e_valid & ~restart;
  assign sub_valid      = f_valid;
  assign sub_pair       = f_pair;
  assign sub_i0         = g_lane[0].y_i;
  assign sub_q0         = g_lane[0].y_q;
  assign sub_i1         = g_lane[1].y_i;
  assign sub_q1         = g_lane[1].y_q;

`ifndef SYNTHESIS
  // Every bank load finds its gate open. Shift opens every gate, and a run's state before its first core
  // reset is arbitrary, so both are left out.
  bit reset_seen;

  always @(posedge clk_free) if (rst_core) reset_seen <= 1'b1;

  taps_gate_open: assert property (@(posedge clk_free) disable iff (!reset_seen || rst_core || scan_en)
    (tap_write || cfg_start || cfg_commit) |-> taps_gate_enable)
    else $error("chsel: tap registers load with gb_taps closed");
  rotation_gate_open: assert property (@(posedge clk_free) disable iff (!reset_seen || rst_core || scan_en)
    a_load |-> rotation_gate_enable)
    else $error("chsel: rotation products load with gb_rotation closed");
  for (genvar f = 0; f < 4; f++) begin : g_acc_check
    acc_gate_open: assert property (@(posedge clk_free) disable iff (!reset_seen || rst_core || scan_en)
      (d_valid && g_lane[0].d_select[f]) |-> acc_gate_enable[f])
      else $error("chsel: accumulator row %0d loads with its gate closed", f);
  end
`endif

endmodule
