`timescale 1ns/1ps
// Pulse counts of the regional and bank clock gates and the macro clocks, checked around the top-level testbench.
module rxfe_gate_tb;

  rxfe_tb bench ();

  localparam int GATES = 6;
  localparam int RECORD = 5;
  localparam string GATE_NAMES [GATES] = '{"g_hb1", "g_hb2", "g_primary", "g_chsel", "g_energy", "g_record"};

  // SPEED GRADES
  // The ranges depend on the core period, which the testbench takes from +period_ns (0.941 by default).
  // Only the periods the ranges were measured at are accepted, within 1%, which also takes
  // 1/1.0625 GHz and 1/1.2 GHz. Any other period fails the run.
  localparam int GRADES = 2;
  localparam real GRADE_PERIODS [GRADES] = '{0.941, 0.833};

  real core_period;
  int  grade = -1;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 0.941;
    foreach (GRADE_PERIODS[k])
      if (core_period >= 0.99 * GRADE_PERIODS[k] && core_period <= 1.01 * GRADE_PERIODS[k]) grade = k;
    if (grade < 0) begin
      bench.fail($sformatf("gate-count bench: no ranges for a clk_core period of %0.4f ns, only for 0.941 and 0.833 ns",
                           core_period));
      bench.finish_bench();
    end
  end

  // STREAMING RANGES
  // Pulses per 1,000 clk_core edges by speed grade and bandwidth code. g_hb1 and g_hb2 have lower ranges after
  // a bandwidth change that met a converter word after its first sample.
  localparam int STREAM_LOW [GRADES][4][GATES] = '{
    '{'{903, 601, 575, 912, 72, 90},        // 941 ps
      '{903, 601, 659, 912, 72, 137},
      '{903, 601, 811, 1000, 90, 226},
      '{903, 601, 961, 1000, 126, 384}},
    '{'{798, 532, 542, 814, 64, 80},        // 833 ps
      '{798, 532, 610, 814, 64, 122},
      '{798, 532, 744, 932, 80, 205},
      '{798, 532, 898, 1000, 112, 348}}};
  localparam int STREAM_HIGH [GRADES][4][GATES] = '{
    '{'{904, 603, 590, 919, 76, 96},
      '{904, 603, 673, 919, 76, 143},
      '{904, 603, 821, 1000, 95, 234},
      '{904, 603, 967, 1000, 133, 388}},
    '{'{801, 535, 556, 818, 68, 86},
      '{801, 535, 622, 818, 68, 128},
      '{801, 535, 754, 951, 85, 211},
      '{801, 535, 951, 1000, 119, 353}}};
  localparam int SHIFTED_LOW [GRADES][2] = '{'{752, 450}, '{665, 399}};
  localparam int SHIFTED_HIGH [GRADES][2] = '{'{754, 453}, '{668, 402}};

  // The first flush pulse after a core reset is the fifth clk_core edge after the third clk_bb edge after C3,
  // which is C13 to C15 at 941 ps and C14 to C17 at 833 ps (C17 only when that clk_bb edge falls less than
  // 6 ps after C12).
  localparam int FLUSH_FIRST [GRADES] = '{13, 14};
  localparam int FLUSH_LAST [GRADES] = '{15, 17};

  // BANK GATES
  // Each bank gate sits below one regional gate, by index into GATE_NAMES.
  localparam int BANKS = 14;
  localparam string BANK_PATHS [BANKS] = '{
    "u_chsel.gb_taps", "u_chsel.gb_rotation", "u_chsel.gb_acc0", "u_chsel.gb_acc1", "u_chsel.gb_acc2",
    "u_chsel.gb_acc3", "u_hb_cascade.u_hb2.banks.gb_odd", "u_hb_cascade.u_hb2.banks.gb_even",
    "u_hb_cascade.primary_stage[3].u_hb.banks.gb_odd", "u_hb_cascade.primary_stage[3].u_hb.banks.gb_even",
    "u_hb_cascade.primary_stage[4].u_hb.banks.gb_odd", "u_hb_cascade.primary_stage[4].u_hb.banks.gb_even",
    "u_hb_cascade.primary_stage[5].u_hb.banks.gb_odd", "u_hb_cascade.primary_stage[5].u_hb.banks.gb_even"};
  localparam string BANK_NAMES [BANKS] = '{"gb_taps", "gb_rotation", "gb_acc0", "gb_acc1", "gb_acc2", "gb_acc3",
                                           "hb2.gb_odd", "hb2.gb_even", "hb3.gb_odd", "hb3.gb_even",
                                           "hb4.gb_odd", "hb4.gb_even", "hb5.gb_odd", "hb5.gb_even"};
  localparam int BANK_REGIONS [BANKS] = '{3, 3, 3, 3, 3, 3, 1, 1, 2, 2, 2, 2, 2, 2};

  // Pulses per 1,000 clk_core edges by speed grade and bandwidth code. The ranges are those of make gate-activity
  // on the release 1.5 RTL, 52 cases at each of 0.833 ns and 1/1.2 GHz for 833 ps and of 0.941 ns and
  // 1/1.0625 GHz for 941 ps, in which every window of both periods gave the same range. The accumulator
  // rows run for the 1, 1, 2 and 4 active pairs of codes 0 to 3, and the taps load on configuration alone.
  localparam int BANK_LOW [GRADES][4][BANKS] = '{
    '{'{0, 150, 150, 0, 0, 0, 150, 150, 75, 75, 37, 37, 18, 18},        // 941 ps
      '{0, 150, 150, 0, 0, 0, 150, 150, 75, 75, 37, 37, 18, 18},
      '{0, 150, 150, 150, 0, 0, 150, 150, 75, 75, 37, 37, 18, 18},
      '{0, 150, 150, 150, 150, 150, 150, 150, 75, 75, 37, 37, 18, 18}},
    '{'{0, 133, 133, 0, 0, 0, 133, 133, 66, 66, 33, 33, 16, 16},        // 833 ps
      '{0, 133, 133, 0, 0, 0, 133, 133, 66, 66, 33, 33, 16, 16},
      '{0, 133, 133, 133, 0, 0, 133, 133, 66, 66, 33, 33, 16, 16},
      '{0, 133, 133, 133, 133, 133, 133, 133, 66, 66, 33, 33, 16, 16}}};
  localparam int BANK_HIGH [GRADES][4][BANKS] = '{
    '{'{0, 151, 151, 0, 0, 0, 151, 151, 76, 76, 38, 38, 19, 19},
      '{0, 151, 151, 0, 0, 0, 151, 151, 76, 76, 38, 38, 19, 19},
      '{0, 151, 151, 151, 0, 0, 151, 151, 76, 76, 38, 38, 19, 19},
      '{0, 151, 151, 151, 151, 151, 151, 151, 76, 76, 38, 38, 19, 19}},
    '{'{0, 134, 134, 0, 0, 0, 134, 134, 67, 67, 34, 34, 17, 17},
      '{0, 134, 134, 0, 0, 0, 134, 134, 67, 67, 34, 34, 17, 17},
      '{0, 134, 134, 134, 0, 0, 134, 134, 67, 67, 34, 34, 17, 17},
      '{0, 134, 134, 134, 134, 134, 134, 134, 67, 67, 34, 34, 17, 17}}};

  int bank_pulses [BANKS] = '{default: 0};
  int bank_probes [BANKS] = '{default: 0};
  logic bank_enables [BANKS];             // each enable as sampled before the latest clk_core edge

  function automatic int bank_of(input string path);
    string letters = name_letters(path);
    for (int b = 0; b < BANKS; b++) begin
      string key = name_letters(BANK_PATHS[b]);
      for (int k = 0; k + key.len() <= letters.len(); k++)
        if (letters.substr(k, k + key.len() - 1) == key) return b;
    end
    return -1;
  endfunction

  function automatic string bank_counts_text(input int counts [BANKS]);
    string text = "";
    foreach (counts[b]) text = {text, $sformatf(" %s %0d", BANK_NAMES[b], counts[b])};
    return text;
  endfunction

  // PULSES
  int pulses [GATES] = '{default: 0};
  int probes_found = 0;
  int windows_checked = 0;
  int events_checked = 0;

  function automatic string counts_text(input int counts [GATES]);
    string text = "";
    foreach (counts[g]) text = {text, $sformatf(" %s %0d", GATE_NAMES[g], counts[g])};
    return text;
  endfunction

  function automatic int gate_of(input string path);
    for (int k = 0; k + 3 <= path.len(); k++) if (path.substr(k, k + 2) == "gb_") return -1;
    for (int g = 0; g < GATES; g++)
      for (int k = 0; k + GATE_NAMES[g].len() <= path.len(); k++)
        if (path.substr(k, k + GATE_NAMES[g].len() - 1) == GATE_NAMES[g]) return g;
    return -1;
  endfunction

  // MACRO CLOCKS
  // Input FIFO writes run on clk_adc, which is not gated, so those two pins must pulse at every edge.
  localparam int CLOCKS = 11;
  localparam int CORE = 0;
  localparam int BASEBAND = 1;
  localparam int CONVERTER = 2;
  localparam string PARENT_NAMES [3] = '{"clk_core", "clk_bb", "clk_adc"};
  localparam string MACRO_PATHS [CLOCKS] = '{
    "u_input_fifo.u_ram_low", "u_input_fifo.u_ram_high", "u_output_fifo.u_ram", "u_output_fifo.u_ram",
    "u_record.u_history.g_bank[0].u_ram", "u_record.u_history.g_bank[1].u_ram", "u_record.u_history.g_bank[2].u_ram",
    "u_energy_detect.g_line[0].u_ram", "u_energy_detect.g_line[1].u_ram",
    "u_input_fifo.u_ram_low", "u_input_fifo.u_ram_high"};
  localparam string MACRO_PINS [CLOCKS] = '{"rclk", "rclk", "wclk", "rclk", "clk", "clk", "clk", "clk", "clk",
                                            "wclk", "wclk"};
  localparam string ENABLE_PINS [CLOCKS] = '{"ren_in", "ren_in", "wen_in", "ren_in", "ce_in", "ce_in", "ce_in",
                                             "ce_in", "ce_in", "wen_in", "wen_in"};
  localparam string CLOCK_LABELS [CLOCKS] = '{"input_low.rclk", "input_high.rclk", "output.wclk", "output.rclk",
                                              "history0", "history1", "history2", "energy0", "energy1",
                                              "input_low.wclk", "input_high.wclk"};
  localparam int MACRO_PARENTS [CLOCKS] = '{CORE, CORE, CORE, BASEBAND, CORE, CORE, CORE, CORE, CORE,
                                            CONVERTER, CONVERTER};
  localparam bit MACRO_GATED [CLOCKS] = '{1, 1, 1, 1, 1, 1, 1, 1, 1, 0, 0};

  int macro_probes [CLOCKS] = '{default: 0};
  int stray_probes = 0;
  int macro_edges [CLOCKS] = '{default: 0};
  int macro_accesses [CLOCKS] = '{default: 0};
  int macro_pulses [CLOCKS] = '{default: 0};
  bit macro_failed [CLOCKS] = '{default: 1'b0};
  int parent_edges [3] = '{default: 0};   // functional edges since the first reset

  always @(posedge bench.clk_core) if (bench.armed && !bench.scan_en && !bench.scan_mode) parent_edges[CORE]++;
  always @(posedge bench.clk_bb) if (bench.armed && !bench.scan_en && !bench.scan_mode) parent_edges[BASEBAND]++;
  always @(posedge bench.clk_adc) if (bench.armed && !bench.scan_en && !bench.scan_mode) parent_edges[CONVERTER]++;

  // Letters and digits alone, so that a flattened netlist's escaped or joined names match too.
  function automatic string name_letters(input string path);
    string lower = path.tolower();
    string letters = "";
    for (int k = 0; k < lower.len(); k++)
      if ((lower[k] >= "a" && lower[k] <= "z") || (lower[k] >= "0" && lower[k] <= "9"))
        letters = {letters, lower.substr(k, k)};
    return letters;
  endfunction

  function automatic int macro_clock_of(input string path, input string pin);
    string letters = name_letters(path);
    for (int c = 0; c < CLOCKS; c++) begin
      string key = name_letters({MACRO_PATHS[c], ".u_macro"});
      if (MACRO_PINS[c] != pin) continue;
      for (int k = 0; k + key.len() <= letters.len(); k++)
        if (letters.substr(k, k + key.len() - 1) == key) return c;
    end
    return -1;
  endfunction

  task automatic check_macro_edge(input int c, input logic enable, input int count, input real edge_ns);
    int expected = MACRO_GATED[c] ? int'(enable === 1'b1) : 1;
    string level;
    macro_edges[c]++;
    macro_accesses[c] += int'(enable === 1'b1);
    macro_pulses[c] += count;
    if (macro_failed[c] || (count == expected && !$isunknown(enable))) return;
    macro_failed[c] = 1'b1;
    if ($isunknown(enable)) level = "unknown";
    else if (enable) level = "high";
    else level = "low";
    bench.fail($sformatf("%s.u_macro %s gave %s at the %s edge of %0.3f ns with %s %s, expected %s",
                         MACRO_PATHS[c], MACRO_PINS[c], pulse_text(count), PARENT_NAMES[MACRO_PARENTS[c]], edge_ns,
                         ENABLE_PINS[c], level, pulse_text(expected)));
  endtask

  function automatic string pulse_text(input int count);
    case (count)
      0:       return "no pulse";
      1:       return "one pulse";
      default: return $sformatf("%0d pulses", count);
    endcase
  endfunction

  initial begin
    #1;
    if (probes_found != GATES) bench.fail($sformatf("%0d gate probes found, expected %0d", probes_found, GATES));
    foreach (macro_probes[c])
      if (macro_probes[c] != 1)
        bench.fail($sformatf("%0d probes found on %s.u_macro %s, expected 1", macro_probes[c], MACRO_PATHS[c],
                             MACRO_PINS[c]));
    if (stray_probes != 0) bench.fail($sformatf("%0d macro clock pins are not in the list", stray_probes));
    foreach (bank_probes[b])
      if (bank_probes[b] != 1)
        bench.fail($sformatf("%0d probes found on %s, expected 1", bank_probes[b], BANK_PATHS[b]));
  end

  // A run that skipped its windows has not checked them. Nothing is printed here otherwise, because the
  // testbench's verdict must stay the last line.
  localparam int BANDWIDTH_WINDOWS = 6;   // streaming windows and gate events of the bandwidth run
  localparam int BANDWIDTH_EVENTS = 11;

  final begin
    if (grade < 0) $error($sformatf("gate-count bench: nothing checked at a clk_core period of %0.4f ns", core_period));
    else if (windows_checked == 0 && events_checked == 0) $error("gate-count bench: no window was checked");
    else if (bench.test_name == "bandwidth" && (windows_checked != BANDWIDTH_WINDOWS ||
                                                events_checked != BANDWIDTH_EVENTS))
      $error($sformatf("gate-count bench: %0d streaming windows and %0d events checked, expected %0d and %0d%s",
                       windows_checked, events_checked, BANDWIDTH_WINDOWS, BANDWIDTH_EVENTS,
                       bench.error_count >= bench.error_limit ?
                         $sformatf(", because the run stopped at its limit of %0d errors", bench.error_limit) : ""));
    if (bench.test_name == "bandwidth" && grade >= 0 && shift_phases != 1)
      $error($sformatf("gate-count bench: %0d shift phases checked, expected 1", shift_phases));
    foreach (bank_edges[b])
      if (grade >= 0 && bank_edges[b] == 0)
        $error($sformatf("gate-count bench: no clk_core edge checked at %s", BANK_PATHS[b]));
    // The last edge of each clock is still waiting for its pulses when the run ends.
    foreach (macro_edges[c])
      if (grade >= 0 && (macro_edges[c] == 0 || macro_edges[c] + 2 < parent_edges[MACRO_PARENTS[c]]))
        $error($sformatf("gate-count bench: %0d of %0d %s edges checked on %s.u_macro %s", macro_edges[c],
                         parent_edges[MACRO_PARENTS[c]], PARENT_NAMES[MACRO_PARENTS[c]], MACRO_PATHS[c],
                         MACRO_PINS[c]));
  end

  // STREAMING WINDOWS
  // Counts are taken a fifth of a period after an edge, when that edge's pulses have landed.
  always @(bench.stream_window_code) if (bench.stream_window_code >= 0) check_stream(bench.stream_window_code,
                                                                                      bench.cascade_on_word);

  task automatic check_stream(input int code, input bit on_word);
    int start_count [GATES];
    int count [GATES];
    int start_pulses [CLOCKS];
    int start_accesses [CLOCKS];
    int start_banks [BANKS];
    int banks [BANKS];
    string macro_text = "";
    @(posedge bench.clk_core);
    #(bench.core_period / 5.0);
    start_count = pulses;
    start_pulses = macro_pulses;
    start_accesses = macro_accesses;
    start_banks = bank_pulses;
    repeat (1000) @(posedge bench.clk_core);
    #(bench.core_period / 5.0);
    foreach (banks[b]) banks[b] = bank_pulses[b] - start_banks[b];
    foreach (macro_pulses[c])
      macro_text = {macro_text, $sformatf(" %s %0d/%0d", CLOCK_LABELS[c], macro_pulses[c] - start_pulses[c],
                                          macro_accesses[c] - start_accesses[c])};
    foreach (count[g]) begin
      bit in_range;
      count[g] = pulses[g] - start_count[g];
      in_range = count[g] >= STREAM_LOW[grade][code][g] && count[g] <= STREAM_HIGH[grade][code][g];
      if (g < 2 && !on_word) in_range |= count[g] >= SHIFTED_LOW[grade][g] && count[g] <= SHIFTED_HIGH[grade][g];
      if (!in_range) bench.fail($sformatf("streaming at code %0d: %s gave %0d pulses in 1000 edges, expected %0d to %0d%s",
                                        code, GATE_NAMES[g], count[g], STREAM_LOW[grade][code][g],
                                        STREAM_HIGH[grade][code][g], (g < 2 && !on_word) ?
                                        $sformatf(" or %0d to %0d", SHIFTED_LOW[grade][g], SHIFTED_HIGH[grade][g]) : ""));
    end
    $display("[%0t] streaming at code %0d, pulses in 1000 edges:%s", $time, code, counts_text(count));
    foreach (banks[b])
      if (banks[b] < BANK_LOW[grade][code][b] || banks[b] > BANK_HIGH[grade][code][b])
        bench.fail($sformatf("streaming at code %0d: %s gave %0d pulses in 1000 edges, expected %0d to %0d", code,
                             BANK_PATHS[b], banks[b], BANK_LOW[grade][code][b], BANK_HIGH[grade][code][b]));
    $display("[%0t] streaming at code %0d, macro pulses/accesses in 1000 edges:%s", $time, code, macro_text);
    $display("[%0t] streaming at code %0d, bank gate pulses in 1000 edges:%s", $time, code, bank_counts_text(banks));
    windows_checked++;
  endtask

  // BANK GATES AT EACH EDGE
  // At a functional edge a bank gate passes one pulse when its enable was high before the edge and its
  // regional gate passed the edge, and none otherwise. An edge right after a shift phase is skipped, since
  // the window it judges may still hold clk_scan pulses.
  wire functional = !bench.scan_en && !bench.scan_mode;
  bit  functional_before = 1'b0;
  int  bank_counted [BANKS] = '{default: 0};
  int  region_counted [GATES] = '{default: 0};
  int  bank_edges [BANKS] = '{default: 0};
  bit  bank_failed [BANKS] = '{default: 1'b0};

  always @(posedge bench.clk_core) begin
    real edge_ns;
    bit  judged;
    int  count;
    edge_ns = $realtime;
    judged = $sampled(functional) && functional_before;
    functional_before = $sampled(functional);
    #(bench.core_period / 5.0);
    foreach (bank_counted[b]) begin
      count = bank_pulses[b] - bank_counted[b];
      bank_counted[b] = bank_pulses[b];
      if (judged)
        check_bank_edge(b, bank_enables[b], pulses[BANK_REGIONS[b]] != region_counted[BANK_REGIONS[b]], count,
                        edge_ns);
    end
    region_counted = pulses;
  end

  // Edges before the first reset release are skipped, because a two-state run starts its gate latches
  // and enable registers from random values.
  task automatic check_bank_edge(input int b, input logic enable, input bit region_open, input int count,
                                 input real edge_ns);
    int expected = (enable === 1'b1 && region_open) ? 1 : 0;
    string level;
    if (!bench.armed) return;
    bank_edges[b]++;
    if (bank_failed[b] || (count == expected && !$isunknown(enable))) return;
    bank_failed[b] = 1'b1;
    if ($isunknown(enable)) level = "unknown";
    else if (enable) level = "high";
    else level = "low";
    bench.fail($sformatf("%s gave %s at the clk_core edge of %0.3f ns with its enable %s and %s %s, expected %s",
                         BANK_PATHS[b], pulse_text(count), edge_ns, level, GATE_NAMES[BANK_REGIONS[b]],
                         region_open ? "open" : "shut", pulse_text(expected)));
  endtask

  // SHIFT
  // The testbench never raises scan_en, so this bench shifts once, in the idle gap before the core reset
  // event, where every enable is low. Each gate must pass every clk_scan edge that reaches its clock pin.
  // The gap before the core reset is the only safe place, because open gates change state: the edges push
  // a sample left in the cascade's gated registers out to the history buffer, which drops its record.
  // Shift starts just after a falling clk_scan edge and less than 4 ns before a rising clk_adc edge, so
  // that every macro probe judges its last functional edge before clk_scan rises. It ends with the three
  // functional clocks low, so that no root mux makes a rising edge.
  localparam int SHIFT_EDGES = 8;

  int  gate_inputs [GATES] = '{default: 0};      // rising edges at each clock pin
  int  bank_inputs [BANKS] = '{default: 0};
  int  shift_phases = 0;
  int  scan_edges = 0;
  bit  shifting = 1'b0;
  real adc_rise_ns = 0.0;

  always @(posedge bench.clk_adc) adc_rise_ns = $realtime;
  always @(posedge bench.clk_scan) if (shifting) scan_edges++;

  initial begin
    wait (bench.gate_event == bench.EVENT_BB_RESET);
    wait (bench.gate_event == bench.EVENT_NONE);
    #50;
    shift_phase();
  end

  task automatic shift_phase();
    int start_pulses [GATES];
    int start_inputs [GATES];
    int start_banks [BANKS];
    int start_bank_inputs [BANKS];
    int passed [GATES];
    int reached [GATES];
    int bank_passed [BANKS];
    int bank_reached [BANKS];

    do begin
      @(negedge bench.clk_scan);
      #0.01;
    end while (adc_rise_ns + bench.ADC_PERIOD > $realtime + 4.0);
    foreach (bank_enables[b])
      if (bank_enables[b] !== 1'b0)
        bench.fail($sformatf("shift: the enable of %s is %b, so its test enable goes unchecked", BANK_PATHS[b],
                             bank_enables[b]));
    start_pulses = pulses;
    start_inputs = gate_inputs;
    start_banks = bank_pulses;
    start_bank_inputs = bank_inputs;
    scan_edges = 0;
    shifting = 1'b1;
    bench.scan_en = 1'b1;
    bench.scan_mode = 1'b1;

    wait (scan_edges == SHIFT_EDGES);
    #1.0;
    do begin
      wait (!bench.clk_core && !bench.clk_adc && !bench.clk_bb);
      #0.01;
    end while (bench.clk_core || bench.clk_adc || bench.clk_bb);
    bench.scan_en = 1'b0;
    bench.scan_mode = 1'b0;
    shifting = 1'b0;

    foreach (passed[g]) begin
      passed[g] = pulses[g] - start_pulses[g];
      reached[g] = gate_inputs[g] - start_inputs[g];
      if (passed[g] != scan_edges || reached[g] != scan_edges)
        bench.fail($sformatf("shift: %s passed %0d of the %0d clk_scan edges that reached it, out of %0d", GATE_NAMES[g],
                             passed[g], reached[g], scan_edges));
    end
    foreach (bank_passed[b]) begin
      bank_passed[b] = bank_pulses[b] - start_banks[b];
      bank_reached[b] = bank_inputs[b] - start_bank_inputs[b];
      if (bank_passed[b] != scan_edges || bank_reached[b] != scan_edges)
        bench.fail($sformatf("shift: %s passed %0d of the %0d clk_scan edges that reached it, out of %0d",
                             BANK_PATHS[b], bank_passed[b], bank_reached[b], scan_edges));
    end
    $display("[%0t] shift, pulses for %0d clk_scan edges:%s%s", $time, scan_edges, counts_text(passed),
             bank_counts_text(bank_passed));
    shift_phases++;
  endtask

  // EVENT TRACE
  typedef struct {
    real at;
    bit  high;                            // the domain's reset pin seen high at this edge
    bit  [GATES-1:0] pulsed;
  } edge_t;

  edge_t core_edges[$];
  edge_t bb_edges[$];
  int    counted [GATES] = '{default: 0};
  real   core_fall_ns = 0.0;
  real   bb_fall_ns = 0.0;

  always @(negedge bench.rst_core_n) core_fall_ns = $realtime;
  always @(negedge bench.rst_bb_n) bb_fall_ns = $realtime;

  always @(posedge bench.clk_core) begin
    edge_t sample;
    sample.at = $realtime;
    sample.high = bench.rst_core_n;
    #(bench.core_period / 5.0);
    foreach (counted[g]) begin
      sample.pulsed[g] = pulses[g] != counted[g];
      counted[g] = pulses[g];
    end
    if (bench.gate_event != bench.EVENT_NONE) core_edges.push_back(sample);
  end

  always @(posedge bench.clk_bb) begin
    edge_t sample;
    sample.at = $realtime;
    sample.high = bench.rst_bb_n;
    sample.pulsed = '0;
    if (bench.gate_event != bench.EVENT_NONE) bb_edges.push_back(sample);
  end

  // EVENTS
  int event_kind = 0;
  int event_size = 0;

  always @(bench.gate_event) begin
    if (bench.gate_event != bench.EVENT_NONE) begin
      event_kind = bench.gate_event;
      event_size = bench.gate_event_size;
      core_edges.delete();
      bb_edges.delete();
    end else if (event_kind != bench.EVENT_NONE) begin
      check_event();
      event_kind = bench.EVENT_NONE;
    end
  end

  function automatic string event_name(input int kind);
    case (kind)
      bench.EVENT_QUIET:           return "converter in reset";
      bench.EVENT_REPLAY:          return "replay of a stored record";
      bench.EVENT_EMPTY_REPLAY:    return "replay of an empty record";
      bench.EVENT_READ:            return $sformatf("read of %0d registers", event_size);
      bench.EVENT_NO_WRITE:        return "write of count 0 and unknown opcode";
      bench.EVENT_WRITE:           return $sformatf("write of %0d words", event_size);
      bench.EVENT_WRITE_PRIMARY:   return $sformatf("write of %0d words changing PRIMARY_FREQ", event_size);
      bench.EVENT_WRITE_BANDWIDTH: return $sformatf("write of %0d words changing BANDWIDTH", event_size);
      bench.EVENT_BB_RESET:        return "baseband reset";
      bench.EVENT_CORE_RESET:      return "core reset";
      default:                     return "unknown event";
    endcase
  endfunction

  // Index of the n-th core edge after a time, or -1.
  function automatic int core_edge_after(input real at, input int n);
    int seen = 0;
    foreach (core_edges[k]) begin
      if (core_edges[k].at > at) seen++;
      if (seen == n) return k;
    end
    return -1;
  endfunction

  function automatic int bb_edge_after(input real at, input int n);
    int seen = 0;
    foreach (bb_edges[k]) begin
      if (bb_edges[k].at > at) seen++;
      if (seen == n) return k;
    end
    return -1;
  endfunction

  // Every gate must pulse at exactly the edges marked in its expected trace.
  task automatic compare_trace(input string name, input bit [GATES-1:0] expected[$]);
    foreach (core_edges[k]) begin
      for (int g = 0; g < GATES; g++) begin
        if (core_edges[k].pulsed[g] != expected[k][g]) begin
          bench.fail($sformatf("%s: %s %s a pulse at the clk_core edge of %0.3f ns", name, GATE_NAMES[g],
                               expected[k][g] ? "missed" : "gave", core_edges[k].at));
          return;
        end
      end
    end
  endtask

  task automatic check_event();
    string name = event_name(event_kind);
    int    total [GATES] = '{default: 0};
    int    expected [GATES] = '{default: 0};
    bit    counts_only = 1'b1;
    real   latest_ns = 1.0e12;

    foreach (core_edges[k]) for (int g = 0; g < GATES; g++) total[g] += core_edges[k].pulsed[g];
    $display("[%0t] gate event, %s, pulses:%s", $time, name, counts_text(total));
    events_checked++;

    case (event_kind)
      bench.EVENT_EMPTY_REPLAY: expected[RECORD] = 3;
      bench.EVENT_READ: begin
        expected[RECORD] = 3 * event_size;
        latest_ns = bench.read_beat_ns;
      end
      bench.EVENT_WRITE: begin
        expected = '{default: event_size + 2};
        latest_ns = bench.last_word_ns + 100.0;
      end
      bench.EVENT_WRITE_PRIMARY: begin
        expected = '{default: event_size + 3};
        latest_ns = bench.last_word_ns + 100.0;
      end
      bench.EVENT_WRITE_BANDWIDTH: begin
        expected = '{default: event_size + 3};
        expected[RECORD] = event_size + 4;
        latest_ns = bench.last_word_ns + 100.0;
      end
      bench.EVENT_REPLAY, bench.EVENT_BB_RESET, bench.EVENT_CORE_RESET: counts_only = 1'b0;
      default: ;
    endcase

    if (counts_only) begin
      foreach (total[g])
        if (total[g] != expected[g])
          bench.fail($sformatf("%s: %s gave %0d pulses, expected %0d", name, GATE_NAMES[g], total[g], expected[g]));
      foreach (core_edges[k])
        if (core_edges[k].pulsed != '0 && core_edges[k].at >= latest_ns)
          bench.fail($sformatf("%s: pulse at %0.3f ns, after %0.3f ns", name, core_edges[k].at, latest_ns));
    end else begin
      case (event_kind)
        bench.EVENT_REPLAY:     check_replay(name);
        bench.EVENT_BB_RESET:   check_bb_reset(name);
        bench.EVENT_CORE_RESET: check_core_reset(name);
        default: ;
      endcase
    end
  endtask

  // g_record is open at every edge from no later than the 20th after the header through the end of the
  // replay, and the last pulse comes in_range 200 ns before the end beat's transfer.
  task automatic check_replay(input string name);
    int first = -1;
    int last = -1;
    int latest_start = core_edge_after(bench.last_word_ns, 20);
    foreach (core_edges[k]) begin
      if (core_edges[k].pulsed[RECORD]) begin
        if (first < 0) first = k;
        last = k;
      end
      if (core_edges[k].pulsed & ~(GATES'(1) << RECORD)) begin
        bench.fail($sformatf("%s: a gate other than g_record pulsed at %0.3f ns", name, core_edges[k].at));
        return;
      end
    end
    if (first < 0 || latest_start < 0) begin
      bench.fail($sformatf("%s: g_record never opened", name));
      return;
    end
    if (first > latest_start)
      bench.fail($sformatf("%s: g_record opened at %0.3f ns, more than 20 edges after the header at %0.3f ns", name,
                           core_edges[first].at, bench.last_word_ns));
    for (int k = first; k <= last; k++)
      if (!core_edges[k].pulsed[RECORD]) begin
        bench.fail($sformatf("%s: g_record shut at %0.3f ns during the replay", name, core_edges[k].at));
        break;
      end
    if (core_edges[last].at >= bench.replay_end_ns || core_edges[last].at < bench.replay_end_ns - 200.0)
      bench.fail($sformatf("%s: last g_record pulse at %0.3f ns, end beat taken at %0.3f ns", name,
                           core_edges[last].at, bench.replay_end_ns));
  endtask

  // g_record passes two pulses, on the sixth and seventh clk_core edges after B3.
  task automatic check_bb_reset(input string name);
    bit [GATES-1:0] expected[$];
    int b1 = -1;
    int flush;
    foreach (bb_edges[k]) if (b1 < 0 && bb_edges[k].at > bb_fall_ns && bb_edges[k].high) b1 = k;
    if (b1 < 0 || b1 + 2 >= bb_edges.size()) begin
      bench.fail($sformatf("%s: no release seen", name));
      return;
    end
    flush = core_edge_after(bb_edges[b1 + 2].at, 6);
    foreach (core_edges[k]) expected.push_back((k == flush || k == flush + 1) ? GATES'(1) << RECORD : '0);
    compare_trace(name, expected);
  endtask

  // Every gate pulses from the second edge after the fall through C3. g_record adds two pulses when the
  // output FIFO's flush ends, the first on the fifth clk_core edge after the third clk_bb edge after C3.
  task automatic check_core_reset(input string name);
    bit [GATES-1:0] expected[$];
    int first = core_edge_after(core_fall_ns, 1);
    int c1 = -1;
    int flush;
    foreach (core_edges[k]) if (c1 < 0 && k >= first && core_edges[k].high) c1 = k;
    if (first < 0 || c1 < 0 || c1 + 16 >= core_edges.size()) begin
      bench.fail($sformatf("%s: no release seen", name));
      return;
    end
    flush = core_edge_after(bb_edges[bb_edge_after(core_edges[c1 + 2].at, 3)].at, 5);
    if (flush < c1 + FLUSH_FIRST[grade] - 1 || flush > c1 + FLUSH_LAST[grade] - 1)
      bench.fail($sformatf("%s: flush pulses from C%0d, expected C%0d to C%0d", name, flush - c1 + 1,
                           FLUSH_FIRST[grade], FLUSH_LAST[grade]));
    foreach (core_edges[k]) begin
      bit [GATES-1:0] gates_open = (k > first && k <= c1 + 2) ? '1 : '0;
      if (k == flush || k == flush + 1) gates_open[RECORD] = 1'b1;
      expected.push_back(gates_open);
    end
    compare_trace(name, expected);
    $display("[%0t] %s: %0d edges seen low, flush pulses from C%0d", $time, name, c1 - first, flush - c1 + 1);
  endtask

endmodule

// The gate cell is probed by its type, because its instance path differs between the RTL and a flattened
// netlist. Each probe finds its gate in its own path.
module rxfe_gate_probe (
  input logic CLK,
  input logic ENA,
  input logic GCLK
);

  int gate;
  int bank;

  initial begin
    gate = rxfe_gate_tb.gate_of($sformatf("%m"));
    bank = rxfe_gate_tb.bank_of($sformatf("%m"));
    if (gate >= 0) rxfe_gate_tb.probes_found++;
    if (bank >= 0) rxfe_gate_tb.bank_probes[bank]++;
  end

  always @(posedge GCLK) begin
    if (gate >= 0) rxfe_gate_tb.pulses[gate]++;
    if (bank >= 0) rxfe_gate_tb.bank_pulses[bank]++;
  end

  always @(posedge CLK) begin
    if (gate >= 0) rxfe_gate_tb.gate_inputs[gate]++;
    if (bank >= 0) rxfe_gate_tb.bank_inputs[bank]++;
  end

  always @(posedge rxfe_gate_tb.bench.clk_core) if (bank >= 0) rxfe_gate_tb.bank_enables[bank] = $sampled(ENA);

endmodule

bind ICGx2_ASAP7_75t_L rxfe_gate_probe probe (.CLK(CLK), .ENA(ENA), .GCLK(GCLK));

// Each macro clock pin is judged at the next edge of its parent clock. The enable and the pulse count are
// both read as sampled before an edge, so no update at that edge can race the check. The enable seen at
// edge N is the one the macro took, and the pulses gained up to edge N+1 belong to edge N.
module rxfe_macro_probe #(
  parameter string PIN = ""
) (
  input logic CLK,
  input logic ENABLE
);

  int   clock;
  int   parent;
  int   pulses = 0;
  bit   pending = 1'b0;                   // the previous parent edge waits for its pulses
  logic pending_enable;
  int   pending_pulses;
  real  pending_ns;

  wire functional = !rxfe_gate_tb.bench.scan_en && !rxfe_gate_tb.bench.scan_mode;

  initial begin
    clock = rxfe_gate_tb.macro_clock_of($sformatf("%m"), PIN);
    if (clock >= 0) begin
      parent = rxfe_gate_tb.MACRO_PARENTS[clock];
      rxfe_gate_tb.macro_probes[clock]++;
    end else begin
      parent = -1;
      rxfe_gate_tb.stray_probes++;
    end
  end

  always @(posedge CLK) pulses++;

  always @(posedge rxfe_gate_tb.bench.clk_core) if (parent == rxfe_gate_tb.CORE) take_edge();
  always @(posedge rxfe_gate_tb.bench.clk_bb) if (parent == rxfe_gate_tb.BASEBAND) take_edge();
  always @(posedge rxfe_gate_tb.bench.clk_adc) if (parent == rxfe_gate_tb.CONVERTER) take_edge();

  // Enables are unknown until the first reset has acted in a four-state run, and those edges are skipped.
  task automatic take_edge();
    int   count = $sampled(pulses);
    logic enable = $sampled(ENABLE);
    if (pending) rxfe_gate_tb.check_macro_edge(clock, pending_enable, count - pending_pulses, pending_ns);
    pending = $sampled(functional) && (rxfe_gate_tb.bench.armed || !$isunknown(enable));
    pending_enable = enable;
    pending_pulses = count;
    pending_ns = $realtime;
  endtask

endmodule

bind fakeregfile_64x64 rxfe_macro_probe #(.PIN("rclk")) read_probe (.CLK(rclk), .ENABLE(ren_in));
bind fakeregfile_64x64 rxfe_macro_probe #(.PIN("wclk")) write_probe (.CLK(wclk), .ENABLE(wen_in));
bind fakeram_256x64 rxfe_macro_probe #(.PIN("clk")) probe (.CLK(clk), .ENABLE(ce_in));
bind fakeram7_128x64 rxfe_macro_probe #(.PIN("clk")) probe (.CLK(clk), .ENABLE(ce_in));
