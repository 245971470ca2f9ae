// Single-port 256x64 SRAM with a registered read port and a gate on its clock.
module ram_sp_256x64 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data      // two cycles after a read
);

  // MACRO CLOCK
  // The macro draws its clock energy at every edge, so its clock passes only the edges it is enabled at.
  logic macro_clk;

  clock_gate g_macro_clock (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (macro_clk)
  );

  // MACRO
  logic [63:0] macro_data;
  logic        read_pending;

  fakeram_256x64 u_macro (
    .clk     (macro_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (macro_data)
  );

  // The macro's clock-to-output is most of a cycle, so its data is registered before any logic.
  always_ff @(posedge clk) begin
    read_pending <= enable & ~write;
    if (read_pending) begin
      read_data <= macro_data;
    end
  end

endmodule
