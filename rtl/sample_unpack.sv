// Splits input FIFO words into a stream of one sample a cycle, oldest first.
module sample_unpack (
  input  logic        clk_free,
  input  logic        rst_core,
  input  logic        fifo_available,
  input  logic        fifo_available_next,
  output logic        fifo_read,
  output logic        fifo_read_gate,  // fifo_read of the next cycle
  input  logic [96:0] fifo_data,      // two cycles after fifo_read
  output logic        smp_valid,
  output logic        smp_valid_next,
  output logic [11:0] smp_i,
  output logic [11:0] smp_q,
  output logic        smp_first
);

  // READ PACING

  logic [1:0] read_spacing;
  logic       read_pending;
  logic       word_arrived;           // fifo_data holds a new word this cycle

  assign fifo_read = fifo_available & (read_spacing == 2'd0) & ~rst_core;

  // One word every fourth cycle lets its four samples leave before the next word lands.
  always_ff @(posedge clk_free) begin
    if (rst_core) begin
      read_spacing <= 2'd0;
    end else if (fifo_read) begin
      read_spacing <= 2'd3;
    end else if (read_spacing != 2'd0) begin
      read_spacing <= read_spacing - 2'd1;
    end
  end

  // READ CLOCK GATE
  // A read at the next edge needs the word flag then and the spacing down to 0, which it reaches from 1
  // or stays at. The flag's next value is low in the cycle of a read and in reset.
  always_ff @(posedge clk_free) begin
    fifo_read_gate <= fifo_available_next & ~read_spacing[1];
  end

  always_ff @(posedge clk_free) begin
    if (rst_core) begin
      read_pending <= 1'b0;
      word_arrived <= 1'b0;
    end else begin
      read_pending <= fifo_read;
      word_arrived <= read_pending;
    end
  end

  // SAMPLE SELECT

  logic [3:1] lane;                   // sample k of the word is selected next
  logic [23:0] sample;

  always_ff @(posedge clk_free) begin
    if (rst_core) begin
      lane <= 3'd0;
    end else begin
      lane <= {lane[2:1], word_arrived};
    end
  end

  assign sample = ({24{word_arrived}} & fifo_data[23:0])
                | ({24{lane[1]}}      & fifo_data[47:24])
                | ({24{lane[2]}}      & fifo_data[71:48])
                | ({24{lane[3]}}      & fifo_data[95:72]);

  assign smp_valid_next = ~rst_core & (word_arrived | (|lane));

  // OUTPUT

  always_ff @(posedge clk_free) begin
    if (rst_core) begin
      smp_valid <= 1'b0;
      smp_first <= 1'b0;
    end else begin
      smp_valid <= smp_valid_next;
      smp_first <= word_arrived & fifo_data[96];
    end
  end

  always_ff @(posedge clk_free) begin
    smp_i <= sample[11:0];
    smp_q <= sample[23:12];
  end

endmodule
