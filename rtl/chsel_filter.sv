// Multiply-accumulate lane shared in turn by four channel-select filters.
module chsel_filter #(
  parameter int SLOTS    = 6,
  parameter int ACC_BITS = 34
) (
  input  logic                      clk,
  input  logic [3:0]                acc_clk,       // one gated clock for each filter's partial sums
  input  logic signed [11:0]        rot_i,         // stage C registers
  input  logic signed [11:0]        rot_q,
  input  logic signed [15:0]        taps [SLOTS],
  input  logic                      acc_write,     // stage D
  input  logic [3:0]                acc_select,    // filter of the pair, one-hot
  input  logic                      acc_last_phase,
  input  logic [SLOTS-1:0]          acc_zero,
  output logic signed [11:0]        y_i,           // stage F
  output logic signed [11:0]        y_q
);

  localparam logic signed [ACC_BITS-1:0] HALF = ACC_BITS'(1) << 14;

  // STAGE C: HALF PRODUCTS
  // Each product is split on the two 6-bit halves of the sample, and the halves are added
  // into the partial sum in the next stage.
  logic signed [21:0] d_high_i [SLOTS];
  logic signed [21:0] d_low_i  [SLOTS];
  logic signed [21:0] d_high_q [SLOTS];
  logic signed [21:0] d_low_q  [SLOTS];

  always_ff @(posedge clk) begin
    for (int d = 0; d < SLOTS; d++) begin
      d_high_i[d] <= taps[d] * $signed(rot_i[11:6]);
      d_low_i[d]  <= taps[d] * $signed({1'b0, rot_i[5:0]});
      d_high_q[d] <= taps[d] * $signed(rot_q[11:6]);
      d_low_q[d]  <= taps[d] * $signed({1'b0, rot_q[5:0]});
    end
  end

  // STAGE D: PARTIAL SUMS
  // A slot that starts a new output is loaded with one half of the final rounding step,
  // so the output stage only shifts and saturates.
  logic signed [ACC_BITS-1:0] acc_i [4][SLOTS];      // each filter's row, read from its gated registers
  logic signed [ACC_BITS-1:0] acc_q [4][SLOTS];
  logic signed [ACC_BITS-1:0] sum_i [SLOTS];
  logic signed [ACC_BITS-1:0] sum_q [SLOTS];
  logic signed [ACC_BITS-1:0] f_sum_i;
  logic signed [ACC_BITS-1:0] f_sum_q;

  logic signed [ACC_BITS-1:0] held_i [SLOTS];
  logic signed [ACC_BITS-1:0] held_q [SLOTS];

  always_comb begin
    for (int d = 0; d < SLOTS; d++) begin
      held_i[d] = '0;
      held_q[d] = '0;
      for (int f = 0; f < 4; f++) begin
        held_i[d] = held_i[d] | (acc_i[f][d] & {ACC_BITS{acc_select[f]}});
        held_q[d] = held_q[d] | (acc_q[f][d] & {ACC_BITS{acc_select[f]}});
      end
      sum_i[d] = (acc_zero[d] ? HALF : held_i[d])
               + (ACC_BITS'(d_high_i[d]) <<< 6)
               + ACC_BITS'(d_low_i[d]);
      sum_q[d] = (acc_zero[d] ? HALF : held_q[d])
               + (ACC_BITS'(d_high_q[d]) <<< 6)
               + ACC_BITS'(d_low_q[d]);
    end
  end

  // On the last phase slot 0 is complete and every slot moves down by one output.
  for (genvar f = 0; f < 4; f++) begin : row
    logic signed [ACC_BITS-1:0] partial_i [SLOTS];
    logic signed [ACC_BITS-1:0] partial_q [SLOTS];

    always_ff @(posedge acc_clk[f]) begin
      if (acc_write && acc_select[f]) begin
        for (int d = 0; d < SLOTS - 1; d++) begin
          partial_i[d] <= acc_last_phase ? sum_i[d + 1] : sum_i[d];
          partial_q[d] <= acc_last_phase ? sum_q[d + 1] : sum_q[d];
        end
        partial_i[SLOTS-1] <= sum_i[SLOTS-1];
        partial_q[SLOTS-1] <= sum_q[SLOTS-1];
      end
    end

    assign acc_i[f] = partial_i;
    assign acc_q[f] = partial_q;
  end

  always_ff @(posedge clk) begin
    f_sum_i <= sum_i[0];
    f_sum_q <= sum_q[0];
  end

  // STAGE E: SCALE AND SATURATE
  function automatic logic signed [11:0] sat12(input logic signed [ACC_BITS-1:0] value);
    if (value > ACC_BITS'(2047)) begin
      return 12'sd2047;
    end
    if (value < -ACC_BITS'(2048)) begin
      return -12'sd2048;
    end
    return value[11:0];
  endfunction

  always_ff @(posedge clk) begin
    y_i <= sat12(f_sum_i >>> 15);
    y_q <= sat12(f_sum_q >>> 15);
  end

endmodule
