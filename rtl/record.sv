// History buffer and output packer behind the g_record clock gate.
module record (
  input  logic        clk_free,
  input  logic        rst_core,
  input  logic        scan_en,
  input  logic        cfg_strobe_next,

  input  logic        fb_valid,
  input  logic [11:0] fb_i,
  input  logic [11:0] fb_q,
  input  logic        fb_first,
  input  logic [1:0]  bw,
  input  logic        bw_change,

  input  logic        pr_valid,
  input  logic [11:0] pr_i,
  input  logic [11:0] pr_q,
  input  logic        pr_first,

  input  logic [7:0]  cca_flags,

  input  logic        replay_req,
  output logic        replay_busy,

  input  logic        rdb_valid,
  input  logic [47:0] rdb_data,
  output logic        rdb_ready,

  output logic        ofifo_wr_valid,
  output logic [63:0] ofifo_wr_data,
  input  logic        ofifo_wr_ready,
  input  logic [6:0]  ofifo_used,
  input  logic        ofifo_flushed
);

  logic clk_record;
  logic clock_on;                      // gate enable for the next edge

  // INPUT STAGE
  // Samples arrive without advance notice, so they wait here one cycle on the free clock while the gate opens.
  logic        fb_stage_valid;
  logic        fb_stage_first;
  logic [23:0] fb_stage_sample;
  logic [1:0]  fb_stage_bw;
  logic        pr_stage_valid;
  logic        pr_stage_first;
  logic [23:0] pr_stage_sample;
  logic [1:0]  pr_stage_bw;
  logic        replay_start;
  logic        record_break;           // bandwidth change, one cycle late like the samples
  logic        flush_seen;             // flush pulse that met a closed gate
  logic        flush_event;
  logic [1:0]  sample_bw;

  always_ff @(posedge clk_free) begin
    if (rst_core) begin
      fb_stage_valid <= 1'b0;
      pr_stage_valid <= 1'b0;
      replay_start   <= 1'b0;
      record_break   <= 1'b0;
      flush_seen     <= 1'b0;
    end else begin
      fb_stage_valid <= fb_valid;
      pr_stage_valid <= pr_valid;
      replay_start   <= replay_req;
      record_break   <= bw_change;
      flush_seen     <= flush_event & ~clock_on;
    end
  end

  // In the bw_change cycle bw already shows the new code, but a sample leaving the cascade then was
  // produced under the old one. The code of the previous cycle is the one every valid sample was made under.
  always_ff @(posedge clk_free) begin
    sample_bw <= bw;
  end

  always_ff @(posedge clk_free) begin
    if (fb_valid) begin
      fb_stage_first  <= fb_first;
      fb_stage_sample <= {fb_q, fb_i};
      fb_stage_bw     <= sample_bw;
    end
    if (pr_valid) begin
      pr_stage_first  <= pr_first;
      pr_stage_sample <= {pr_q, pr_i};
      pr_stage_bw     <= sample_bw;
    end
  end

  assign flush_event = ofifo_flushed | flush_seen;

  // CLOCK GATE
  logic history_active;
  logic live_active;
  logic replay_running;
  logic activity;

  assign activity = fb_valid | pr_valid | fb_stage_valid | pr_stage_valid
                  | rdb_valid | live_active
                  | replay_req | replay_start | history_active
                  | bw_change | flush_event;

  always_ff @(posedge clk_free) begin
    clock_on <= activity | rst_core | cfg_strobe_next;
  end

  clock_gate g_record (
    .clk         (clk_free),
    .enable      (clock_on),
    .test_enable (scan_en),
    .gated_clk   (clk_record)
  );

  // HISTORY
  logic        replay_valid;
  logic [47:0] replay_data;
  logic        replay_disc;
  logic        replay_last;
  logic        replay_empty;
  logic [1:0]  replay_bw;
  logic        replay_ready;

  history_buffer u_history (
    .clk            (clk_record),
    .rst_core       (rst_core),
    .scan_en        (scan_en),
    .sample_valid   (fb_stage_valid),
    .sample_first   (fb_stage_first),
    .sample         (fb_stage_sample),
    .sample_bw      (fb_stage_bw),
    .bw             (bw),
    .restart        (record_break),
    .replay_start   (replay_start),
    .replay_running (replay_running),
    .history_active (history_active),
    .replay_valid   (replay_valid),
    .replay_data    (replay_data),
    .replay_disc    (replay_disc),
    .replay_last    (replay_last),
    .replay_empty   (replay_empty),
    .replay_bw      (replay_bw),
    .replay_ready   (replay_ready)
  );

  assign replay_busy = replay_start | replay_running;

  // OUTPUT
  out_packer u_packer (
    .clk            (clk_record),
    .rst_core       (rst_core),
    .clock_on       (clock_on),
    .fb_valid       (fb_stage_valid),
    .fb_first       (fb_stage_first),
    .fb_sample      (fb_stage_sample),
    .fb_bw          (fb_stage_bw),
    .pr_valid       (pr_stage_valid),
    .pr_first       (pr_stage_first),
    .pr_sample      (pr_stage_sample),
    .pr_bw          (pr_stage_bw),
    .bw             (bw),
    .cca_flags      (cca_flags),
    .flush_event    (flush_event),
    .replay_valid   (replay_valid),
    .replay_data    (replay_data),
    .replay_disc    (replay_disc),
    .replay_last    (replay_last),
    .replay_empty   (replay_empty),
    .replay_bw      (replay_bw),
    .replay_ready   (replay_ready),
    .rdb_valid      (rdb_valid),
    .rdb_data       (rdb_data),
    .rdb_ready      (rdb_ready),
    .ofifo_wr_valid (ofifo_wr_valid),
    .ofifo_wr_data  (ofifo_wr_data),
    .ofifo_wr_ready (ofifo_wr_ready),
    .ofifo_used     (ofifo_used),
    .live_active    (live_active)
  );

endmodule
