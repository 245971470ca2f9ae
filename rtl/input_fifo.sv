// Two-clock FIFO from the converter capture to the core, 64 words of 97 bits.
module input_fifo (
  input  logic        clk_adc,
  input  logic        rst_adc,
  input  logic        wr_valid,
  input  logic [95:0] wr_data,

  input  logic        scan_en,

  input  logic        clk_free,
  input  logic        rst_core,
  output logic        rd_available,
  output logic        rd_available_next,
  input  logic        rd_gate,        // a read comes at the next edge, registered by the reader
  input  logic        rd_enable,
  output logic [96:0] rd_data        // two cycles after rd_enable
);

  // WRITE SIDE

  /* verilator lint_off UNUSEDSIGNAL */
  logic [6:0] write_binary;          // bit 6 only tells a full FIFO from an empty one
  /* verilator lint_on UNUSEDSIGNAL */
  logic [6:0] write_gray;
  logic       write_request;
  logic       write_ack;
  logic       write_clear;
  logic       write_running;
  logic       write_disc;            // next word written starts a discontinuity
  /* verilator lint_off UNUSEDSIGNAL */
  logic [6:0] read_binary;           // bit 6 only tells a full FIFO from an empty one
  /* verilator lint_on UNUSEDSIGNAL */
  logic [6:0] read_gray;
  logic       read_request;
  logic       read_ack;
  logic [6:0] read_gray_seen;
  logic       write_full;
  logic       write_enable;

  assign write_full   = write_gray == {~read_gray_seen[6:5], read_gray_seen[4:0]};
  assign write_enable = wr_valid & write_running & ~rst_adc & ~write_clear & ~write_full;

  /* verilator lint_off PINCONNECTEMPTY */
  fifo_side #(.WIDTH(7)) u_write_side (
    .clk               (clk_adc),
    .rst               (rst_adc),
    .enable            (write_enable),
    .binary            (write_binary),
    .binary_next       (),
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
    .peer_request_seen ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  always_ff @(posedge clk_adc) begin
    if (write_enable) begin
      write_disc <= 1'b0;
    end else if (rst_adc | ~write_running | write_clear | wr_valid) begin
      write_disc <= 1'b1;
    end
  end

  // STORAGE

  // The reader predicts each read a cycle ahead, and reset cancels the prediction, so the register
  // files' read clock passes exactly the edges that read.
  logic read_gate;

  assign read_gate = rd_gate & ~rst_core;

  logic [63:0] low_read_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] high_read_data;       // bits 63:33 are unused
  /* verilator lint_on UNUSEDSIGNAL */

  ram_2clk_64x64 #(.GATE_READ(1'b1)) u_ram_low (
    .test_enable   (scan_en),
    .write_clk     (clk_adc),
    .write_gate    (1'b1),
    .write_enable  (write_enable),
    .write_address (write_binary[5:0]),
    .write_data    (wr_data[63:0]),
    .read_clk      (clk_free),
    .read_gate     (read_gate),
    .read_enable   (rd_enable),
    .read_address  (read_binary[5:0]),
    .read_data     (low_read_data)
  );

  ram_2clk_64x64 #(.GATE_READ(1'b1)) u_ram_high (
    .test_enable   (scan_en),
    .write_clk     (clk_adc),
    .write_gate    (1'b1),
    .write_enable  (write_enable),
    .write_address (write_binary[5:0]),
    .write_data    ({31'd0, write_disc, wr_data[95:64]}),
    .read_clk      (clk_free),
    .read_gate     (read_gate),
    .read_enable   (rd_enable),
    .read_address  (read_binary[5:0]),
    .read_data     (high_read_data)
  );

  assign rd_data = {high_read_data[32:0], low_read_data};

  // READ SIDE

  logic       read_clear;
  logic       read_running;
  logic [6:0] write_gray_seen;

  // A read issued in the first cycle of a flush still returns a word written before it.
  /* verilator lint_off PINCONNECTEMPTY */
  fifo_side #(.WIDTH(7)) u_read_side (
    .clk               (clk_free),
    .rst               (rst_core),
    .enable            (rd_enable),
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

  // The flag is low for the cycle after a read, so reads are at least two cycles apart.
  assign rd_available_next = read_running & ~rst_core & ~read_clear & ~rd_enable & (read_gray != write_gray_seen);

  always_ff @(posedge clk_free) begin
    rd_available <= rd_available_next;
  end

endmodule
