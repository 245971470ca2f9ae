`timescale 1ns/1ps
// Bank loads against bank gate pulses at each clk_core edge, bound into the gate-count bench.
module bank_load_check #(
  parameter int BANKS = 14
);

  // The pulses alone cannot show an enable that comes an edge late, so each bank's own load condition,
  // read from the RTL, must also find its gate passing the edge. The taps' reset load is left out, because
  // it repeats at every edge of the reset and g_chsel itself opens only at the second.
  // The load conditions are RTL signals that a flattened netlist lacks, so only the RTL runs of the
  // gate-count bench may read this file.
  wire [BANKS-1:0] bank_loads = {
    hb_even_load(rxfe_gate_tb.bench.dut.u_hb_cascade.primary_stage[5].u_hb.in_valid,
                 rxfe_gate_tb.bench.dut.u_hb_cascade.primary_stage[5].u_hb.clear_lines,
                 rxfe_gate_tb.bench.dut.u_hb_cascade.primary_stage[5].u_hb.odd_next),
    hb_odd_load(rxfe_gate_tb.bench.dut.u_hb_cascade.primary_stage[5].u_hb.in_valid,
                rxfe_gate_tb.bench.dut.u_hb_cascade.primary_stage[5].u_hb.clear_lines,
                rxfe_gate_tb.bench.dut.u_hb_cascade.primary_stage[5].u_hb.odd_next),
    hb_even_load(rxfe_gate_tb.bench.dut.u_hb_cascade.primary_stage[4].u_hb.in_valid,
                 rxfe_gate_tb.bench.dut.u_hb_cascade.primary_stage[4].u_hb.clear_lines,
                 rxfe_gate_tb.bench.dut.u_hb_cascade.primary_stage[4].u_hb.odd_next),
    hb_odd_load(rxfe_gate_tb.bench.dut.u_hb_cascade.primary_stage[4].u_hb.in_valid,
                rxfe_gate_tb.bench.dut.u_hb_cascade.primary_stage[4].u_hb.clear_lines,
                rxfe_gate_tb.bench.dut.u_hb_cascade.primary_stage[4].u_hb.odd_next),
    hb_even_load(rxfe_gate_tb.bench.dut.u_hb_cascade.primary_stage[3].u_hb.in_valid,
                 rxfe_gate_tb.bench.dut.u_hb_cascade.primary_stage[3].u_hb.clear_lines,
                 rxfe_gate_tb.bench.dut.u_hb_cascade.primary_stage[3].u_hb.odd_next),
    hb_odd_load(rxfe_gate_tb.bench.dut.u_hb_cascade.primary_stage[3].u_hb.in_valid,
                rxfe_gate_tb.bench.dut.u_hb_cascade.primary_stage[3].u_hb.clear_lines,
                rxfe_gate_tb.bench.dut.u_hb_cascade.primary_stage[3].u_hb.odd_next),
    hb_even_load(rxfe_gate_tb.bench.dut.u_hb_cascade.u_hb2.in_valid, rxfe_gate_tb.bench.dut.u_hb_cascade.u_hb2.clear_lines,
                 rxfe_gate_tb.bench.dut.u_hb_cascade.u_hb2.odd_next),
    hb_odd_load(rxfe_gate_tb.bench.dut.u_hb_cascade.u_hb2.in_valid, rxfe_gate_tb.bench.dut.u_hb_cascade.u_hb2.clear_lines,
                rxfe_gate_tb.bench.dut.u_hb_cascade.u_hb2.odd_next),
    {4{rxfe_gate_tb.bench.dut.u_chsel.d_valid}} &
      (rxfe_gate_tb.bench.dut.u_chsel.g_lane[0].d_select | rxfe_gate_tb.bench.dut.u_chsel.g_lane[1].d_select),
    rxfe_gate_tb.bench.dut.u_chsel.a_load,
    !rxfe_gate_tb.bench.dut.u_chsel.rst_core &&
      (rxfe_gate_tb.bench.dut.u_chsel.tap_write || rxfe_gate_tb.bench.dut.u_chsel.cfg_start ||
       rxfe_gate_tb.bench.dut.u_chsel.cfg_commit)};

  function automatic logic hb_odd_load(input logic in_valid, input logic clear_lines, input logic odd_next);
    return in_valid & (clear_lines | odd_next);
  endfunction

  function automatic logic hb_even_load(input logic in_valid, input logic clear_lines, input logic odd_next);
    return in_valid & (clear_lines | ~odd_next);
  endfunction

  // EACH EDGE
  // Edges are judged and pulses counted as in the gate-count bench's per-edge bank check.
  bit  functional_before = 1'b0;
  int  bank_counted [BANKS] = '{default: 0};
  bit  load_failed [BANKS] = '{default: 1'b0};

  always @(posedge rxfe_gate_tb.bench.clk_core) begin
    real edge_ns;
    bit  judged;
    int  count;
    logic [BANKS-1:0] loads;
    edge_ns = $realtime;
    judged = $sampled(rxfe_gate_tb.functional) && functional_before;
    functional_before = $sampled(rxfe_gate_tb.functional);
    loads = $sampled(bank_loads);
    #(rxfe_gate_tb.bench.core_period / 5.0);
    foreach (bank_counted[b]) begin
      count = rxfe_gate_tb.bank_pulses[b] - bank_counted[b];
      bank_counted[b] = rxfe_gate_tb.bank_pulses[b];
      if (judged && rxfe_gate_tb.bench.armed && loads[b] === 1'b1 && count == 0 && !load_failed[b]) begin
        load_failed[b] = 1'b1;
        rxfe_gate_tb.bench.fail($sformatf("%s gave no pulse at the clk_core edge of %0.3f ns, where its bank loads",
                                          rxfe_gate_tb.BANK_PATHS[b], edge_ns));
      end
    end
  end

endmodule

bind rxfe_gate_tb bank_load_check #(.BANKS(BANKS)) load_check ();
