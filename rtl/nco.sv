// Numerically controlled oscillator with a quarter-wave cosine table.
module nco (
  input  logic        clk,              // gated datapath clock
  input  logic        clk_free,
  input  logic        restart,
  input  logic        step,             // a sample takes its phase, never in a restart cycle
  input  logic [15:0] freq,
  output logic [11:0] cos_value,        // two cycles after the step
  output logic [11:0] sin_value,
  output logic [11:0] neg_sin_value
);

  // COS[i] for i = 0 to 64, the first quarter of the 256-entry table
  function automatic logic [10:0] quarter_wave(logic [6:0] index);
    case (index)
      7'd0: quarter_wave = 11'd2047;
      7'd1: quarter_wave = 11'd2046;
      7'd2: quarter_wave = 11'd2045;
      7'd3: quarter_wave = 11'd2041;
      7'd4: quarter_wave = 11'd2037;
      7'd5: quarter_wave = 11'd2032;
      7'd6: quarter_wave = 11'd2025;
      7'd7: quarter_wave = 11'd2017;
      7'd8: quarter_wave = 11'd2008;
      7'd9: quarter_wave = 11'd1997;
      7'd10: quarter_wave = 11'd1986;
      7'd11: quarter_wave = 11'd1973;
      7'd12: quarter_wave = 11'd1959;
      7'd13: quarter_wave = 11'd1944;
      7'd14: quarter_wave = 11'd1927;
      7'd15: quarter_wave = 11'd1910;
      7'd16: quarter_wave = 11'd1891;
      7'd17: quarter_wave = 11'd1871;
      7'd18: quarter_wave = 11'd1850;
      7'd19: quarter_wave = 11'd1828;
      7'd20: quarter_wave = 11'd1805;
      7'd21: quarter_wave = 11'd1781;
      7'd22: quarter_wave = 11'd1756;
      7'd23: quarter_wave = 11'd1729;
      7'd24: quarter_wave = 11'd1702;
      7'd25: quarter_wave = 11'd1674;
      7'd26: quarter_wave = 11'd1644;
      7'd27: quarter_wave = 11'd1614;
      7'd28: quarter_wave = 11'd1582;
      7'd29: quarter_wave = 11'd1550;
      7'd30: quarter_wave = 11'd1517;
      7'd31: quarter_wave = 11'd1483;
      7'd32: quarter_wave = 11'd1447;
      7'd33: quarter_wave = 11'd1411;
      7'd34: quarter_wave = 11'd1375;
      7'd35: quarter_wave = 11'd1337;
      7'd36: quarter_wave = 11'd1299;
      7'd37: quarter_wave = 11'd1259;
      7'd38: quarter_wave = 11'd1219;
      7'd39: quarter_wave = 11'd1179;
      7'd40: quarter_wave = 11'd1137;
      7'd41: quarter_wave = 11'd1095;
      7'd42: quarter_wave = 11'd1052;
      7'd43: quarter_wave = 11'd1009;
      7'd44: quarter_wave = 11'd965;
      7'd45: quarter_wave = 11'd920;
      7'd46: quarter_wave = 11'd875;
      7'd47: quarter_wave = 11'd830;
      7'd48: quarter_wave = 11'd783;
      7'd49: quarter_wave = 11'd737;
      7'd50: quarter_wave = 11'd690;
      7'd51: quarter_wave = 11'd642;
      7'd52: quarter_wave = 11'd594;
      7'd53: quarter_wave = 11'd546;
      7'd54: quarter_wave = 11'd497;
      7'd55: quarter_wave = 11'd449;
      7'd56: quarter_wave = 11'd399;
      7'd57: quarter_wave = 11'd350;
      7'd58: quarter_wave = 11'd300;
      7'd59: quarter_wave = 11'd251;
      7'd60: quarter_wave = 11'd201;
      7'd61: quarter_wave = 11'd151;
      7'd62: quarter_wave = 11'd100;
      7'd63: quarter_wave = 11'd50;
      7'd64: quarter_wave = 11'd0;
      default: quarter_wave = 11'd0;
    endcase
  endfunction

  // PHASE
  logic [15:0] phase;                   // phase of the next sample
  logic fresh;
  logic [15:0] current;

  assign current = fresh ? 16'd0 : phase;

  always_ff @(posedge clk_free) begin
    if (restart)
      fresh <= 1'b1;
    else if (step)
      fresh <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (step)
      phase <= current + freq;
  end

  // TABLE LOOKUP
  // Both quarter-wave reads are indexed by the low six bits directly, so
  // the mirrored read 64 - r needs no subtractor.
  logic [1:0] quadrant;
  logic [5:0] offset;
  logic [10:0] near;
  logic [10:0] far;
  logic [10:0] cos_magnitude;
  logic [10:0] sin_magnitude;
  logic [11:0] cos_signed;
  logic [11:0] sin_signed;
  logic [11:0] sin_negated;

  assign quadrant = current[15:14];
  assign offset = current[13:8];

  always_comb begin
    near = '0;
    far = '0;
    for (int r = 0; r < 64; r++) begin
      if (offset == 6'(r)) begin
        near = quarter_wave(7'(r));
        far = quarter_wave(7'(64 - r));
      end
    end
  end

  // Sign and quadrant are applied one cycle after the table read, so the
  // lookup takes two register stages.
  logic [1:0] quadrant_read;
  logic [10:0] near_read;
  logic [10:0] far_read;

  always_ff @(posedge clk) begin
    quadrant_read <= quadrant;
    near_read <= near;
    far_read <= far;
  end

  assign cos_magnitude = quadrant_read[0] ? far_read : near_read;
  assign sin_magnitude = quadrant_read[0] ? near_read : far_read;
  assign cos_signed = quadrant_read[1] ^ quadrant_read[0] ? -{1'b0, cos_magnitude} : {1'b0, cos_magnitude};
  assign sin_signed = quadrant_read[1] ? -{1'b0, sin_magnitude} : {1'b0, sin_magnitude};
  assign sin_negated = quadrant_read[1] ? {1'b0, sin_magnitude} : -{1'b0, sin_magnitude};

  always_ff @(posedge clk) begin
    cos_value <= cos_signed;
    sin_value <= sin_signed;
    neg_sin_value <= sin_negated;
  end

endmodule
