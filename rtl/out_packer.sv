// Pairs live samples into beats and arbitrates all streams into the output FIFO.
module out_packer (
  input  logic        clk,             // gated
  input  logic        rst_core,
  input  logic        clock_on,        // the gate passes the next edge

  input  logic        fb_valid,
  input  logic        fb_first,
  input  logic [23:0] fb_sample,
  input  logic [1:0]  fb_bw,
  input  logic        pr_valid,
  input  logic        pr_first,
  input  logic [23:0] pr_sample,
  input  logic [1:0]  pr_bw,
  input  logic [1:0]  bw,
  input  logic [7:0]  cca_flags,
  input  logic        flush_event,

  input  logic        replay_valid,
  input  logic [47:0] replay_data,
  input  logic        replay_disc,
  input  logic        replay_last,
  input  logic        replay_empty,
  input  logic [1:0]  replay_bw,
  output logic        replay_ready,

  input  logic        rdb_valid,
  input  logic [47:0] rdb_data,
  output logic        rdb_ready,

  output logic        ofifo_wr_valid,
  output logic [63:0] ofifo_wr_data,
  input  logic        ofifo_wr_ready,
  input  logic [6:0]  ofifo_used,

  output logic        live_active
);

  localparam int FULL_BAND = 0;
  localparam int PRIMARY   = 1;

  logic [1:0]  in_valid;
  logic [1:0]  in_first;
  logic [23:0] in_sample [2];
  logic [1:0]  in_bw     [2];

  assign in_valid     = {pr_valid, fb_valid};
  assign in_first     = {pr_first, fb_first};
  assign in_sample[0] = fb_sample;
  assign in_sample[1] = pr_sample;
  assign in_bw[0]     = fb_bw;
  assign in_bw[1]     = pr_bw;

  logic [1:0]  half;                   // older sample of a pair is waiting
  logic [23:0] older     [2];
  logic [1:0]  disc_pending;           // next completed beat starts after a gap
  logic [1:0]  hold_valid;
  logic [1:0]  hold_disc;
  logic [47:0] hold_data [2];
  logic [1:0]  hold_bw   [2];

  logic [1:0]  complete;
  logic [1:0]  taken;

  logic        read_valid;
  logic [47:0] read_data;
  logic        room;                   // replay and read beats may be written

  // ARBITRATION
  logic grant_fb;
  logic grant_pr;
  logic grant_rd;
  logic grant_rp;

  assign grant_fb = clock_on & hold_valid[FULL_BAND];
  assign grant_pr = clock_on & ~hold_valid[FULL_BAND] & hold_valid[PRIMARY];
  assign grant_rd = clock_on & ~(|hold_valid) & read_valid & room;
  assign grant_rp = clock_on & ~(|hold_valid) & ~read_valid & replay_valid & room;

  assign taken        = {grant_pr, grant_fb} & {2{ofifo_wr_ready}};
  assign replay_ready = grant_rp & ofifo_wr_ready;
  assign live_active  = (|hold_valid) | read_valid;

  // The used count is registered, so it is compared with 55. The one write that can land while it
  // lags leaves 55 words at most, still below the limit of 56.
  always_ff @(posedge clk) begin
    if (rst_core) begin
      room <= 1'b0;
    end else begin
      room <= ofifo_used < 7'd55;
    end
  end

  // REGISTER READ BEATS
  assign rdb_ready = clock_on & ~read_valid;

  always_ff @(posedge clk) begin
    if (rst_core) begin
      read_valid <= 1'b0;
    end else if (rdb_valid && rdb_ready) begin
      read_valid <= 1'b1;
    end else if (grant_rd && ofifo_wr_ready) begin
      read_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rdb_valid && rdb_ready) begin
      read_data <= rdb_data;
    end
  end

  // PAIRING AND HOLDING
  // A beat completed while the previous one still waits replaces it, and the gap is marked with disc.
  for (genvar s = 0; s < 2; s++) begin : g_live
    assign complete[s] = in_valid[s] & ~in_first[s] & half[s];

    always_ff @(posedge clk) begin
      if (rst_core) begin
        half[s]         <= 1'b0;
        disc_pending[s] <= 1'b1;
        hold_valid[s]   <= 1'b0;
        hold_disc[s]    <= 1'b0;
      end else begin
        if (in_valid[s]) begin
          half[s] <= in_first[s] | ~half[s];
        end

        if (complete[s]) begin
          hold_valid[s]   <= 1'b1;
          hold_disc[s]    <= disc_pending[s] | (hold_valid[s] & ~taken[s]) | (flush_event & ~hold_valid[s]);
          disc_pending[s] <= 1'b0;
        end else begin
          if (taken[s]) begin
            hold_valid[s] <= 1'b0;
          end
          if (flush_event && hold_valid[s] && !taken[s]) begin
            hold_disc[s] <= 1'b1;
          end
          if (flush_event && !hold_valid[s]) begin
            disc_pending[s] <= 1'b1;
          end
        end

        if (in_valid[s] && in_first[s]) begin
          disc_pending[s] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (in_valid[s]) begin
        older[s] <= in_sample[s];
      end
      if (complete[s]) begin
        hold_data[s] <= {in_sample[s], older[s]};
        hold_bw[s]   <= in_bw[s];
      end
    end
  end

  // BEAT FORMAT
  // The payload select ignores room and the gate, which only qualify the valid, to keep the FIFO inputs short.
  logic [55:0] beat_fb;                // tag without cca, then the payload
  logic [55:0] beat_pr;
  logic [55:0] beat_rd;
  logic [55:0] beat_rp;
  logic [55:0] beat;

  // The flush pulse also marks a held beat that leaves in the same cycle.
  assign beat_fb = {2'd0, hold_disc[FULL_BAND] | flush_event, 1'b0, hold_bw[FULL_BAND], 2'b00,
                    hold_data[FULL_BAND]};
  assign beat_pr = {2'd1, hold_disc[PRIMARY] | flush_event, 1'b0, hold_bw[PRIMARY], 2'b00,
                    hold_data[PRIMARY]};
  assign beat_rd = {2'd3, 2'b00, bw, 2'b00, read_data};
  assign beat_rp = {2'd2, replay_disc, replay_last, replay_bw, replay_empty, 1'b0, replay_data};

  always_comb begin
    if (hold_valid[FULL_BAND]) begin
      beat = beat_fb;
    end else if (hold_valid[PRIMARY]) begin
      beat = beat_pr;
    end else if (read_valid) begin
      beat = beat_rd;
    end else begin
      beat = beat_rp;
    end
  end

  assign ofifo_wr_valid = grant_fb | grant_pr | grant_rd | grant_rp;
  assign ofifo_wr_data  = {beat[55:48], cca_flags, beat[47:0]};

endmodule
