`timescale 1ns/1ps
module port_trace_tb;

  rxfe_tb bench ();

  longint unsigned lines = 0;

  // The edge letter is printed with the ports so that two traces can be compared line by line.
  task automatic print_ports(input string edge_name);
    lines++;
    $display("PORTS %s %0.3f %b %h %b %h %h", edge_name, $realtime, bench.out_valid, bench.out_data, bench.cfg_ready,
             bench.cca_busy, bench.scan_out);
  endtask

  // EVERY EDGE OF CLK_BB AND CLK_SCAN
  always @(posedge bench.clk_bb) print_ports("B+");
  always @(negedge bench.clk_bb) print_ports("B-");
  always @(posedge bench.clk_scan) print_ports("S+");
  always @(negedge bench.clk_scan) print_ports("S-");

  final $display("TRACE END %0d lines, scan_mode %b", lines, bench.scan_mode);

endmodule
