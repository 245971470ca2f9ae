// Full-band history in words of eight samples, replayed oldest first as stream 2.
module history_buffer (
  input  logic        clk,             // gated
  input  logic        rst_core,
  input  logic        scan_en,

  input  logic        sample_valid,
  input  logic        sample_first,
  input  logic [23:0] sample,          // {Q, I}
  input  logic [1:0]  sample_bw,
  input  logic [1:0]  bw,
  input  logic        restart,         // break of the full-band stream

  input  logic        replay_start,
  output logic        replay_running,
  output logic        history_active,

  output logic        replay_valid,
  output logic [47:0] replay_data,
  output logic        replay_disc,
  output logic        replay_last,
  output logic        replay_empty,
  output logic [1:0]  replay_bw,
  input  logic        replay_ready
);

  localparam logic [1:0] FETCH     = 2'd0;
  localparam logic [1:0] FETCH_END = 2'd1;
  localparam logic [1:0] SEND      = 2'd2;
  localparam logic [1:0] EMPTY     = 2'd3;

  logic         replay_active;
  logic         replay_queued;
  logic [1:0]   replay_phase;
  logic [8:0]   words_left;
  logic [7:0]   read_address;
  logic [1:0]   beat;
  logic         first_beat;

  logic [191:0] word;                  // open word, sample k in bits 24k+23:24k
  logic [2:0]   fill;
  logic [8:0]   stored;                // complete words in the record, at most 256
  logic [7:0]   write_address;
  logic [1:0]   record_bw;

  logic         ram_enable;
  logic         ram_write;
  logic [7:0]   ram_address;
  logic [191:0] read_word;

  // RECORDING
  logic       frozen;
  logic       take;
  logic [2:0] slot;
  logic       word_done;
  logic       record_empty;

  assign frozen       = replay_start | replay_queued | replay_active;
  assign take         = sample_valid & ~frozen & ~restart;
  assign slot         = sample_first ? 3'd0 : fill;
  assign word_done    = take & (slot == 3'd7);
  assign record_empty = (fill == 3'd0) & (stored == 9'd0);

  // Samples that arrive during a replay may land in the open word, which is discarded at its end.
  // Each slot has its own decoded select. A variable part-select on the left is written out from
  // synthesis as a select at a negative offset, which the simulator shifts the wrong way.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      if (sample_valid && slot == 3'(k)) begin
        word[24*k +: 24] <= sample;
      end
    end
  end

  // REPLAY HANDSHAKE
  logic request;
  logic begin_replay;
  logic step;
  logic replay_done;
  logic fetch_next;

  assign request      = replay_start | replay_queued;
  assign begin_replay = request & ~replay_active;
  assign replay_last  = (replay_phase == EMPTY) | (beat == 2'd3 & words_left == 9'd1);
  assign replay_valid = replay_active & ((replay_phase == SEND) | (replay_phase == EMPTY));
  assign step         = replay_valid & replay_ready;
  assign replay_done  = step & replay_last;
  assign fetch_next   = step & (replay_phase == SEND) & (beat == 2'd3) & ~replay_last;

  // RECORD STATE
  // A finished replay or a break empties the record, and the next sample starts its first word. The
  // sample that meets the break is older than it and is dropped. A break during a replay is left to the
  // end of the replay, so the words being sent keep their code.
  always_ff @(posedge clk) begin
    if (rst_core || replay_done || (restart && !frozen)) begin
      fill   <= 3'd0;
      stored <= 9'd0;
    end else if (take) begin
      fill <= slot + 3'd1;
      if (sample_first) begin
        stored <= 9'd0;
      end else if (word_done && !stored[8]) begin
        stored <= stored + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_core) begin
      write_address <= 8'd0;
    end else if (word_done) begin
      write_address <= write_address + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (take && (sample_first || record_empty)) begin
      record_bw <= sample_bw;
    end
  end

  // REPLAY CONTROL
  always_ff @(posedge clk) begin
    if (rst_core) begin
      replay_active <= 1'b0;
      replay_queued <= 1'b0;
      replay_phase  <= FETCH;
      beat          <= 2'd0;
      first_beat    <= 1'b0;
    end else if (begin_replay) begin
      replay_active <= 1'b1;
      replay_queued <= replay_start & replay_queued;
      replay_phase  <= (stored == 9'd0) ? EMPTY : FETCH;
      beat          <= 2'd0;
      first_beat    <= 1'b1;
    end else begin
      if (replay_start) begin
        replay_queued <= 1'b1;
      end
      if (replay_active) begin
        case (replay_phase)
          FETCH:     replay_phase <= FETCH_END;
          FETCH_END: replay_phase <= SEND;
          default:   ;
        endcase
      end
      if (step) begin
        first_beat <= 1'b0;
        beat       <= beat + 2'd1;
      end
      if (fetch_next) begin
        replay_phase <= FETCH;
      end
      if (replay_done) begin
        replay_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (begin_replay) begin
      words_left   <= stored;
      read_address <= write_address - stored[7:0] + 8'd1;
    end else if (fetch_next) begin
      words_left   <= words_left - 9'd1;
      read_address <= read_address + 8'd1;
    end
  end

  // MEMORY PORT
  // Reads and writes never meet because recording is frozen for the whole replay.
  always_ff @(posedge clk) begin
    if (rst_core) begin
      ram_enable <= 1'b0;
      ram_write  <= 1'b0;
    end else begin
      ram_enable <= word_done | (begin_replay & (stored != 9'd0)) | fetch_next;
      ram_write  <= word_done;
    end
  end

  always_ff @(posedge clk) begin
    if (word_done) begin
      ram_address <= write_address;
    end else if (begin_replay) begin
      ram_address <= write_address - stored[7:0];
    end else if (fetch_next) begin
      ram_address <= read_address;
    end
  end

  for (genvar m = 0; m < 3; m++) begin : g_bank
    ram_sp_256x64 u_ram (
      .clk         (clk),
      .test_enable (scan_en),
      .enable      (ram_enable),
      .write       (ram_write),
      .address     (ram_address),
      .write_data  (word[64*m +: 64]),
      .read_data   (read_word[64*m +: 64])
    );
  end

  // REPLAY BEATS
  assign replay_data    = (replay_phase == EMPTY) ? 48'd0 : read_word[48*beat +: 48];
  assign replay_disc    = first_beat;
  assign replay_empty   = (replay_phase == EMPTY);
  assign replay_bw      = record_empty ? bw : record_bw;   // a record without samples has no code of its own
  assign replay_running = replay_active | replay_queued;
  assign history_active = replay_running | ram_enable;

endmodule
