// Pointer, peer synchronizers and flush handshake of one side of a two-clock FIFO.
module fifo_side #(
  parameter int WIDTH            = 7,
  parameter bit GRAY_EVERY_CYCLE = 1'b0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             enable,             // moves the pointer unless the flush clears it
  output logic [WIDTH-1:0] binary,
  output logic [WIDTH-1:0] binary_next,
  output logic [WIDTH-1:0] gray,
  output logic             request,
  output logic             ack,
  output logic             clear,
  output logic             running_next,
  output logic             running,

  input  logic [WIDTH-1:0] peer_gray,          // peer's clock
  input  logic             peer_request,
  input  logic             peer_ack,
  output logic [WIDTH-1:0] peer_gray_seen,
  output logic             peer_request_seen
);

  function automatic logic [WIDTH-1:0] to_gray(input logic [WIDTH-1:0] value);
    return value ^ (value >> 1);
  endfunction

  // PEER SYNCHRONIZERS

  logic peer_ack_seen;

  sync_2ff #(.WIDTH(WIDTH)) u_peer_gray_sync (
    .clk      (clk),
    .async_in (peer_gray),
    .sync_out (peer_gray_seen)
  );

  sync_2ff #(.WIDTH(2)) u_peer_flush_sync (
    .clk      (clk),
    .async_in ({peer_request, peer_ack}),
    .sync_out ({peer_request_seen, peer_ack_seen})
  );

  // POINTER

  logic gray_load;

  assign clear = peer_request_seen | (request & peer_ack_seen);

  always_comb begin
    binary_next = binary;
    if (clear) begin
      binary_next = '0;
    end else if (enable) begin
      binary_next = binary + 1'b1;
    end
  end

  // Pointers are held through reset and cleared only by the flush handshake. Sides whose next pointer
  // feeds other logic recode the Gray pointer from it in every cycle, the others only when the pointer
  // moves. The two differ only from power-up to the first flush, so each side keeps its own form.
  assign gray_load = GRAY_EVERY_CYCLE | clear | enable;

  always_ff @(posedge clk) begin
    binary <= binary_next;
    if (gray_load) begin
      gray <= to_gray(binary_next);
    end
  end

  // FLUSH HANDSHAKE

  logic pointers_zero;

  assign pointers_zero = (gray == '0) & (peer_gray_seen == '0);
  assign running_next  = ~rst & ~request & ~ack & ~peer_request_seen & ~peer_ack_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      request <= 1'b1;
    end else if (peer_ack_seen & pointers_zero) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (peer_request_seen) begin
      ack <= 1'b1;
    end else if (pointers_zero) begin
      ack <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    running <= running_next;
  end

endmodule
