// Two-clock flop FIFO of four configuration words from the baseband to the core.
module cfg_fifo (
  input  logic        clk_bb,
  input  logic        rst_bb,
  input  logic        wr_valid,
  input  logic [32:0] wr_data,
  output logic        wr_ready,
  output logic        wr_flushing,

  input  logic        clk_free,
  input  logic        rst_core,
  output logic        rd_valid,
  output logic [32:0] rd_data,
  input  logic        rd_ready
);

  function automatic logic [2:0] to_binary(input logic [2:0] gray);
    return {gray[2], gray[2] ^ gray[1], gray[2] ^ gray[1] ^ gray[0]};
  endfunction

  // WRITE SIDE

  logic [32:0] storage [4];
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0]  write_binary;         // bit 2 only tells a full FIFO from an empty one
  /* verilator lint_on UNUSEDSIGNAL */
  logic [2:0]  write_binary_next;
  logic [2:0]  write_gray;
  logic        write_request;
  logic        write_ack;
  logic        write_clear;
  logic        write_running;
  logic        write_open;
  logic [2:0]  read_gray;
  logic        read_request;
  logic        read_ack;
  logic [2:0]  read_gray_seen;
  logic        read_request_seen;
  logic        write_enable;
  logic [2:0]  read_binary_seen;
  logic        full_next;

  assign write_enable = wr_valid & wr_ready & ~write_clear;

  /* verilator lint_off PINCONNECTEMPTY */
  fifo_side #(.WIDTH(3), .GRAY_EVERY_CYCLE(1'b1)) u_write_side (
    .clk               (clk_bb),
    .rst               (rst_bb),
    .enable            (write_enable),
    .binary            (write_binary),
    .binary_next       (write_binary_next),
    .gray              (write_gray),
    .request           (write_request),
    .ack               (write_ack),
    .clear             (write_clear),
    .running_next      (),
    .running           (write_running),
    .peer_gray         (read_gray),
    .peer_request      (read_request),
    .peer_ack          (read_ack),
    .peer_gray_seen    (read_gray_seen),
    .peer_request_seen (read_request_seen)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign read_binary_seen = to_binary(read_gray_seen);
  assign full_next        = write_binary_next == {~read_binary_seen[2], read_binary_seen[1:0]};

  always_ff @(posedge clk_bb) begin
    if (write_enable) begin
      storage[write_binary[1:0]] <= wr_data;
    end
  end

  assign wr_flushing = ~write_running;

  always_ff @(posedge clk_bb) begin
    if (rst_bb) begin
      write_open <= 1'b0;
    end else begin
      write_open <= write_running & ~write_clear & ~full_next;
    end
  end

  // The core's flush request closes the port in the cycle it leaves the synchronizer, not one register
  // later, so that cfg_ready falls within three baseband cycles of a core reset.
  assign wr_ready = write_open & ~read_request_seen;

  // READ SIDE

  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0] read_binary;           // bit 2 only tells a full FIFO from an empty one
  /* verilator lint_on UNUSEDSIGNAL */
  logic       read_clear;
  logic       read_running;
  logic [2:0] write_gray_seen;
  logic       read_load;

  /* verilator lint_off PINCONNECTEMPTY */
  fifo_side #(.WIDTH(3)) u_read_side (
    .clk               (clk_free),
    .rst               (rst_core),
    .enable            (read_load),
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
    .peer_request_seen ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // The word is taken from storage only once the synchronized write pointer shows it.
  assign read_load = read_running & ~rst_core & ~read_clear & (read_gray != write_gray_seen)
                   & (~rd_valid | rd_ready);

  // OUTPUT WORD

  always_ff @(posedge clk_free) begin
    if (rst_core | read_clear) begin
      rd_valid <= 1'b0;
    end else if (read_load) begin
      rd_valid <= 1'b1;
    end else if (rd_ready) begin
      rd_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_free) begin
    if (read_load) begin
      rd_data <= storage[read_binary[1:0]];
    end
  end

endmodule
