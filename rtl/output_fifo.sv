// Two-clock FIFO from the core to the baseband output port, 64 beats of 64 bits.
module output_fifo (
  input  logic        scan_en,

  input  logic        clk_free,
  input  logic        rst_core,
  input  logic        wr_valid,
  input  logic [63:0] wr_data,
  output logic        wr_ready,
  output logic [6:0]  used,
  output logic        flushed,

  input  logic        clk_bb,
  input  logic        rst_bb,
  output logic        out_valid,
  output logic [63:0] out_data,
  input  logic        out_ready
);

  function automatic logic [6:0] to_binary(input logic [6:0] gray);
    logic [6:0] binary;
    binary[6] = gray[6];
    for (int bit_index = 5; bit_index >= 0; bit_index--) begin
      binary[bit_index] = binary[bit_index + 1] ^ gray[bit_index];
    end
    return binary;
  endfunction

  // WRITE SIDE

  /* verilator lint_off UNUSEDSIGNAL */
  logic [6:0] write_binary;          // bit 6 only tells a full FIFO from an empty one
  /* verilator lint_on UNUSEDSIGNAL */
  logic [6:0] write_binary_next;
  logic [6:0] write_gray;
  logic       write_request;
  logic       write_ack;
  logic       write_clear;
  logic       write_running_next;
  logic       write_running;
  logic [6:0] read_gray;
  logic       read_request;
  logic       read_ack;
  logic [6:0] read_gray_seen;
  logic       write_enable;
  logic [6:0] read_binary_seen;
  logic [6:0] used_next;

  assign write_enable = wr_valid & wr_ready & ~write_clear;

  /* verilator lint_off PINCONNECTEMPTY */
  fifo_side #(.WIDTH(7), .GRAY_EVERY_CYCLE(1'b1)) u_write_side (
    .clk               (clk_free),
    .rst               (rst_core),
    .enable            (write_enable),
    .binary            (write_binary),
    .binary_next       (write_binary_next),
    .gray              (write_gray),
    .request           (write_request),
    .ack               (write_ack),
    .clear             (write_clear),
    .running_next      (write_running_next),
    .running           (write_running),
    .peer_gray         (read_gray),
    .peer_request      (read_request),
    .peer_ack          (read_ack),
    .peer_gray_seen    (read_gray_seen),
    .peer_request_seen ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign used_next = write_binary_next - read_binary_seen;

  // The read pointer is decoded a cycle late, which only delays freed space.
  always_ff @(posedge clk_free) begin
    read_binary_seen <= to_binary(read_gray_seen);
  end

  always_ff @(posedge clk_free) begin
    flushed <= write_running_next & ~write_running & ~rst_core;
  end

  always_ff @(posedge clk_free) begin
    if (rst_core) begin
      wr_ready <= 1'b0;
      used     <= 7'd0;
    end else begin
      wr_ready <= write_running & ~write_clear & ~used_next[6];
      used     <= used_next;
    end
  end

  // STORAGE

  logic       read_issue;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [6:0] read_binary;           // bit 6 only tells a full FIFO from an empty one
  /* verilator lint_on UNUSEDSIGNAL */
  logic [63:0] read_data;

  // Both macro clocks pass only the edges that write or read.
  ram_2clk_64x64 #(.GATE_WRITE(1'b1), .GATE_READ(1'b1)) u_ram (
    .test_enable   (scan_en),
    .write_clk     (clk_free),
    .write_gate    (write_enable),
    .write_enable  (write_enable),
    .write_address (write_binary[5:0]),
    .write_data    (wr_data),
    .read_clk      (clk_bb),
    .read_gate     (read_issue),
    .read_enable   (read_issue),
    .read_address  (read_binary[5:0]),
    .read_data     (read_data)
  );

  // READ SIDE

  logic       read_clear;
  logic       read_running;
  logic [6:0] write_gray_seen;
  logic       write_request_seen;

  /* verilator lint_off PINCONNECTEMPTY */
  fifo_side #(.WIDTH(7)) u_read_side (
    .clk               (clk_bb),
    .rst               (rst_bb),
    .enable            (read_issue),
    .binary            (read_binary),
    .binary_next       (),
    .gray              (read_gray),
    .request           (read_request),
    .ack               (read_ack),
    .clear             (read_clear),
    .running_next      (),
    .running           (read_running),
    .peer_gray         (write_gray),
    .peer_request      (write_request),
    .peer_ack          (write_ack),
    .peer_gray_seen    (write_gray_seen),
    .peer_request_seen (write_request_seen)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // PREFETCH

  // Four slots cover the two-cycle read latency, so a read can be issued every cycle
  // without looking at out_ready.
  logic [2:0]  slots_taken;          // queued beats plus reads in flight
  logic        read_pending;
  logic        read_arrived;         // read_data holds a new beat this cycle
  logic [3:0]  queue_valid;
  logic [63:0] queue_data [4];
  logic        pop;

  assign read_issue = read_running & ~rst_bb & ~read_clear & (read_gray != write_gray_seen)
                    & (slots_taken != 3'd4);
  // A core flush hides the queue as soon as its request is seen, ahead of the clear.
  assign out_valid  = queue_valid[0] & ~rst_bb & ~write_request_seen;
  assign out_data   = queue_data[0];
  assign pop        = out_valid & out_ready;

  always_ff @(posedge clk_bb) begin
    if (rst_bb | read_clear) begin
      slots_taken  <= 3'd0;
      read_pending <= 1'b0;
      read_arrived <= 1'b0;
    end else begin
      slots_taken  <= slots_taken + {2'd0, read_issue} - {2'd0, pop};
      read_pending <= read_issue;
      read_arrived <= read_pending;
    end
  end

  logic [3:0]  kept_valid;
  logic [63:0] kept_data [4];
  logic [3:0]  load;

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      if (pop) begin
        kept_valid[slot] = (slot < 3) ? queue_valid[(slot + 1) % 4] : 1'b0;
        kept_data[slot]  = queue_data[(slot + 1) % 4];
      end else begin
        kept_valid[slot] = queue_valid[slot];
        kept_data[slot]  = queue_data[slot];
      end
      load[slot] = read_arrived & ~kept_valid[slot] & ((slot == 0) | kept_valid[(slot + 3) % 4]);
    end
  end

  always_ff @(posedge clk_bb) begin
    if (rst_bb | read_clear) begin
      queue_valid <= 4'd0;
    end else begin
      queue_valid <= kept_valid | load;
    end
  end

  always_ff @(posedge clk_bb) begin
    for (int slot = 0; slot < 4; slot++) begin
      queue_data[slot] <= load[slot] ? read_data : kept_data[slot];
    end
  end

endmodule
