// Reset synchronizer with asynchronous assertion and synchronous release.
module reset_sync (
  input  logic clk,
  input  logic reset_n,      // asynchronous, active low
  input  logic scan_mode,
  output logic reset         // synchronous, active high
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Scan holds every domain out of reset so that shift and capture see plain flops.
  assign reset = ~(stage2 | scan_mode);

endmodule
