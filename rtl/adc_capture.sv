// Capture register for the converter bus at the west edge.
module adc_capture (
  input  logic        clk_adc,
  input  logic        rst_adc,
  input  logic [95:0] adc_data,
  output logic        capture_valid,
  output logic [95:0] capture_data
);

  always_ff @(posedge clk_adc) begin
    capture_data <= adc_data;
  end

  always_ff @(posedge clk_adc) begin
    if (rst_adc) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= 1'b1;
    end
  end

endmodule
