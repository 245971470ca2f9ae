`timescale 1ns/1fs
// Pulses of the regional and bank clock gates while streaming and around single events, at one clk_core period.
module gate_activity_tb;

  localparam int GATES = 20;                 // six regional gates, then the fourteen bank gates
  localparam int RECORD = 5;
  localparam int WINDOW = 1000;              // clk_core edges
  localparam real SETTLE_NS = 4000.0;        // last restart to the first counted edge
  localparam real STEADY_NS = 12000.0;       // counted traffic of a steady case
  localparam real EVENT_TAIL_NS = 400.0;     // last stimulus of an event to its end
  localparam int ROUNDS = 24;

  // CLOCKS
  // Rising edges follow real-valued schedules. A stretch lengthens one low phase once, which moves the clock's
  // phase against the other two.
  localparam int ADC = 0;
  localparam int CORE = 1;
  localparam int BB = 2;

  real period [3] = '{6.25, 0.833, 2.50075};  // clk_bb 300 ppm off 2.5 ns, so its phase sweeps
  real next_rise [3] = '{1.37, 0.213, 0.59};
  real stretch [3] = '{0.0, 0.0, 0.0};
  logic [2:0] clock = '0;

  for (genvar id = 0; id < 3; id++) begin : generator
    initial forever begin
      #(next_rise[id] - $realtime);
      clock[id] = 1'b1;
      #(period[id] / 2.0);
      clock[id] = 1'b0;
      next_rise[id] += period[id] + stretch[id];
      stretch[id] = 0.0;
    end
  end

  task automatic align_to(input int id, input real fraction);
    case (id)
      ADC: @(posedge clock[ADC]);
      CORE: @(posedge clock[CORE]);
      default: @(posedge clock[BB]);
    endcase
    #(fraction * period[id]);
  endtask

  // DUT PORTS
  logic        rst_adc_n = 1'b0;
  logic [95:0] adc_data = '0;
  logic        rst_bb_n = 1'b0;
  wire         out_valid;
  wire  [63:0] out_data;
  logic        out_ready = 1'b1;
  logic        cfg_valid = 1'b0;
  logic [31:0] cfg_data = '0;
  wire         cfg_ready;
  wire  [7:0]  cca_busy;
  logic        rst_core_n = 1'b0;
  wire  [15:0] scan_out;

  rxfe dut (
    .clk_adc    (clock[ADC]),
    .rst_adc_n  (rst_adc_n),
    .adc_data   (adc_data),
    .clk_bb     (clock[BB]),
    .rst_bb_n   (rst_bb_n),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .out_ready  (out_ready),
    .cfg_valid  (cfg_valid),
    .cfg_data   (cfg_data),
    .cfg_ready  (cfg_ready),
    .cca_busy   (cca_busy),
    .clk_core   (clock[CORE]),
    .rst_core_n (rst_core_n),
    .clk_scan   (1'b0),
    .scan_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (16'h0000),
    .scan_out   (scan_out)
  );

  // CONVERTER WORDS
  // Hashed from the clk_adc edge number, so that neighbouring words differ.
  longint adc_edges = 0;

  function automatic logic [95:0] converter_word(input longint edge_number);
    logic [95:0] word;
    logic [63:0] state;
    state = edge_number * 64'h9E37_79B9_7F4A_7C15 + 64'h632B_E59B_D9B4_E019;
    for (int part = 0; part < 8; part++) begin
      state ^= state >> 31;
      state *= 64'hBF58_476D_1CE4_E5B9;
      state ^= state >> 27;
      word[12 * part +: 12] = {state[40], state[40:30]};
    end
    return word;
  endfunction

  always @(posedge clock[ADC]) begin
    adc_edges++;
    #1.0 adc_data = converter_word(adc_edges + 1);
  end

  // LOG
  int log_file;

  task automatic stop(input string message);
    $fdisplay(log_file, "error %s", message);
    $fclose(log_file);
    $fatal(1, message);
  endtask

  // CONFIGURATION AND OUTPUT
  real last_word_ns = 0.0;                   // transfer of the last configuration word
  int  replay_ends = 0;
  real replay_end_ns = 0.0;
  int  read_beats = 0;
  real read_beat_ns = 0.0;

  task automatic send(input logic [31:0] words[$]);
    @(posedge clock[BB]);
    #0.3;
    foreach (words[k]) begin
      cfg_valid = 1'b1;
      cfg_data = words[k];
      do @(posedge clock[BB]); while (cfg_ready !== 1'b1);
      last_word_ns = $realtime;
      #0.3;
      cfg_valid = 1'b0;
    end
  endtask

  task automatic write_registers(input int address, input logic [31:0] values[$]);
    logic [31:0] words[$];
    words.push_back({4'd1, 12'(values.size()), 16'(address)});
    foreach (values[k]) words.push_back(values[k]);
    send(words);
  endtask

  always @(posedge clock[BB])
    if (out_valid === 1'b1 && out_ready) begin
      if (out_data[63:62] == 2'd2 && out_data[60]) begin
        replay_ends++;
        replay_end_ns = $realtime;
      end
      if (out_data[63:62] == 2'd3) begin
        read_beats++;
        read_beat_ns = $realtime;
      end
    end

  task automatic wait_count(ref int count, input int target, input real timeout_ns, input string what);
    real start = $realtime;
    while (count < target && $realtime - start < timeout_ns) #10;
    if (count < target) stop($sformatf("%s not seen within %0.0f ns", what, timeout_ns));
  endtask

  // PULSES
  // Each clk_core edge is judged a fifth of a period after it, when its pulses have landed.
  wire [GATES-1:0] gated = {
    dut.u_hb_cascade.primary_stage[5].u_hb.clk_even, dut.u_hb_cascade.primary_stage[5].u_hb.clk_odd,
    dut.u_hb_cascade.primary_stage[4].u_hb.clk_even, dut.u_hb_cascade.primary_stage[4].u_hb.clk_odd,
    dut.u_hb_cascade.primary_stage[3].u_hb.clk_even, dut.u_hb_cascade.primary_stage[3].u_hb.clk_odd,
    dut.u_hb_cascade.u_hb2.clk_even, dut.u_hb_cascade.u_hb2.clk_odd,
    dut.u_chsel.clk_acc[3], dut.u_chsel.clk_acc[2], dut.u_chsel.clk_acc[1], dut.u_chsel.clk_acc[0],
    dut.u_chsel.clk_rotation, dut.u_chsel.clk_taps,
    dut.u_record.clk_record, dut.u_energy_detect.clk_energy, dut.u_chsel.clk_chsel,
    dut.u_hb_cascade.primary_clk, dut.u_hb_cascade.hb2_clk, dut.u_hb_cascade.hb1_clk};
  int pulses [GATES] = '{default: 0};
  int judged [GATES] = '{default: 0};

  for (genvar g = 0; g < GATES; g++) begin : counter
    always @(posedge gated[g]) pulses[g]++;
  end

  typedef struct {
    real at;
    bit  core_high;                          // rst_core_n seen high at this edge
    bit  restart;                            // the cascade or the primary path restarts at this edge
    bit  counted;
    bit  [GATES-1:0] pulsed;
  } edge_t;

  real last_restart_ns = 0.0;
  bit  counting = 1'b0;
  bit  recording = 1'b0;
  edge_t event_edges[$];

  always @(posedge clock[CORE]) begin
    edge_t sample;
    sample.at = $realtime;
    sample.core_high = rst_core_n;
    sample.restart = dut.u_hb_cascade.primary_restart === 1'b1;
    sample.counted = counting;
    if (sample.restart) last_restart_ns = sample.at;
    #(period[CORE] / 5.0);
    foreach (judged[g]) begin
      sample.pulsed[g] = pulses[g] != judged[g];
      judged[g] = pulses[g];
    end
    if (sample.counted) count_edge(sample);
    if (recording) event_edges.push_back(sample);
  end

  // STEADY WINDOWS
  // Every window of WINDOW consecutive counted edges, kept as running sums over a ring of the last edges.
  bit [GATES-1:0] ring [WINDOW];
  int edges_counted;
  int windows;
  int restarts_counted;
  int words_counted;
  int window_sum [GATES];
  int total [GATES];
  int low [GATES];
  int high [GATES];

  always @(posedge clock[ADC]) if (counting) words_counted++;

  task automatic count_edge(input edge_t sample);
    int slot = edges_counted % WINDOW;
    restarts_counted += sample.restart;
    foreach (window_sum[g]) begin
      if (edges_counted >= WINDOW) window_sum[g] -= ring[slot][g];
      window_sum[g] += sample.pulsed[g];
      total[g] += sample.pulsed[g];
    end
    ring[slot] = sample.pulsed;
    edges_counted++;
    if (edges_counted < WINDOW) return;
    windows++;
    foreach (window_sum[g]) begin
      if (window_sum[g] < low[g]) low[g] = window_sum[g];
      if (window_sum[g] > high[g]) high[g] = window_sum[g];
    end
  endtask

  function automatic string counts_text(input int counts [GATES]);
    string text = "";
    foreach (counts[g]) text = {text, $sformatf(" %0d", counts[g])};
    return text;
  endfunction

  int cases = 0;
  int code_now = 3;

  // The restart that a change causes must come within 1 us, and none may come while the case is counted.
  task automatic steady_case(input string change, input int timing, input real changed_ns);
    while (last_restart_ns <= changed_ns && $realtime - changed_ns < 1000.0) #10;
    if (last_restart_ns <= changed_ns) stop($sformatf("no restart after the %s change at %0.3f ns", change, changed_ns));
    #(last_restart_ns + SETTLE_NS - $realtime);
    edges_counted = 0;
    windows = 0;
    restarts_counted = 0;
    words_counted = 0;
    window_sum = '{default: 0};
    total = '{default: 0};
    low = '{default: WINDOW + 1};
    high = '{default: -1};
    @(negedge clock[CORE]);
    counting = 1'b1;
    #(STEADY_NS);
    @(negedge clock[CORE]);
    counting = 1'b0;
    #(period[CORE]);
    if (restarts_counted > 0) stop($sformatf("%0d restarts while counting case %0d", restarts_counted, cases));
    $fdisplay(log_file, "case %0d code %0d change %s timing %0d edges %0d words %0d windows %0d pulses%s low%s high%s",
              cases, code_now, change, timing, edges_counted, words_counted, windows, counts_text(total),
              counts_text(low), counts_text(high));
    cases++;
  endtask

  // BANDWIDTH and PRIMARY_FREQ in one packet
  task automatic commit(input int code, input logic [15:0] freq);
    write_registers(16'h0000, '{32'(code), 32'(freq)});
    code_now = code;
  endtask

  // Eight timings of the bandwidth change against the converter words at every code, a change of
  // PRIMARY_FREQ alone after four of them, and a converter reset at every code. clk_core is moved by a
  // share of its period before each change.
  task automatic steady_cases();
    int codes [4] = '{2, 1, 0, 3};
    for (int timing = 0; timing < 8; timing++)
      foreach (codes[c]) begin
        stretch[CORE] = ((timing * 4 + c) % 8) / 8.0 * period[CORE];
        align_to(ADC, timing / 8.0);
        #(0.37 * timing);
        commit(codes[c], 16'h6000 + 16'(c * 16'h0111));
        steady_case("bandwidth", timing, last_word_ns);
        if (timing % 2 == 1) begin
          align_to(ADC, ((timing + 3) % 8) / 8.0);
          commit(codes[c], 16'h1234 + 16'(c));
          steady_case("primary", timing, last_word_ns);
        end
      end
    foreach (codes[c]) begin
      commit(codes[c], 16'h2000);
      #(SETTLE_NS);
      align_to(ADC, 0.3);
      rst_adc_n = 1'b0;
      #10;
      rst_adc_n = 1'b1;
      steady_case("converter", 0, $realtime);
    end
  endtask

  // EVENTS
  // One stimulus at a time with the converter held in reset, counted from the stimulus until the gates are
  // quiet again. The record kept from streaming at code 3 is replayed with out_ready held low for 2 us, and
  // the core reset, 40 to 97.5 ns long, comes last and puts every register back.
  int  events = 0;
  real mark_ns;                              // the replay header's transfer, or the fall of a reset
  real bb_edges[$];                          // clk_bb edges seen with rst_bb_n high during the event

  always @(posedge clock[BB]) if (recording && rst_bb_n) bb_edges.push_back($realtime);

  task automatic open_event();
    event_edges.delete();
    bb_edges.delete();
    recording = 1'b1;
  endtask

  function automatic int first_pulse(input int gate, input int from);
    for (int k = from; k < event_edges.size(); k++) if (event_edges[k].pulsed[gate]) return k;
    return -1;
  endfunction

  function automatic int last_pulse(input int gate);
    for (int k = event_edges.size() - 1; k >= 0; k--) if (event_edges[k].pulsed[gate]) return k;
    return -1;
  endfunction

  function automatic int first_edge_after(input real at);
    foreach (event_edges[k]) if (event_edges[k].at > at) return k;
    return -1;
  endfunction

  // Pulses of the edges from first to last, by gate
  function automatic string pulses_text(input int first, input int last);
    int counts [GATES] = '{default: 0};
    for (int k = first; k <= last && k < event_edges.size(); k++)
      foreach (counts[g]) counts[g] += event_edges[k].pulsed[g];
    return counts_text(counts);
  endfunction

  // A time from an edge of the event, or -1 when there is no such edge
  function automatic real gap_ns(input int index, input real at, input bit after);
    if (index < 0) return -1.0;
    return after ? event_edges[index].at - at : at - event_edges[index].at;
  endfunction

  task automatic close_event(input int round, input string name, input int size, input real tail_ns = EVENT_TAIL_NS);
    string extra = "";
    int    counted_to;
    int    last_any = -1;
    #(tail_ns);
    recording = 1'b0;
    counted_to = event_edges.size() - 1;
    foreach (event_edges[k]) if (event_edges[k].pulsed != '0) last_any = k;
    case (name)
      "replay": begin
        int first = first_pulse(RECORD, 0);
        int last = last_pulse(RECORD);
        extra = $sformatf(" span %0d start %0d end_ns %0.3f", (first < 0) ? 0 : last - first + 1,
                          (first < 0) ? -1 : first - first_edge_after(mark_ns) + 1,
                          gap_ns(last, replay_end_ns, 1'b0));
      end
      "read": extra = $sformatf(" end_ns %0.3f", gap_ns(last_pulse(RECORD), read_beat_ns, 1'b0));
      "write", "write_primary", "write_bandwidth":
        extra = $sformatf(" after_ns %0.3f", gap_ns(last_any, last_word_ns, 1'b1));
      "bb_reset": begin
        int b1 = -1;
        int after_b3;
        int first;
        int second;
        foreach (bb_edges[k]) if (b1 < 0 && bb_edges[k] > mark_ns) b1 = k;
        if (b1 < 0 || b1 + 2 >= bb_edges.size()) stop($sformatf("baseband reset of round %0d: no B3 seen", round));
        after_b3 = first_edge_after(bb_edges[b1 + 2]);
        if (after_b3 < 0) stop($sformatf("baseband reset of round %0d: no clk_core edge after B3", round));
        first = first_pulse(RECORD, after_b3);
        second = (first < 0) ? -1 : first_pulse(RECORD, first + 1);
        extra = $sformatf(" flush %0d %0d", (first < 0) ? -1 : first - after_b3 + 1,
                          (second < 0) ? -1 : second - after_b3 + 1);
      end
      // Counts run through C3, and the pulses after it are given apart.
      "core_reset": begin
        int first = first_edge_after(mark_ns);
        int c1 = -1;
        int flush;
        if (first >= 0)
          for (int k = first; k < event_edges.size(); k++) if (c1 < 0 && event_edges[k].core_high) c1 = k;
        if (c1 < 0 || c1 + 2 >= event_edges.size()) stop($sformatf("core reset of round %0d: no C3 seen", round));
        flush = first_pulse(RECORD, c1 + 3);
        extra = $sformatf(" low_edges %0d late%s flush %0d", c1 - first, pulses_text(c1 + 3, counted_to),
                          (flush < 0) ? -1 : flush - c1 + 1);
        counted_to = c1 + 2;
      end
      default: ;
    endcase
    $fdisplay(log_file, "event %0d %s size %0d pulses%s%s", round, name, size, pulses_text(0, counted_to), extra);
    events++;
    #(EVENT_TAIL_NS);
  endtask

  task automatic event_round(input int round);
    logic [31:0] none[$];
    logic [31:0] thresholds[$];
    align_to(ADC, 0.5);
    rst_adc_n = 1'b0;
    #2000;

    open_event();
    close_event(round, "quiet", 0, 2000.0);

    open_event();
    @(posedge clock[BB]);
    #0.3;
    out_ready = 1'b0;
    send('{32'h2000_0000});
    mark_ns = last_word_ns;
    #2000;
    @(posedge clock[BB]);
    #0.3;
    out_ready = 1'b1;
    wait_count(replay_ends, replay_ends + 1, 5000.0, "end beat of the replay");
    close_event(round, "replay", 0);

    open_event();
    send('{32'h2000_0000});
    wait_count(replay_ends, replay_ends + 1, 1000.0, "end beat of the empty replay");
    close_event(round, "empty_replay", 0);

    open_event();
    send('{{4'd3, 12'd2, 16'h0000}});
    wait_count(read_beats, read_beats + 2, 1000.0, "register-read beats");
    close_event(round, "read", 2);

    open_event();
    write_registers(16'h0000, none);
    send('{32'h9000_0005});
    close_event(round, "no_write", 0);

    for (int j = 0; j < 3; j++) thresholds.push_back(32'h0004_0000 + 32'(j + 1));
    open_event();
    write_registers(16'h0010, thresholds);
    close_event(round, "write", 3);

    open_event();
    write_registers(16'h0001, '{32'h2222});
    close_event(round, "write_primary", 1);

    open_event();
    write_registers(16'h0000, '{32'd2, 32'h6000});
    close_event(round, "write_bandwidth", 2);

    open_event();
    align_to(BB, 0.3);
    mark_ns = $realtime;
    rst_bb_n = 1'b0;
    #20;
    rst_bb_n = 1'b1;
    close_event(round, "bb_reset", 0);

    open_event();
    align_to(CORE, 0.5);
    mark_ns = $realtime;
    rst_core_n = 1'b0;
    #(40.0 + 2.5 * round);
    rst_core_n = 1'b1;
    code_now = 3;
    close_event(round, "core_reset", 0);

    open_event();
    close_event(round, "quiet", 0, 1000.0);

    align_to(ADC, 0.3);
    rst_adc_n = 1'b1;
  endtask

  // RUN
  initial begin
    string log_path;
    if (!$value$plusargs("period_ns=%f", period[CORE])) period[CORE] = 0.833;
    if (!$value$plusargs("log=%s", log_path)) log_path = "gate_activity.log";
    log_file = $fopen(log_path, "w");
    if (log_file == 0) $fatal(1, $sformatf("cannot open %s", log_path));
    $fdisplay(log_file, "period %0.10f window %0d settle_ns %0.0f steady_ns %0.0f rounds %0d", period[CORE], WINDOW,
              SETTLE_NS, STEADY_NS, ROUNDS);

    #20 rst_adc_n = 1'b1;
    #7.3 rst_bb_n = 1'b1;
    #5.1 rst_core_n = 1'b1;
    #4500;
    steady_cases();
    for (int round = 0; round < ROUNDS; round++) begin
      stretch[CORE] = (0.37 * round + 0.11) - period[CORE] * $floor((0.37 * round + 0.11) / period[CORE]);
      #(5000.0 + 0.29 * round);
      event_round(round);
    end
    $fdisplay(log_file, "end cases %0d events %0d", cases, events);
    $fclose(log_file);
    $display("gate activity at %0.10f ns: %0d steady cases, %0d events", period[CORE], cases, events);
    $finish;
  end

  // A run that hangs fails.
  initial begin
    #3ms;
    stop("the run did not finish within 3 ms");
  end

endmodule
