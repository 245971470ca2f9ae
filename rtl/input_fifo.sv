// Two-clock FIFO from the converter capture to the core, 64 words of 97 bits.
module input_fifo (
  input  logic        clk_adc,
  input  logic        rst_adc,
  input  logic        wr_valid,
  input  logic [95:0] wr_data,

  input  logic        clk_free,
  input  logic        rst_core,
  output logic        rd_available,
  input  logic        rd_enable,
  output logic [96:0] rd_data        // two cycles after rd_enable
);

  function automatic logic [6:0] to_gray(input logic [6:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  // WRITE SIDE

  logic [6:0] write_binary;
  logic [6:0] write_gray;
  logic       write_request;
  logic       write_ack;
  logic       write_running;
  logic       write_disc;            // next word written starts a discontinuity
  logic [6:0] read_gray;
  logic [6:0] read_binary;
  logic       read_request;
  logic       read_ack;

  logic [6:0] read_gray_seen;
  logic       read_request_seen;
  logic       read_ack_seen;

  sync_2ff #(.WIDTH(7)) u_read_gray_sync (
    .clk      (clk_adc),
    .async_in (read_gray),
    .sync_out (read_gray_seen)
  );

  sync_2ff #(.WIDTH(2)) u_read_flush_sync (
    .clk      (clk_adc),
    .async_in ({read_request, read_ack}),
    .sync_out ({read_request_seen, read_ack_seen})
  );

  logic write_clear;
  logic write_pointers_zero;
  logic write_full;
  logic write_enable;

  assign write_clear         = read_request_seen | (write_request & read_ack_seen);
  assign write_pointers_zero = (write_gray == 7'd0) & (read_gray_seen == 7'd0);
  assign write_full          = write_gray == {~read_gray_seen[6:5], read_gray_seen[4:0]};
  assign write_enable        = wr_valid & write_running & ~rst_adc & ~write_clear & ~write_full;

  // Pointers are held through reset and cleared only by the flush handshake.
  always_ff @(posedge clk_adc) begin
    if (write_clear) begin
      write_binary <= 7'd0;
      write_gray   <= 7'd0;
    end else if (write_enable) begin
      write_binary <= write_binary + 7'd1;
      write_gray   <= to_gray(write_binary + 7'd1);
    end
  end

  // flush handshake
  always_ff @(posedge clk_adc) begin
    if (rst_adc) begin
      write_request <= 1'b1;
    end else if (read_ack_seen & write_pointers_zero) begin
      write_request <= 1'b0;
    end
  end

  always_ff @(posedge clk_adc) begin
    if (read_request_seen) begin
      write_ack <= 1'b1;
    end else if (write_pointers_zero) begin
      write_ack <= 1'b0;
    end
  end

  always_ff @(posedge clk_adc) begin
    write_running <= ~rst_adc & ~write_request & ~write_ack & ~read_request_seen & ~read_ack_seen;
  end

  always_ff @(posedge clk_adc) begin
    if (write_enable) begin
      write_disc <= 1'b0;
    end else if (rst_adc | ~write_running | write_clear | wr_valid) begin
      write_disc <= 1'b1;
    end
  end

  // STORAGE

  logic [63:0] low_read_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] high_read_data;       // bits 63:33 are unused
  /* verilator lint_on UNUSEDSIGNAL */

  ram_2clk_64x64 u_ram_low (
    .write_clk     (clk_adc),
    .write_enable  (write_enable),
    .write_address (write_binary[5:0]),
    .write_data    (wr_data[63:0]),
    .read_clk      (clk_free),
    .read_enable   (rd_enable),
    .read_address  (read_binary[5:0]),
    .read_data     (low_read_data)
  );

  ram_2clk_64x64 u_ram_high (
    .write_clk     (clk_adc),
    .write_enable  (write_enable),
    .write_address (write_binary[5:0]),
    .write_data    ({31'd0, write_disc, wr_data[95:64]}),
    .read_clk      (clk_free),
    .read_enable   (rd_enable),
    .read_address  (read_binary[5:0]),
    .read_data     (high_read_data)
  );

  assign rd_data = {high_read_data[32:0], low_read_data};

  // READ SIDE

  logic       read_running;

  logic [6:0] write_gray_seen;
  logic       write_request_seen;
  logic       write_ack_seen;

  sync_2ff #(.WIDTH(7)) u_write_gray_sync (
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

  assign read_clear         = write_request_seen | (read_request & write_ack_seen);
  assign read_pointers_zero = (read_gray == 7'd0) & (write_gray_seen == 7'd0);

  // A read issued in the first cycle of a flush still returns a word written before it.
  always_ff @(posedge clk_free) begin
    if (read_clear) begin
      read_binary <= 7'd0;
      read_gray   <= 7'd0;
    end else if (rd_enable) begin
      read_binary <= read_binary + 7'd1;
      read_gray   <= to_gray(read_binary + 7'd1);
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

  // The flag is low for the cycle after a read, so reads are at least two cycles apart.
  always_ff @(posedge clk_free) begin
    rd_available <= read_running & ~rst_core & ~read_clear & ~rd_enable & (read_gray != write_gray_seen);
  end

endmodule
