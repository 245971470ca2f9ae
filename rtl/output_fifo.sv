// Two-clock FIFO from the core to the baseband output port, 64 beats of 64 bits.
module output_fifo (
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

  function automatic logic [6:0] to_gray(input logic [6:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [6:0] to_binary(input logic [6:0] gray);
    logic [6:0] binary;
    binary[6] = gray[6];
    for (int bit_index = 5; bit_index >= 0; bit_index--) begin
      binary[bit_index] = binary[bit_index + 1] ^ gray[bit_index];
    end
    return binary;
  endfunction

  // WRITE SIDE

  logic [6:0] write_binary;
  logic [6:0] write_gray;
  logic       write_request;
  logic       write_ack;
  logic       write_running;
  logic [6:0] read_gray;
  logic       read_request;
  logic       read_ack;

  logic [6:0] read_gray_seen;
  logic       read_request_seen;
  logic       read_ack_seen;

  sync_2ff #(.WIDTH(7)) u_read_gray_sync (
    .clk      (clk_free),
    .async_in (read_gray),
    .sync_out (read_gray_seen)
  );

  sync_2ff #(.WIDTH(2)) u_read_flush_sync (
    .clk      (clk_free),
    .async_in ({read_request, read_ack}),
    .sync_out ({read_request_seen, read_ack_seen})
  );

  logic       write_clear;
  logic       write_pointers_zero;
  logic       write_enable;
  logic       write_running_next;
  logic [6:0] write_binary_next;
  logic [6:0] read_binary_seen;
  logic [6:0] used_next;

  assign write_clear         = read_request_seen | (write_request & read_ack_seen);
  assign write_pointers_zero = (write_gray == 7'd0) & (read_gray_seen == 7'd0);
  assign write_enable        = wr_valid & wr_ready & ~write_clear;
  assign write_running_next  = ~rst_core & ~write_request & ~write_ack & ~read_request_seen & ~read_ack_seen;

  always_comb begin
    write_binary_next = write_binary;
    if (write_clear) begin
      write_binary_next = 7'd0;
    end else if (write_enable) begin
      write_binary_next = write_binary + 7'd1;
    end
  end

  assign used_next = write_binary_next - read_binary_seen;

  always_ff @(posedge clk_free) begin
    write_binary <= write_binary_next;
    write_gray   <= to_gray(write_binary_next);
  end

  // The read pointer is decoded a cycle late, which only delays freed space.
  always_ff @(posedge clk_free) begin
    read_binary_seen <= to_binary(read_gray_seen);
  end

  // flush handshake
  always_ff @(posedge clk_free) begin
    if (rst_core) begin
      write_request <= 1'b1;
    end else if (read_ack_seen & write_pointers_zero) begin
      write_request <= 1'b0;
    end
  end

  always_ff @(posedge clk_free) begin
    if (read_request_seen) begin
      write_ack <= 1'b1;
    end else if (write_pointers_zero) begin
      write_ack <= 1'b0;
    end
  end

  always_ff @(posedge clk_free) begin
    write_running <= write_running_next;
    flushed       <= write_running_next & ~write_running & ~rst_core;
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
  logic [6:0] read_binary;
  logic [63:0] read_data;

  ram_2clk_64x64 u_ram (
    .write_clk     (clk_free),
    .write_enable  (write_enable),
    .write_address (write_binary[5:0]),
    .write_data    (wr_data),
    .read_clk      (clk_bb),
    .read_enable   (read_issue),
    .read_address  (read_binary[5:0]),
    .read_data     (read_data)
  );

  // READ SIDE

  logic read_running;

  logic [6:0] write_gray_seen;
  logic       write_request_seen;
  logic       write_ack_seen;

  sync_2ff #(.WIDTH(7)) u_write_gray_sync (
    .clk      (clk_bb),
    .async_in (write_gray),
    .sync_out (write_gray_seen)
  );

  sync_2ff #(.WIDTH(2)) u_write_flush_sync (
    .clk      (clk_bb),
    .async_in ({write_request, write_ack}),
    .sync_out ({write_request_seen, write_ack_seen})
  );

  logic read_clear;
  logic read_pointers_zero;

  assign read_clear         = write_request_seen | (read_request & write_ack_seen);
  assign read_pointers_zero = (read_gray == 7'd0) & (write_gray_seen == 7'd0);

  // flush handshake
  always_ff @(posedge clk_bb) begin
    if (rst_bb) begin
      read_request <= 1'b1;
    end else if (write_ack_seen & read_pointers_zero) begin
      read_request <= 1'b0;
    end
  end

  always_ff @(posedge clk_bb) begin
    if (write_request_seen) begin
      read_ack <= 1'b1;
    end else if (read_pointers_zero) begin
      read_ack <= 1'b0;
    end
  end

  always_ff @(posedge clk_bb) begin
    read_running <= ~rst_bb & ~read_request & ~read_ack & ~write_request_seen & ~write_ack_seen;
  end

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
    if (read_clear) begin
      read_binary <= 7'd0;
      read_gray   <= 7'd0;
    end else if (read_issue) begin
      read_binary <= read_binary + 7'd1;
      read_gray   <= to_gray(read_binary + 7'd1);
    end
  end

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
