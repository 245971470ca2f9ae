// Two-clock 64x64 register file with a registered read port and optional gates on its clocks.
module ram_2clk_64x64 #(
  parameter bit GATE_WRITE = 1'b0,
  parameter bit GATE_READ  = 1'b0
) (
  input  logic        test_enable,
  input  logic        write_clk,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        write_gate,     // the write clock passes the next edge, if gated
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_clk,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        read_gate,      // the read clock passes the next edge, if gated
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data       // two read clock cycles after the read
);

  // MACRO CLOCKS
  logic macro_write_clk;
  logic macro_read_clk;

  if (GATE_WRITE) begin : g_write_gate
    clock_gate u_gate (
      .clk         (write_clk),
      .enable      (write_gate),
      .test_enable (test_enable),
      .gated_clk   (macro_write_clk)
    );
  end else begin : g_write_free
    assign macro_write_clk = write_clk;
  end

  if (GATE_READ) begin : g_read_gate
    clock_gate u_gate (
      .clk         (read_clk),
      .enable      (read_gate),
      .test_enable (test_enable),
      .gated_clk   (macro_read_clk)
    );
  end else begin : g_read_free
    assign macro_read_clk = read_clk;
  end

  // MACRO
  logic [63:0] macro_data;
  logic        read_pending;

  fakeregfile_64x64 u_macro (
    .wclk      (macro_write_clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rclk      (macro_read_clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (macro_data)
  );

  always_ff @(posedge read_clk) begin
    read_pending <= read_enable;
    if (read_pending) begin
      read_data <= macro_data;
    end
  end

endmodule
