// Halfband decimation cascade with the full-band tap and the primary channel mixer.
module hb_cascade (
  input  logic        clk_free,
  input  logic        rst_core,
  input  logic        scan_en,

  input  logic        smp_valid,
  input  logic        smp_valid_next,
  input  logic [11:0] smp_i,
  input  logic [11:0] smp_q,
  input  logic        smp_first,

  input  logic [1:0]  bw,
  input  logic        bw_change,
  input  logic [15:0] primary_freq,
  input  logic        primary_change,
  input  logic        cfg_strobe_next,

  output logic        h2_valid,
  output logic [11:0] h2_i,
  output logic [11:0] h2_q,
  output logic        h2_first,

  output logic        fb_valid,
  output logic [11:0] fb_i,
  output logic [11:0] fb_q,
  output logic        fb_first,

  output logic        pr_valid,
  output logic [11:0] pr_i,
  output logic [11:0] pr_q,
  output logic        pr_first
);

  // RESTARTS
  // A stage input that arrives in a restart cycle belongs to the old sequence
  // and is dropped. Only the converter sample that carries smp_first, or that
  // meets the bandwidth change, becomes sample 0.
  logic cascade_restart;
  logic primary_restart;
  logic [5:1] restart;

  assign cascade_restart = rst_core | bw_change | (smp_valid & smp_first);
  assign primary_restart = cascade_restart | primary_change;

  // BANDWIDTH DECODE
  // The selects follow bw one cycle late. Every stage restarts on bw_change
  // and holds no valid sample in the cycle after it, so nothing passes a
  // stale select.
  logic [5:3] after_tap;                              // stage follows the full-band tap
  logic [5:3] from_mixer;                             // stage input is the mixer output
  logic [5:2] tap_select;
  logic pr_from_mixer;

  always_ff @(posedge clk_free) begin
    after_tap <= {bw != 2'd0, bw >= 2'd2, bw == 2'd3};
    from_mixer <= {bw == 2'd1, bw == 2'd2, bw == 2'd3};
    tap_select <= {bw == 2'd0, bw == 2'd1, bw == 2'd2, bw == 2'd3};
    pr_from_mixer <= bw == 2'd0;
  end

  assign restart[1] = cascade_restart;
  assign restart[2] = cascade_restart;
  for (genvar k = 3; k <= 5; k++) begin : primary_restart_stage
    assign restart[k] = cascade_restart | (primary_change & after_tap[k]);
  end

  // CLOCK GATES
  logic hb1_clk;
  logic hb2_clk;
  logic primary_clk;
  logic hb1_enable;
  logic hb2_enable;
  logic primary_enable;
  logic [5:1] stage_active;
  logic tap_valid_next;
  logic mixer_active;
  logic pr_source_valid_next;

  always_ff @(posedge clk_free) begin
    hb1_enable <= stage_active[1] | rst_core | cfg_strobe_next;
    hb2_enable <= stage_active[2] | rst_core | cfg_strobe_next;
    primary_enable <= |stage_active[5:3] | tap_valid_next | mixer_active | pr_source_valid_next
                    | rst_core | cfg_strobe_next;
  end

  clock_gate g_hb1 (
    .clk         (clk_free),
    .enable      (hb1_enable),
    .test_enable (scan_en),
    .gated_clk   (hb1_clk)
  );

  clock_gate g_hb2 (
    .clk         (clk_free),
    .enable      (hb2_enable),
    .test_enable (scan_en),
    .gated_clk   (hb2_clk)
  );

  clock_gate g_primary (
    .clk         (clk_free),
    .enable      (primary_enable),
    .test_enable (scan_en),
    .gated_clk   (primary_clk)
  );

  // STAGE INPUTS AND OUTPUTS
  logic [5:1] feed_valid;
  logic [5:1] feed_valid_next;
  logic [11:0] feed_i [1:5];
  logic [11:0] feed_q [1:5];
  logic [5:1] stage_valid;
  logic [5:1] stage_valid_next;
  logic [5:1] stage_first;
  logic [11:0] stage_i [1:5];
  logic [11:0] stage_q [1:5];

  logic mix_valid;
  logic mix_valid_next;
  logic mix_first;
  logic [11:0] mix_i;
  logic [11:0] mix_q;

  assign feed_valid[1] = smp_valid;
  assign feed_valid_next[1] = smp_valid_next;
  assign feed_i[1] = smp_i;
  assign feed_q[1] = smp_q;

  assign feed_valid[2] = stage_valid[1] & ~restart[2];
  assign feed_valid_next[2] = stage_valid_next[1];
  assign feed_i[2] = stage_i[1];
  assign feed_q[2] = stage_q[1];

  // HB3 to HB5 take the mixer output when they follow the tap directly
  for (genvar k = 3; k <= 5; k++) begin : switch
    assign feed_valid[k] = (from_mixer[k] ? mix_valid : stage_valid[k - 1]) & ~restart[k];
    assign feed_valid_next[k] = from_mixer[k] ? mix_valid_next : stage_valid_next[k - 1];
    assign feed_i[k] = from_mixer[k] ? mix_i : stage_i[k - 1];
    assign feed_q[k] = from_mixer[k] ? mix_q : stage_q[k - 1];
  end

  // HALFBAND STAGES
  localparam int HB1_COEFF [11] = '{185, 0, -1773, 0, 9780, 16384, 9780, 0, -1773, 0, 185};

  halfband #(
    .BANK_GATES (1'b0),
    .TAPS       (11),
    .COEFF      (HB1_COEFF)
  ) u_hb1 (
    .clk            (hb1_clk),
    .clk_free       (clk_free),
    .scan_en        (scan_en),
    .restart        (restart[1]),
    .in_valid_next  (feed_valid_next[1]),
    .in_valid       (feed_valid[1]),
    .in_i           (feed_i[1]),
    .in_q           (feed_q[1]),
    .active_next    (stage_active[1]),
    .out_valid_next (stage_valid_next[1]),
    .out_valid      (stage_valid[1]),
    .out_first      (stage_first[1]),
    .out_i          (stage_i[1]),
    .out_q          (stage_q[1])
  );

  halfband u_hb2 (
    .clk            (hb2_clk),
    .clk_free       (clk_free),
    .scan_en        (scan_en),
    .restart        (restart[2]),
    .in_valid_next  (feed_valid_next[2]),
    .in_valid       (feed_valid[2]),
    .in_i           (feed_i[2]),
    .in_q           (feed_q[2]),
    .active_next    (stage_active[2]),
    .out_valid_next (stage_valid_next[2]),
    .out_valid      (stage_valid[2]),
    .out_first      (stage_first[2]),
    .out_i          (stage_i[2]),
    .out_q          (stage_q[2])
  );

  for (genvar k = 3; k <= 5; k++) begin : primary_stage
    halfband u_hb (
      .clk            (primary_clk),
      .clk_free       (clk_free),
      .scan_en        (scan_en),
      .restart        (restart[k]),
      .in_valid_next  (feed_valid_next[k]),
      .in_valid       (feed_valid[k]),
      .in_i           (feed_i[k]),
      .in_q           (feed_q[k]),
      .active_next    (stage_active[k]),
      .out_valid_next (stage_valid_next[k]),
      .out_valid      (stage_valid[k]),
      .out_first      (stage_first[k]),
      .out_i          (stage_i[k]),
      .out_q          (stage_q[k])
    );
  end

  assign h2_valid = stage_valid[2];
  assign h2_first = stage_first[2];
  assign h2_i = stage_i[2];
  assign h2_q = stage_q[2];

  // FULL-BAND TAP
  logic tap_valid;
  logic tap_first;
  logic [11:0] tap_i;
  logic [11:0] tap_q;

  always_comb begin
    tap_valid = 1'b0;
    tap_valid_next = 1'b0;
    tap_first = 1'b0;
    tap_i = '0;
    tap_q = '0;
    for (int k = 2; k <= 5; k++) begin
      if (tap_select[k]) begin
        tap_valid = stage_valid[k];
        tap_valid_next = stage_valid_next[k];
        tap_first = stage_first[k];
        tap_i = stage_i[k];
        tap_q = stage_q[k];
      end
    end
  end

  always_ff @(posedge clk_free) begin
    if (cascade_restart) begin
      fb_valid <= 1'b0;
      fb_first <= 1'b0;
    end else begin
      fb_valid <= tap_valid;
      fb_first <= tap_first;
    end
  end

  always_ff @(posedge primary_clk) begin
    fb_i <= tap_i;
    fb_q <= tap_q;
  end

  // NCO AND MIXER
  logic mix_take;
  logic [11:0] cos_value;
  logic [11:0] sin_value;
  logic [11:0] neg_sin_value;

  assign mix_take = fb_valid & ~primary_restart;

  nco u_nco (
    .clk           (primary_clk),
    .clk_free      (clk_free),
    .restart       (primary_restart),
    .step          (mix_take),
    .freq          (primary_freq),
    .cos_value     (cos_value),
    .sin_value     (sin_value),
    .neg_sin_value (neg_sin_value)
  );

  mixer u_mixer (
    .clk            (primary_clk),
    .clk_free       (clk_free),
    .restart        (primary_restart),
    .in_valid_next  (tap_valid & ~cascade_restart),
    .in_valid       (mix_take),
    .in_i           (fb_i),
    .in_q           (fb_q),
    .cos_value      (cos_value),
    .sin_value      (sin_value),
    .neg_sin_value  (neg_sin_value),
    .active_next    (mixer_active),
    .out_valid_next (mix_valid_next),
    .out_valid      (mix_valid),
    .out_first      (mix_first),
    .out_i          (mix_i),
    .out_q          (mix_q)
  );

  // PRIMARY OUTPUT
  logic pr_source_valid;
  logic pr_source_first;

  assign pr_source_valid = pr_from_mixer ? mix_valid : stage_valid[5];
  assign pr_source_valid_next = pr_from_mixer ? mix_valid_next : stage_valid_next[5];
  assign pr_source_first = pr_from_mixer ? mix_first : stage_first[5];

  always_ff @(posedge clk_free) begin
    if (primary_restart) begin
      pr_valid <= 1'b0;
      pr_first <= 1'b0;
    end else begin
      pr_valid <= pr_source_valid;
      pr_first <= pr_source_first;
    end
  end

  always_ff @(posedge primary_clk) begin
    pr_i <= pr_from_mixer ? mix_i : stage_i[5];
    pr_q <= pr_from_mixer ? mix_q : stage_q[5];
  end

`ifndef SYNTHESIS
  // Every delay line load finds its bank gate open. Shift opens every gate, and a run's state before its
  // first core reset is arbitrary, so both are left out.
  bit reset_seen;

  always @(posedge clk_free) if (rst_core) reset_seen <= 1'b1;

  odd_gate_open_hb2: assert property (@(posedge clk_free) disable iff (!reset_seen || rst_core || scan_en)
    (u_hb2.in_valid && (u_hb2.clear_lines || u_hb2.odd_next)) |-> u_hb2.banks.odd_gate_enable)
    else $error("hb_cascade: HB2 odd line loads with its gate closed");
  even_gate_open_hb2: assert property (@(posedge clk_free) disable iff (!reset_seen || rst_core || scan_en)
    (u_hb2.in_valid && (u_hb2.clear_lines || !u_hb2.odd_next)) |-> u_hb2.banks.even_gate_enable)
    else $error("hb_cascade: HB2 even line loads with its gate closed");
  for (genvar k = 3; k <= 5; k++) begin : primary_check
    odd_gate_open: assert property (@(posedge clk_free) disable iff (!reset_seen || rst_core || scan_en)
      (primary_stage[k].u_hb.in_valid && (primary_stage[k].u_hb.clear_lines || primary_stage[k].u_hb.odd_next))
      |-> primary_stage[k].u_hb.banks.odd_gate_enable)
      else $error("hb_cascade: HB%0d odd line loads with its gate closed", k);
    even_gate_open: assert property (@(posedge clk_free) disable iff (!reset_seen || rst_core || scan_en)
      (primary_stage[k].u_hb.in_valid && (primary_stage[k].u_hb.clear_lines || !primary_stage[k].u_hb.odd_next))
      |-> primary_stage[k].u_hb.banks.even_gate_enable)
      else $error("hb_cascade: HB%0d even line loads with its gate closed", k);
  end
`endif

endmodule
