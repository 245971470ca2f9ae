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

  function automatic logic [2:0] to_gray(input logic [2:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [2:0] to_binary(input logic [2:0] gray);
    return {gray[2], gray[2] ^ gray[1], gray[2] ^ gray[1] ^ gray[0]};
  endfunction

  // WRITE SIDE

  logic [32:0] storage [4];
  logic [2:0]  write_binary;
  logic [2:0]  write_gray;
  logic        write_request;
  logic        write_ack;
  logic        write_running;
  logic [2:0]  read_gray;
  logic        read_request;
  logic        read_ack;

  logic [2:0]  read_gray_seen;
  logic        read_request_seen;
  logic        read_ack_seen;

  sync_2ff #(.WIDTH(3)) u_read_gray_sync (
    .clk      (clk_bb),
    .async_in (read_gray),
    .sync_out (read_gray_seen)
  );

  sync_2ff #(.WIDTH(2)) u_read_flush_sync (
    .clk      (clk_bb),
    .async_in ({read_request, read_ack}),
    .sync_out ({read_request_seen, read_ack_seen})
  );

  logic       write_clear;
  logic       write_open;
  logic       write_pointers_zero;
  logic       write_enable;
  logic [2:0] write_binary_next;
  logic [2:0] read_binary_seen;
  logic       full_next;

  assign write_clear         = read_request_seen | (write_request & read_ack_seen);
  assign write_pointers_zero = (write_gray == 3'd0) & (read_gray_seen == 3'd0);
  assign write_enable        = wr_valid & wr_ready & ~write_clear;

  always_comb begin
    write_binary_next = write_binary;
    if (write_clear) begin
      write_binary_next = 3'd0;
    end else if (write_enable) begin
      write_binary_next = write_binary + 3'd1;
    end
  end

  assign read_binary_seen = to_binary(read_gray_seen);
  assign full_next        = write_binary_next == {~read_binary_seen[2], read_binary_seen[1:0]};

  always_ff @(posedge clk_bb) begin
    write_binary <= write_binary_next;
    write_gray   <= to_gray(write_binary_next);
  end

  always_ff @(posedge clk_bb) begin
    if (write_enable) begin
      storage[write_binary[1:0]] <= wr_data;
    end
  end

  // flush handshake
  always_ff @(posedge clk_bb) begin
    if (rst_bb) begin
      write_request <= 1'b1;
    end else if (read_ack_seen & write_pointers_zero) begin
      write_request <= 1'b0;
    end
  end

  always_ff @(posedge clk_bb) begin
    if (read_request_seen) begin
      write_ack <= 1'b1;
    end else if (write_pointers_zero) begin
      write_ack <= 1'b0;
    end
  end

  always_ff @(posedge clk_bb) begin
    write_running <= ~rst_bb & ~write_request & ~write_ack & ~read_request_seen & ~read_ack_seen;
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

  logic [2:0] read_binary;
  logic       read_running;

  logic [2:0] write_gray_seen;
  logic       write_request_seen;
  logic       write_ack_seen;

  sync_2ff #(.WIDTH(3)) u_write_gray_sync (
    .clk      (clk_free),
    .async_in (write_gray),
    .sync_out (write_gray_seen)
  );

  sync_2ff #(.WIDTH(2)) u_write_flush_sync (
    .clk      (clk_free),
    .async_in ({write_request, write_ack}),
    .sync_out ({write_request_seen, write_ack_seen})
  );

  logic read_clear;
  logic read_pointers_zero;
  logic read_load;

  assign read_clear         = write_request_seen | (read_request & write_ack_seen);
  assign read_pointers_zero = (read_gray == 3'd0) & (write_gray_seen == 3'd0);

  // The word is taken from storage only once the synchronized write pointer shows it.
  assign read_load = read_running & ~rst_core & ~read_clear & (read_gray != write_gray_seen)
                   & (~rd_valid | rd_ready);

  always_ff @(posedge clk_free) begin
    if (read_clear) begin
      read_binary <= 3'd0;
      read_gray   <= 3'd0;
    end else if (read_load) begin
      read_binary <= read_binary + 3'd1;
      read_gray   <= to_gray(read_binary + 3'd1);
    end
  end

  // flush handshake
  always_ff @(posedge clk_free) begin
    if (rst_core) begin
      read_request <= 1'b1;
    end else if (write_ack_seen & read_pointers_zero) begin
      read_request <= 1'b0;
    end
  end

  always_ff @(posedge clk_free) begin
    if (write_request_seen) begin
      read_ack <= 1'b1;
    end else if (read_pointers_zero) begin
      read_ack <= 1'b0;
    end
  end

  always_ff @(posedge clk_free) begin
    read_running <= ~rst_core & ~read_request & ~read_ack & ~write_request_seen & ~write_ack_seen;
  end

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
