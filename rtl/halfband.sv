// Decimate-by-two halfband filter with fixed symmetric coefficients.
module halfband #(
  parameter bit BANK_GATES = 1'b1,                    // delay lines behind gates of their own
  parameter int TAPS = 31,
  parameter int COEFF [TAPS] = '{
    -40, 0, 125, 0, -278, 0, 532, 0, -947, 0, 1665, 0, -3211, 0, 10346,
    16384,
    10346, 0, -3211, 0, 1665, 0, -947, 0, 532, 0, -278, 0, 125, 0, -40
  }
) (
  input  logic        clk,              // gated datapath clock
  input  logic        clk_free,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,                  // for the bank gates alone
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        restart,
  input  logic        in_valid_next,
  input  logic        in_valid,
  input  logic [11:0] in_i,
  input  logic [11:0] in_q,
  output logic        active_next,      // datapath registers load at the next edge
  output logic        out_valid_next,
  output logic        out_valid,
  output logic        out_first,
  output logic [11:0] out_i,
  output logic [11:0] out_q
);

  // STRUCTURE
  localparam int CENTER = (TAPS - 1) / 2;
  localparam int PAIRS = (CENTER + 1) / 2;            // taps 0, 2 ... CENTER - 1 and their mirrors
  localparam int ODD_DEPTH = (TAPS - 1) / 2;
  localparam int EVEN_DEPTH = (CENTER + 1) / 2;
  localparam int OPERANDS = PAIRS + 1;                // pre-sums, then the centre sample
  localparam int POSITIONS = 18;

  function automatic bit coefficients_fit();
    bit fit;
    fit = TAPS % 4 == 3;
    for (int k = 0; k < TAPS; k++) begin
      if (COEFF[k] != COEFF[TAPS - 1 - k])
        fit = 0;
      if (k % 2 == 1 && k != CENTER && COEFF[k] != 0)
        fit = 0;
      if (COEFF[k] < -32768 || COEFF[k] > 32767)
        fit = 0;
    end
    return fit;
  endfunction

  function automatic int operand_coeff(int operand);
    return operand < PAIRS ? COEFF[2 * operand] : COEFF[CENTER];
  endfunction

  // Canonical signed digit of a constant at one bit position
  function automatic int csd_digit(int value, int position);
    int magnitude;
    int digit;
    magnitude = value < 0 ? -value : value;
    digit = 0;
    for (int p = 0; p <= position; p++) begin
      digit = magnitude % 2 == 0 ? 0 : 2 - magnitude % 4;
      magnitude = (magnitude - digit) / 2;
    end
    return value < 0 ? -digit : digit;
  endfunction

  function automatic int term_count();
    int count;
    count = 0;
    for (int o = 0; o < OPERANDS; o++)
      for (int p = 0; p < POSITIONS; p++)
        if (csd_digit(operand_coeff(o), p) != 0)
          count++;
    return count;
  endfunction

  // Operand and bit position of a term, packed as operand * POSITIONS + position
  function automatic int term_slot(int term);
    int index;
    int slot;
    index = 0;
    slot = 0;
    for (int o = 0; o < OPERANDS; o++)
      for (int p = 0; p < POSITIONS; p++)
        if (csd_digit(operand_coeff(o), p) != 0) begin
          if (index == term)
            slot = o * POSITIONS + p;
          index++;
        end
    return slot;
  endfunction

  localparam int TERMS = term_count();
  localparam int ROWS = TERMS + 1;                    // terms and one constant

  function automatic int tree_width();
    longint bound;
    bound = 64'd1 << 14;
    for (int k = 0; k < TAPS; k++)
      bound += 2048 * (COEFF[k] < 0 ? -longint'(COEFF[k]) : longint'(COEFF[k]));
    return $clog2(bound + 1) + 1;
  endfunction

  localparam int WIDTH = tree_width();

  // Every 13-bit operand enters the tree with its sign bit flipped, which makes
  // it non-negative. The sign corrections, the +1 of each negated term and the
  // rounding half are gathered into this one constant row.
  function automatic longint offset_value();
    longint total;
    int digit;
    total = 64'd1 << 14;
    for (int o = 0; o < OPERANDS; o++)
      for (int p = 0; p < POSITIONS; p++) begin
        digit = csd_digit(operand_coeff(o), p);
        if (digit > 0)
          total -= longint'(4096) << p;
        if (digit < 0)
          total -= longint'(4095) << p;
      end
    return total;
  endfunction

  localparam longint OFFSET_VALUE = offset_value();
  localparam logic [WIDTH-1:0] OFFSET = OFFSET_VALUE[WIDTH-1:0];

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
  localparam int SPLIT = LEVELS - 2;                  // carry-save levels before the tree register
  localparam int SPLIT_ROWS = level_rows(SPLIT);

  if (!coefficients_fit() || SPLIT < 1) begin : bad_coefficients
    $error("halfband needs 4k+3 symmetric taps with zero odd taps besides the centre");
  end

  // CONTROL
  logic odd_next;                                     // next input has an odd index
  logic fresh;                                        // delay lines still hold samples from before the restart
  logic started;
  logic take_odd;
  logic clear_lines;
  logic pre_valid;
  logic pre_first;
  logic tree_valid;
  logic tree_first;

  assign take_odd = in_valid & odd_next & ~restart;
  assign clear_lines = fresh | restart;

  always_ff @(posedge clk_free) begin
    if (restart) begin
      odd_next <= in_valid;
      fresh <= ~in_valid;
      started <= 1'b0;
      pre_valid <= 1'b0;
      pre_first <= 1'b0;
      tree_valid <= 1'b0;
      tree_first <= 1'b0;
      out_valid <= 1'b0;
      out_first <= 1'b0;
    end else begin
      if (in_valid) begin
        odd_next <= ~odd_next;
        fresh <= 1'b0;
      end
      if (take_odd)
        started <= 1'b1;
      pre_valid <= take_odd;
      pre_first <= take_odd & ~started;
      tree_valid <= pre_valid;
      tree_first <= pre_first;
      out_valid <= tree_valid;
      out_first <= tree_first;
    end
  end

  assign out_valid_next = tree_valid & ~restart;
  assign active_next = in_valid_next | take_odd | pre_valid;

  // DELAY LINE GATES
  // The odd line loads at an input with odd_next or fresh set, the even line at one with odd_next clear or
  // fresh set. Each enable register takes that condition of the next edge, from the next values of
  // odd_next and fresh. A stage input is never valid in a restart cycle, except HB1's first sample, so
  // HB1 keeps its lines on the stage clock.
  logic clk_odd;
  logic clk_even;

  if (BANK_GATES) begin : banks
    logic odd_next_next;
    logic fresh_next;
    logic odd_gate_enable;
    logic even_gate_enable;

    always_comb begin
      odd_next_next = odd_next;
      fresh_next = fresh;
      if (restart) begin
        odd_next_next = in_valid;
        fresh_next = ~in_valid;
      end else if (in_valid) begin
        odd_next_next = ~odd_next;
        fresh_next = 1'b0;
      end
    end

    always_ff @(posedge clk_free) begin
      odd_gate_enable  <= in_valid_next & (fresh_next | odd_next_next);
      even_gate_enable <= in_valid_next & (fresh_next | ~odd_next_next);
    end

    clock_gate gb_odd (
      .clk         (clk),
      .enable      (odd_gate_enable),
      .test_enable (scan_en),
      .gated_clk   (clk_odd)
    );

    clock_gate gb_even (
      .clk         (clk),
      .enable      (even_gate_enable),
      .test_enable (scan_en),
      .gated_clk   (clk_even)
    );

  end else begin : no_banks
    assign clk_odd = clk;
    assign clk_even = clk;
  end

  // DATAPATH
  for (genvar ch = 0; ch < 2; ch++) begin : channel
    logic [11:0] sample;
    logic [11:0] odd_line [ODD_DEPTH];
    logic [11:0] even_line [EVEN_DEPTH];
    logic [12:0] pre_sum [PAIRS];
    logic [12:0] centre;
    logic [12:0] operand [OPERANDS];
    logic [WIDTH-1:0] row [ROWS];
    logic [WIDTH-1:0] tree [SPLIT_ROWS];
    logic [WIDTH-16:0] rounded;
    logic [14:0] unused_fraction;
    logic [11:0] result;

    assign sample = ch == 0 ? in_i : in_q;

    // Delay lines
    always_ff @(posedge clk_odd) begin
      if (in_valid) begin
        if (clear_lines) begin
          for (int e = 0; e < ODD_DEPTH; e++)
            odd_line[e] <= '0;
        end else if (odd_next) begin
          odd_line[0] <= sample;
          for (int e = 1; e < ODD_DEPTH; e++)
            odd_line[e] <= odd_line[e - 1];
        end
      end
    end

    always_ff @(posedge clk_even) begin
      if (in_valid) begin
        if (clear_lines) begin
          for (int e = 1; e < EVEN_DEPTH; e++)
            even_line[e] <= '0;
          even_line[0] <= sample;
        end else if (!odd_next) begin
          even_line[0] <= sample;
          for (int e = 1; e < EVEN_DEPTH; e++)
            even_line[e] <= even_line[e - 1];
        end
      end
    end

    // Symmetric pre-addition
    always_ff @(posedge clk) begin
      pre_sum[0] <= {sample[11], sample} + {odd_line[ODD_DEPTH - 1][11], odd_line[ODD_DEPTH - 1]};
      for (int p = 1; p < PAIRS; p++)
        pre_sum[p] <= {odd_line[p - 1][11], odd_line[p - 1]}
                    + {odd_line[ODD_DEPTH - 1 - p][11], odd_line[ODD_DEPTH - 1 - p]};
      centre <= {even_line[EVEN_DEPTH - 1][11], even_line[EVEN_DEPTH - 1]};
    end

    // Shifted operands, one per nonzero signed digit
    for (genvar o = 0; o < PAIRS; o++) begin : pair
      assign operand[o] = pre_sum[o];
    end
    assign operand[PAIRS] = centre;

    for (genvar t = 0; t < TERMS; t++) begin : term
      localparam int SOURCE = term_slot(t) / POSITIONS;
      localparam int SHIFT = term_slot(t) % POSITIONS;
      logic [12:0] biased;
      if (csd_digit(operand_coeff(SOURCE), SHIFT) < 0) begin : negative
        assign biased = {operand[SOURCE][12], ~operand[SOURCE][11:0]};
      end else begin : positive
        assign biased = {~operand[SOURCE][12], operand[SOURCE][11:0]};
      end
      assign row[t] = WIDTH'(biased) << SHIFT;
    end
    assign row[TERMS] = OFFSET;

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
      if (rounded[WIDTH-16:11] == '0 || rounded[WIDTH-16:11] == '1)
        result <= rounded[11:0];
      else
        result <= {rounded[WIDTH-16], {11{~rounded[WIDTH-16]}}};
    end
  end

  assign out_i = channel[0].result;
  assign out_q = channel[1].result;

endmodule
