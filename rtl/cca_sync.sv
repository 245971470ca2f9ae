// Clear-channel busy flags moved to the baseband clock.
module cca_sync (
  input  logic       clk_bb,
  input  logic       rst_bb,
  input  logic [7:0] cca_flags,
  output logic [7:0] cca_busy
);

  logic [7:0] flags_seen;
  logic [7:0] busy;

  sync_2ff #(.WIDTH(8)) u_flags_sync (
    .clk      (clk_bb),
    .async_in (cca_flags),
    .sync_out (flags_seen)
  );

  always_ff @(posedge clk_bb) begin
    if (rst_bb) begin
      busy <= 8'd0;
    end else begin
      busy <= flags_seen;
    end
  end

  // The reset asserts without a clock edge, so it also masks the output register.
  assign cca_busy = busy & {8{~rst_bb}};

endmodule
