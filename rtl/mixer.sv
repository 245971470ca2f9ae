// Complex mixer that multiplies the full-band stream by exp(-j theta).
module mixer (
  input  logic        clk,              // gated datapath clock
  input  logic        clk_free,
  input  logic        restart,
  input  logic        in_valid_next,
  input  logic        in_valid,
  input  logic [11:0] in_i,
  input  logic [11:0] in_q,
  input  logic [11:0] cos_value,        // two cycles after in_valid
  input  logic [11:0] sin_value,
  input  logic [11:0] neg_sin_value,
  output logic        active_next,      // datapath registers load at the next edge
  output logic        out_valid_next,
  output logic        out_valid,
  output logic        out_first,
  output logic [11:0] out_i,
  output logic [11:0] out_q
);

  // TREE SHAPE
  // Two Baugh-Wooley products of 12 rows each and one constant row. The table
  // never exceeds 2047 in magnitude, so both sums fit in 24 bits.
  localparam int WIDTH = 24;
  localparam int ROWS = 25;

  // Baugh-Wooley correction of both products and the rounding half
  localparam logic [WIDTH-1:0] OFFSET = WIDTH'(2 * ((1 << 12) - (1 << 23)) + (1 << 10));

  function automatic int level_rows(int level);
    int count;
    count = ROWS;
    for (int l = 0; l < level; l++)
      count = 2 * (count / 3) + count % 3;
    return count;
  endfunction

  function automatic int level_total();
    int levels;
    levels = 0;
    for (int l = 0; l < 32; l++)
      if (level_rows(l) > 2)
        levels = l + 1;
    return levels;
  endfunction

  localparam int LEVELS = level_total();
  // The tree register sits three levels before the end, where six rows remain, so that the partial
  // products and their first four levels fit the 833 ps grade; the last three levels, the final
  // addition and the saturation follow it.
  localparam int SPLIT = LEVELS - 3;                  // carry-save levels before the tree register
  localparam int SPLIT_ROWS = level_rows(SPLIT);

  // CONTROL
  logic started;
  logic take;
  logic wait_valid;
  logic wait_first;
  logic input_valid;
  logic input_first;
  logic tree_valid;
  logic tree_first;

  assign take = in_valid & ~restart;

  always_ff @(posedge clk_free) begin
    if (restart) begin
      started <= in_valid;
      wait_valid <= in_valid;
      wait_first <= in_valid;
      input_valid <= 1'b0;
      input_first <= 1'b0;
      tree_valid <= 1'b0;
      tree_first <= 1'b0;
      out_valid <= 1'b0;
      out_first <= 1'b0;
    end else begin
      if (take)
        started <= 1'b1;
      wait_valid <= take;
      wait_first <= take & ~started;
      input_valid <= wait_valid;
      input_first <= wait_first;
      tree_valid <= input_valid;
      tree_first <= input_first;
      out_valid <= tree_valid;
      out_first <= tree_first;
    end
  end

  assign out_valid_next = tree_valid & ~restart;
  assign active_next = in_valid_next | in_valid | wait_valid | input_valid;

  // INPUT REGISTERS
  // The sample waits one cycle for the two-stage table lookup.
  logic [11:0] wait_i;
  logic [11:0] wait_q;
  logic [11:0] sample_i;
  logic [11:0] sample_q;

  always_ff @(posedge clk) begin
    wait_i <= in_i;
    wait_q <= in_q;
    sample_i <= wait_i;
    sample_q <= wait_q;
  end

  // DATAPATH
  // Output 0 is I cos + Q sin, output 1 is Q cos - I sin.
  for (genvar ch = 0; ch < 2; ch++) begin : channel
    logic [11:0] multiplicand [2];
    logic [11:0] multiplier [2];
    logic [WIDTH-1:0] row [ROWS];
    logic [WIDTH-1:0] tree [SPLIT_ROWS];
    logic [12:0] rounded;
    logic [10:0] unused_fraction;
    logic [11:0] result;

    assign multiplicand[0] = ch == 0 ? sample_i : sample_q;
    assign multiplier[0] = cos_value;
    assign multiplicand[1] = ch == 0 ? sample_q : sample_i;
    assign multiplier[1] = ch == 0 ? sin_value : neg_sin_value;

    // Partial products
    for (genvar p = 0; p < 2; p++) begin : product
      logic [11:0] a;
      logic [11:0] b;
      assign a = multiplicand[p];
      assign b = multiplier[p];
      for (genvar j = 0; j < 11; j++) begin : partial
        assign row[12 * p + j] = WIDTH'({~(a[11] & b[j]), a[10:0] & {11{b[j]}}}) << j;
      end
      assign row[12 * p + 11] = WIDTH'({a[11] & b[11], ~(a[10:0] & {11{b[11]}})}) << 11;
    end
    assign row[24] = OFFSET;

    // Carry-save tree, registered after SPLIT levels
    for (genvar l = 0; l < LEVELS; l++) begin : level
      localparam int COUNT = level_rows(l);
      localparam int GROUPS = COUNT / 3;
      logic [WIDTH-1:0] source [COUNT];
      logic [WIDTH-1:0] reduced [level_rows(l + 1)];

      for (genvar s = 0; s < COUNT; s++) begin : pick
        if (l == 0) begin : first
          assign source[s] = row[s];
        end else if (l == SPLIT) begin : registered
          assign source[s] = tree[s];
        end else begin : direct
          assign source[s] = level[l - 1].reduced[s];
        end
      end

      for (genvar g = 0; g < GROUPS; g++) begin : compress
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;
        logic [WIDTH-2:0] carry;
        assign a = source[3 * g];
        assign b = source[3 * g + 1];
        assign c = source[3 * g + 2];
        assign carry = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]);
        assign reduced[2 * g] = a ^ b ^ c;
        assign reduced[2 * g + 1] = {carry, 1'b0};
      end

      for (genvar r = 0; r < COUNT % 3; r++) begin : pass
        assign reduced[2 * GROUPS + r] = source[3 * GROUPS + r];
      end
    end

    always_ff @(posedge clk) begin
      for (int s = 0; s < SPLIT_ROWS; s++)
        tree[s] <= level[SPLIT - 1].reduced[s];
    end

    // Final addition, rounding and saturation
    assign {rounded, unused_fraction} = level[LEVELS - 1].reduced[0] + level[LEVELS - 1].reduced[1];

    always_ff @(posedge clk) begin
      if (rounded[12] == rounded[11])
        result <= rounded[11:0];
      else
        result <= {rounded[12], {11{~rounded[12]}}};
    end
  end

  assign out_i = channel[0].result;
  assign out_q = channel[1].result;

endmodule
