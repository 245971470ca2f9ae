// Clear-channel busy flags moved to the baseband clock.
module cca_sync (
  input  logic       clk_bb,
  input  logic       rst_bb,
  input  logic [7:0] cca_flags,
  output logic [7:0] cca_busy
);

  logic [7:0] flags_seen;

  sync_2ff #(.WIDTH(8)) u_flags_sync (
    .clk      (clk_bb),
    .async_in (cca_flags),
    .sync_out (flags_seen)
  );

  // The flags drive the port straight from the synchronizer, because a core reset clears them and
  // cca_busy must fall with cfg_ready, within three baseband cycles. The reset asserts without a
  // clock edge, so it masks the port.
  assign cca_busy = flags_seen & {8{~rst_bb}};

endmodule
