`timescale 1ns/1ps
// Enable duty of the flop banks behind the clock gates, counted around the top-level testbench.
package enable_duty_pkg;

  class bank_count;
    string module_name;
    string name;
    string region;
    string registers;                     // paths below the DUT, [*] for any index and [a-b] for a range
    int    bits;
    logic  level;                         // the enable as it is now
    logic  held;                          // the enable as the flops see it at the next edge
    bit    pulsed;                        // the bank's clock rose since the last count
    int    stream_edges;
    int    stream_enabled;
    int    run_edges;
    int    run_enabled;
    int    unknown_edges;

    function new(string module_name, string name, string region, string registers);
      this.module_name = module_name;
      this.name = name;
      this.region = region;
      this.registers = registers;
    endfunction
  endclass

endpackage

module enable_duty_tb;

  import enable_duty_pkg::*;

  rxfe_tb bench ();

  localparam int REGIONS = 7;
  localparam string REGION_NAMES [REGIONS] = '{"g_hb1", "g_hb2", "g_primary", "g_chsel", "g_energy", "g_record",
                                                "clk_free"};

  bank_count banks[$];

  // STREAMING PART
  // Counting opens at the first clk_core edge at least 4 us after the last restart, where the testbench's
  // streaming windows start too, and runs to the end of the test. Every edge is counted at the falling edge
  // that follows it, in one process, so that the end of the run cannot split a cycle.
  bit  streaming = 1'b0;
  real stream_start_ns = 0.0;
  real stream_end_ns = 0.0;
  real restart_at_start_ns = 0.0;
  bit  restart_reported = 1'b0;
  int  stream_core_edges = 0;
  int  run_core_edges = 0;
  bit  core_pulsed = 1'b0;
  int  stream_region_edges [REGIONS] = '{default: 0};
  int  run_region_edges [REGIONS] = '{default: 0};
  bit  [REGIONS-1:0] region_pulsed = '0;

  wire [REGIONS-1:0] region_clock = {bench.dut.clk_free, bench.dut.u_record.clk_record,
                                     bench.dut.u_energy_detect.clk_energy, bench.dut.u_chsel.clk_chsel,
                                     bench.dut.u_hb_cascade.primary_clk, bench.dut.u_hb_cascade.hb2_clk,
                                     bench.dut.u_hb_cascade.hb1_clk};

  always @(posedge bench.clk_core) core_pulsed = 1'b1;

  for (genvar r = 0; r < REGIONS; r++) begin : region
    always @(posedge region_clock[r]) region_pulsed[r] = 1'b1;
  end

  always @(negedge bench.dut.clk_free) begin
    if (streaming) stream_end_ns = $realtime;
    run_core_edges += core_pulsed;
    if (streaming) stream_core_edges += core_pulsed;
    core_pulsed = 1'b0;
    for (int r = 0; r < REGIONS; r++) begin
      run_region_edges[r] += region_pulsed[r];
      if (streaming) stream_region_edges[r] += region_pulsed[r];
    end
    region_pulsed = '0;

    foreach (banks[b]) begin
      if (banks[b].pulsed) begin
        banks[b].run_edges++;
        if (banks[b].held === 1'b1) banks[b].run_enabled++;
        if (streaming) begin
          banks[b].stream_edges++;
          if (banks[b].held === 1'b1) banks[b].stream_enabled++;
          if ($isunknown(banks[b].held)) banks[b].unknown_edges++;
        end
      end
      banks[b].pulsed = 1'b0;
      banks[b].held = banks[b].level;
    end

    if (!streaming && bench.armed && $realtime >= bench.last_restart_ns + bench.STREAM_SETTLE_NS) begin
      streaming = 1'b1;
      stream_start_ns = $realtime;
      restart_at_start_ns = bench.last_restart_ns;
    end
    if (streaming && bench.last_restart_ns != restart_at_start_ns && !restart_reported) begin
      bench.fail($sformatf("enable duty: restart at %0.3f ns in the streaming part", bench.last_restart_ns));
      restart_reported = 1'b1;
    end
  end

  // REPORT
  // Edges of a bank's clock must match its region's gated net, which checks the region given to each bank.
  final begin
    automatic int errors = 0;
    int region_index [string];
    foreach (REGION_NAMES[r]) region_index[REGION_NAMES[r]] = r;

    $display("DUTY test %s period_ns %0.3f code %0d freq %04h", bench.test_name, bench.core_period,
             bench.config_code, bench.config_freq);
    $display("DUTY window %0.3f %0.3f core_edges %0d run_core_edges %0d", stream_start_ns, stream_end_ns,
             stream_core_edges, run_core_edges);
    for (int r = 0; r < REGIONS; r++)
      $display("DUTY region %s %0d %0d", REGION_NAMES[r], stream_region_edges[r], run_region_edges[r]);
    foreach (banks[b]) begin
      automatic bank_count bank = banks[b];
      $display("DUTY bank\t%s\t%s\t%s\t%0d\t%s\t%0d\t%0d\t%0d\t%0d", bank.module_name, bank.name, bank.region,
               bank.bits, bank.registers, bank.stream_edges, bank.stream_enabled, bank.run_edges, bank.run_enabled);
      if (!region_index.exists(bank.region)) begin
        $display("DUTY error %s: no region %s", bank.name, bank.region);
        errors++;
      end else if (bank.stream_edges != stream_region_edges[region_index[bank.region]] ||
                   bank.run_edges != run_region_edges[region_index[bank.region]]) begin
        $display("DUTY error %s: %0d and %0d clock edges, %s gave %0d and %0d", bank.name, bank.stream_edges,
                 bank.run_edges, bank.region, stream_region_edges[region_index[bank.region]],
                 run_region_edges[region_index[bank.region]]);
        errors++;
      end
      if (bank.unknown_edges > 0) begin
        $display("DUTY error %s: enable unknown at %0d edges", bank.name, bank.unknown_edges);
        errors++;
      end
    end
    if (!streaming || stream_core_edges == 0) begin
      $display("DUTY error the streaming part never started");
      errors++;
    end
    if (errors > 0) $error("enable duty: %0d errors", errors);
    $display("DUTY end %0d banks", banks.size());
  end

  // BANKS
  // Each enable is the condition under which the bank's always_ff assigns.
  `define HB1 bench.dut.u_hb_cascade.u_hb1
  `define HB2 bench.dut.u_hb_cascade.u_hb2
  `define HB3 bench.dut.u_hb_cascade.primary_stage[3].u_hb
  `define HB4 bench.dut.u_hb_cascade.primary_stage[4].u_hb
  `define HB5 bench.dut.u_hb_cascade.primary_stage[5].u_hb
  `define NCO bench.dut.u_hb_cascade.u_nco
  `define CHSEL bench.dut.u_chsel
  `define FILTER bench.dut.u_chsel.g_lane[0].u_filter
  `define ENERGY bench.dut.u_energy_detect
  `define RECORD bench.dut.u_record
  `define HISTORY bench.dut.u_record.u_history
  `define PACKER bench.dut.u_record.u_packer

  // Halfband delay lines. A restart clears both lines at the next sample.
  enable_duty_bank #("halfband", "HB1 odd line", "g_hb1", "u_hb_cascade.u_hb1.channel[*].odd_line") hb1_odd (
    .clk (`HB1.clk), .enable (`HB1.in_valid & (`HB1.clear_lines | `HB1.odd_next)),
    .bits ($bits(`HB1.channel[0].odd_line) * 2));
  enable_duty_bank #("halfband", "HB1 even line", "g_hb1", "u_hb_cascade.u_hb1.channel[*].even_line") hb1_even (
    .clk (`HB1.clk), .enable (`HB1.in_valid & (`HB1.clear_lines | ~`HB1.odd_next)),
    .bits ($bits(`HB1.channel[0].even_line) * 2));
  enable_duty_bank #("halfband", "HB2 odd line", "g_hb2", "u_hb_cascade.u_hb2.channel[*].odd_line") hb2_odd (
    .clk (`HB2.clk), .enable (`HB2.in_valid & (`HB2.clear_lines | `HB2.odd_next)),
    .bits ($bits(`HB2.channel[0].odd_line) * 2));
  enable_duty_bank #("halfband", "HB2 even line", "g_hb2", "u_hb_cascade.u_hb2.channel[*].even_line") hb2_even (
    .clk (`HB2.clk), .enable (`HB2.in_valid & (`HB2.clear_lines | ~`HB2.odd_next)),
    .bits ($bits(`HB2.channel[0].even_line) * 2));
  enable_duty_bank #("halfband", "HB3 odd line", "g_primary",
                     "u_hb_cascade.primary_stage[3].u_hb.channel[*].odd_line")
    hb3_odd (.clk (`HB3.clk), .enable (`HB3.in_valid & (`HB3.clear_lines | `HB3.odd_next)),
             .bits ($bits(`HB3.channel[0].odd_line) * 2));
  enable_duty_bank #("halfband", "HB3 even line", "g_primary",
                     "u_hb_cascade.primary_stage[3].u_hb.channel[*].even_line")
    hb3_even (.clk (`HB3.clk), .enable (`HB3.in_valid & (`HB3.clear_lines | ~`HB3.odd_next)),
              .bits ($bits(`HB3.channel[0].even_line) * 2));
  enable_duty_bank #("halfband", "HB4 odd line", "g_primary",
                     "u_hb_cascade.primary_stage[4].u_hb.channel[*].odd_line")
    hb4_odd (.clk (`HB4.clk), .enable (`HB4.in_valid & (`HB4.clear_lines | `HB4.odd_next)),
             .bits ($bits(`HB4.channel[0].odd_line) * 2));
  enable_duty_bank #("halfband", "HB4 even line", "g_primary",
                     "u_hb_cascade.primary_stage[4].u_hb.channel[*].even_line")
    hb4_even (.clk (`HB4.clk), .enable (`HB4.in_valid & (`HB4.clear_lines | ~`HB4.odd_next)),
              .bits ($bits(`HB4.channel[0].even_line) * 2));
  enable_duty_bank #("halfband", "HB5 odd line", "g_primary",
                     "u_hb_cascade.primary_stage[5].u_hb.channel[*].odd_line")
    hb5_odd (.clk (`HB5.clk), .enable (`HB5.in_valid & (`HB5.clear_lines | `HB5.odd_next)),
             .bits ($bits(`HB5.channel[0].odd_line) * 2));
  enable_duty_bank #("halfband", "HB5 even line", "g_primary",
                     "u_hb_cascade.primary_stage[5].u_hb.channel[*].even_line")
    hb5_even (.clk (`HB5.clk), .enable (`HB5.in_valid & (`HB5.clear_lines | ~`HB5.odd_next)),
              .bits ($bits(`HB5.channel[0].even_line) * 2));

  // NCO
  enable_duty_bank #("nco", "phase", "g_primary", "u_hb_cascade.u_nco.phase") nco_phase (
    .clk (`NCO.clk), .enable (`NCO.step), .bits ($bits(`NCO.phase)));

  // Channel filters. An accumulator row belongs to one filter pair and loads only when the pair's
  // products arrive, so each row is a bank of its own.
  enable_duty_bank #("chsel", "tap shadow", "g_chsel", "u_chsel.tap_shadow") chsel_tap_shadow (
    .clk (`CHSEL.clk_chsel), .enable (`CHSEL.rst_core | `CHSEL.tap_write | `CHSEL.cfg_start),
    .bits ($bits(`CHSEL.tap_shadow)));
  enable_duty_bank #("chsel", "tap active", "g_chsel", "u_chsel.tap_active") chsel_tap_active (
    .clk (`CHSEL.clk_chsel), .enable (`CHSEL.rst_core | `CHSEL.cfg_commit), .bits ($bits(`CHSEL.tap_active)));
  enable_duty_bank #("chsel", "input sample", "clk_free",
                     "u_chsel.in_first, u_chsel.in_count, u_chsel.in_i, u_chsel.in_q")
    chsel_input (.clk (`CHSEL.clk_free), .enable (`CHSEL.h2_valid),
                 .bits ($bits(`CHSEL.in_first) + $bits(`CHSEL.in_count) + $bits(`CHSEL.in_i) + $bits(`CHSEL.in_q)));
  enable_duty_bank #("chsel", "sample count", "clk_free", "u_chsel.sample_count") chsel_sample_count (
    .clk (`CHSEL.clk_free), .enable (`CHSEL.rst_core | `CHSEL.h2_valid), .bits ($bits(`CHSEL.sample_count)));
  enable_duty_bank #("chsel", "pair sequence count", "clk_free", "u_chsel.a_count, u_chsel.a_first") chsel_sequence (
    .clk (`CHSEL.clk_free), .enable (~`CHSEL.restart & `CHSEL.a_load),
    .bits ($bits(`CHSEL.a_count) + $bits(`CHSEL.a_first)));
  enable_duty_bank #("chsel", "rotation products", "g_chsel", "u_chsel.a_prod_i, u_chsel.a_prod_q") chsel_products (
    .clk (`CHSEL.clk_chsel), .enable (`CHSEL.a_load), .bits ($bits(`CHSEL.a_prod_i) + $bits(`CHSEL.a_prod_q)));
  enable_duty_bank #("chsel", "fresh slots", "clk_free", "u_chsel.fresh") chsel_fresh (
    .clk (`CHSEL.clk_free), .enable (`CHSEL.restart | (`CHSEL.d_valid && `CHSEL.d_pair == `CHSEL.last_pair)),
    .bits ($bits(`CHSEL.fresh)));
  for (genvar pair = 0; pair < 4; pair++) begin : accumulator
    enable_duty_bank #("chsel_filter", $sformatf("accumulator row %0d", pair), "g_chsel",
                       $sformatf("u_chsel.g_lane[*].u_filter.acc_i[%0d], u_chsel.g_lane[*].u_filter.acc_q[%0d]",
                                 pair, pair))
      row (.clk (`FILTER.clk), .enable (`FILTER.acc_write && `FILTER.acc_select[pair]),
           .bits (($bits(`FILTER.acc_i[0]) + $bits(`FILTER.acc_q[0])) * 2));
  end

  // Energy detector. A window sum loads only when its pair's powers arrive, so each pair is a bank.
  enable_duty_bank #("energy_detect", "threshold shadow", "g_energy", "u_energy_detect.thr_shadow") energy_thr_shadow (
    .clk (`ENERGY.clk_energy), .enable (`ENERGY.rst_core | `ENERGY.thr_write | `ENERGY.cfg_start),
    .bits ($bits(`ENERGY.thr_shadow)));
  enable_duty_bank #("energy_detect", "threshold active", "g_energy", "u_energy_detect.thr_active") energy_thr_active (
    .clk (`ENERGY.clk_energy), .enable (`ENERGY.rst_core | `ENERGY.cfg_commit), .bits ($bits(`ENERGY.thr_active)));
  enable_duty_bank #("energy_detect", "fill counters", "clk_free",
                     "u_energy_detect.fill_slot, u_energy_detect.fill_full")
    energy_fill (.clk (`ENERGY.clk_free), .enable (`ENERGY.restart | (`ENERGY.arrive & `ENERGY.arrive_last)),
                 .bits ($bits(`ENERGY.fill_slot) + $bits(`ENERGY.fill_full)));
  for (genvar pair = 0; pair < 4; pair++) begin : window
    enable_duty_bank #("energy_detect", $sformatf("window pair %0d", pair), "g_energy",
                       $sformatf("u_energy_detect.window[%0d-%0d]", 2 * pair, 2 * pair + 1))
      sums (.clk (`ENERGY.clk_energy), .enable (`ENERGY.s3_valid && !`ENERGY.restart && `ENERGY.s3_pair == 2'(pair)),
            .bits ($bits(`ENERGY.window[0]) * 2));
  end
  enable_duty_bank #("energy_detect", "window clear", "clk_free", "u_energy_detect.window_clear") energy_clear (
    .clk (`ENERGY.clk_free), .enable (`ENERGY.restart | `ENERGY.s3_valid), .bits ($bits(`ENERGY.window_clear)));
  enable_duty_bank #("energy_detect", "busy flags", "clk_free", "u_energy_detect.cca_flags") energy_flags (
    .clk (`ENERGY.clk_free), .enable (`ENERGY.rst_core | `ENERGY.bw_change | `ENERGY.s4_valid),
    .bits ($bits(`ENERGY.cca_flags)));
  for (genvar macro = 0; macro < 2; macro++) begin : delay_line
    enable_duty_bank #("ram_sp_128x64", $sformatf("delay line %0d read data", macro), "g_energy",
                       $sformatf("u_energy_detect.g_line[%0d].u_ram.read_data", macro))
      read (.clk (`ENERGY.g_line[macro].u_ram.clk), .enable (`ENERGY.g_line[macro].u_ram.read_pending),
            .bits ($bits(`ENERGY.g_line[macro].u_ram.read_data)));
  end

  // Record input stage
  enable_duty_bank #("record", "full-band stage", "clk_free",
                     "u_record.fb_stage_first, u_record.fb_stage_sample, u_record.fb_stage_bw") record_full (
    .clk (`RECORD.clk_free), .enable (`RECORD.fb_valid),
    .bits ($bits(`RECORD.fb_stage_first) + $bits(`RECORD.fb_stage_sample) + $bits(`RECORD.fb_stage_bw)));
  enable_duty_bank #("record", "primary stage", "clk_free",
                     "u_record.pr_stage_first, u_record.pr_stage_sample, u_record.pr_stage_bw") record_primary (
    .clk (`RECORD.clk_free), .enable (`RECORD.pr_valid),
    .bits ($bits(`RECORD.pr_stage_first) + $bits(`RECORD.pr_stage_sample) + $bits(`RECORD.pr_stage_bw)));

  // History buffer. Each slot of the open word has its own decoded select.
  for (genvar slot = 0; slot < 8; slot++) begin : word
    enable_duty_bank #("history_buffer", $sformatf("word slot %0d", slot), "g_record",
                       $sformatf("u_record.u_history.word[%0d-%0d]", 24 * slot, 24 * slot + 23))
      sample (.clk (`HISTORY.clk), .enable (`HISTORY.sample_valid && `HISTORY.slot == 3'(slot)),
              .bits ($bits(`HISTORY.word) / 8));
  end
  enable_duty_bank #("history_buffer", "fill and stored", "g_record",
                     "u_record.u_history.fill, u_record.u_history.stored")
    history_fill (.clk (`HISTORY.clk),
                  .enable (`HISTORY.rst_core | `HISTORY.replay_done | (`HISTORY.restart & ~`HISTORY.frozen)
                           | `HISTORY.take),
                  .bits ($bits(`HISTORY.fill) + $bits(`HISTORY.stored)));
  enable_duty_bank #("history_buffer", "write address", "g_record", "u_record.u_history.write_address") history_write (
    .clk (`HISTORY.clk), .enable (`HISTORY.rst_core | `HISTORY.word_done), .bits ($bits(`HISTORY.write_address)));
  enable_duty_bank #("history_buffer", "replay state", "g_record",
                     {"u_record.u_history.replay_active, u_record.u_history.replay_queued, ",
                      "u_record.u_history.replay_phase, u_record.u_history.beat, u_record.u_history.first_beat"})
    history_replay (.clk (`HISTORY.clk),
                    .enable (`HISTORY.rst_core | `HISTORY.replay_start | `HISTORY.replay_queued
                             | `HISTORY.replay_active),
                    .bits ($bits(`HISTORY.replay_active) + $bits(`HISTORY.replay_queued) + $bits(`HISTORY.replay_phase)
                           + $bits(`HISTORY.beat) + $bits(`HISTORY.first_beat)));
  enable_duty_bank #("history_buffer", "replay counters", "g_record",
                     "u_record.u_history.words_left, u_record.u_history.read_address") history_counters (
    .clk (`HISTORY.clk), .enable (`HISTORY.begin_replay | `HISTORY.fetch_next),
    .bits ($bits(`HISTORY.words_left) + $bits(`HISTORY.read_address)));
  enable_duty_bank #("history_buffer", "memory address", "g_record", "u_record.u_history.ram_address") history_address (
    .clk (`HISTORY.clk), .enable (`HISTORY.word_done | `HISTORY.begin_replay | `HISTORY.fetch_next),
    .bits ($bits(`HISTORY.ram_address)));
  enable_duty_bank #("ram_sp_256x64", "history read data", "g_record", "u_record.u_history.g_bank[*].u_ram.read_data")
    history_read (.clk (`HISTORY.g_bank[0].u_ram.clk), .enable (`HISTORY.g_bank[0].u_ram.read_pending),
                  .bits ($bits(`HISTORY.g_bank[0].u_ram.read_data) * 3));

  // Output packer
  enable_duty_bank #("out_packer", "register read data", "g_record", "u_record.u_packer.read_data") packer_read (
    .clk (`PACKER.clk), .enable (`PACKER.rdb_valid & `PACKER.rdb_ready), .bits ($bits(`PACKER.read_data)));
  for (genvar stream = 0; stream < 2; stream++) begin : live
    enable_duty_bank #("out_packer", $sformatf("%s older sample", stream == 0 ? "full-band" : "primary"), "g_record",
                       $sformatf("u_record.u_packer.older[%0d]", stream))
      older (.clk (`PACKER.clk), .enable (`PACKER.in_valid[stream]), .bits ($bits(`PACKER.older[0])));
    enable_duty_bank #("out_packer", $sformatf("%s held beat", stream == 0 ? "full-band" : "primary"), "g_record",
                       $sformatf("u_record.u_packer.hold_data[%0d], u_record.u_packer.hold_bw[%0d]", stream, stream))
      held (.clk (`PACKER.clk), .enable (`PACKER.complete[stream]),
            .bits ($bits(`PACKER.hold_data[0]) + $bits(`PACKER.hold_bw[0])));
  end

  `undef HB1
  `undef HB2
  `undef HB3
  `undef HB4
  `undef HB5
  `undef NCO
  `undef CHSEL
  `undef FILTER
  `undef ENERGY
  `undef RECORD
  `undef HISTORY
  `undef PACKER

endmodule

// One bank: counts its clock's rising edges and holds the enable for the edge that follows.
module enable_duty_bank #(
  parameter string MODULE_NAME = "",
  parameter string NAME = "",
  parameter string REGION = "",
  parameter string REGISTERS = ""
) (
  input logic clk,
  input logic enable,
  input int   bits
);

  enable_duty_pkg::bank_count count;

  initial begin
    count = new(MODULE_NAME, NAME, REGION, REGISTERS);
    count.level = enable;
    count.held = 1'bx;
    enable_duty_tb.banks.push_back(count);
    count.bits = bits;
  end

  always @(enable) if (count != null) count.level = enable;
  always @(posedge clk) if (count != null) count.pulsed = 1'b1;

endmodule
