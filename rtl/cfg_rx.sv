// Configuration word receiver on the baseband clock.
module cfg_rx (
  input  logic        clk_bb,
  input  logic        rst_bb,
  input  logic        cfg_valid,
  input  logic [31:0] cfg_data,
  output logic        cfg_ready,

  output logic        fifo_write,
  output logic [32:0] fifo_data,     // {first word of a packet, word}
  input  logic        fifo_ready,
  input  logic        fifo_flushing
);

  localparam logic [3:0] OPCODE_REPLAY = 4'd2;
  localparam logic [3:0] OPCODE_READ   = 4'd3;

  logic [11:0] words_left;           // payload words still due in this packet
  logic        discard;              // drop the rest of a packet cut by a core reset
  logic        transfer;
  logic        header;
  logic [3:0]  opcode;
  logic [11:0] payload_words;

  assign cfg_ready = fifo_ready & ~rst_bb;
  assign transfer  = cfg_valid & cfg_ready;
  assign header    = words_left == 12'd0;
  assign opcode    = cfg_data[31:28];

  // PACKET COUNT

  always_comb begin
    payload_words = cfg_data[27:16];
    if (opcode == OPCODE_REPLAY || opcode == OPCODE_READ) begin
      payload_words = 12'd0;
    end
  end

  always_ff @(posedge clk_bb) begin
    if (rst_bb) begin
      words_left <= 12'd0;
    end else if (transfer) begin
      words_left <= header ? payload_words : words_left - 12'd1;
    end
  end

  // A flush that the core started means the core lost the packet head, so the rest is
  // still counted but not passed on.
  always_ff @(posedge clk_bb) begin
    if (rst_bb) begin
      discard <= 1'b0;
    end else if (fifo_flushing) begin
      discard <= words_left != 12'd0;
    end else if (transfer & (words_left == 12'd1)) begin
      discard <= 1'b0;
    end
  end

  // OUTPUT

  assign fifo_write = transfer & ~discard;
  assign fifo_data  = {header, cfg_data};

endmodule
