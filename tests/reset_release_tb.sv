`timescale 1ns/1fs
// Reset release counts of the RXFE interface at the ports, over sweeps of the clock phases.
module reset_release_tb;

  // CLOCKS
  // Each clock keeps its period, and a case moves its phase once, long before the release, by stretching one
  // low phase.
  localparam int ADC = 0;
  localparam int CORE = 1;
  localparam int BB = 2;
  localparam real TIE_NS = 0.002;          // events this close to a threshold may fall either way

  real period [3] = '{6.25, 0.941, 2.5};
  real rise_time [3] = '{1.37, 0.213, 0.59};  // current rising edge while high, the next one while low
  real stretch [3] = '{0.0, 0.0, 0.0};      // added to the next low phase
  logic [2:0] clock = '0;

  for (genvar id = 0; id < 3; id++) begin : generator
    initial forever begin
      #(rise_time[id] - $realtime);
      clock[id] = 1'b1;
      #(period[id] / 2.0);
      clock[id] = 1'b0;
      rise_time[id] += period[id] + stretch[id];
      stretch[id] = 0.0;
    end
  end

  task automatic wait_rise(input int id);
    case (id)
      ADC: @(posedge clock[ADC]);
      CORE: @(posedge clock[CORE]);
      default: @(posedge clock[BB]);
    endcase
  endtask

  task automatic wait_fall(input int id);
    case (id)
      ADC: @(negedge clock[ADC]);
      CORE: @(negedge clock[CORE]);
      default: @(negedge clock[BB]);
    endcase
  endtask

  function automatic real modulo(input real value, input real base);
    return value - base * $floor(value / base);
  endfunction

  // first rising edge at or after the given time, with no stretch pending
  function automatic real next_rise(input int id, input real after);
    return rise_time[id] + period[id] * $ceil((after - rise_time[id]) / period[id]);
  endfunction

  // Moves a clock so that its rising edges fall on target plus whole periods, and returns once they do.
  task automatic place_clock(input int id, input real target);
    wait_rise(id);
    stretch[id] = modulo(target - rise_time[id] - period[id], period[id]);
    wait_fall(id);
    #0.001;
  endtask

  // DUT PORTS
  wire         clk_adc = clock[ADC];
  wire         clk_core = clock[CORE];
  wire         clk_bb = clock[BB];
  logic        rst_adc_n = 1'b0;
  logic [95:0] adc_data;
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
    .clk_adc    (clk_adc),
    .rst_adc_n  (rst_adc_n),
    .adc_data   (adc_data),
    .clk_bb     (clk_bb),
    .rst_bb_n   (rst_bb_n),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .out_ready  (out_ready),
    .cfg_valid  (cfg_valid),
    .cfg_data   (cfg_data),
    .cfg_ready  (cfg_ready),
    .cca_busy   (cca_busy),
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .clk_scan   (1'b0),
    .scan_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (16'h0000),
    .scan_out   (scan_out)
  );

  // RESULT
  int misses = 0;
  int cases = 0;
  int cases_planned = 0;

  task automatic miss(input string message);
    misses++;
    $display("MISS %s", message);
  endtask

  // rising edges of each clock seen with its reset pin low, counted from the start of a pulse
  int edges_low [3] = '{0, 0, 0};

  always @(posedge clk_adc) if (!rst_adc_n) edges_low[ADC]++;
  always @(posedge clk_core) if (!rst_core_n) edges_low[CORE]++;
  always @(posedge clk_bb) if (!rst_bb_n) edges_low[BB]++;

  // CONVERTER WORDS
  // A word is numbered by the clk_adc edge that samples it. Its eight parts are hashed from that number, so
  // that neighbouring words differ and a restart one word off gives other samples.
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

  longint adc_edges = 0;
  bit     a1_pending = 1'b0;
  longint a1_edge = 0;
  real    a1_ns = 0.0;

  initial adc_data = converter_word(1);

  always @(posedge clk_adc) begin
    adc_edges++;
    if (a1_pending && rst_adc_n) begin
      a1_edge = adc_edges;
      a1_ns = $realtime;
      a1_pending = 1'b0;
    end
    #1.0 adc_data = converter_word(adc_edges + 1);
  end

  // FULL-BAND MODEL
  // HB1 and HB2 restarted at a given word, which is the full-band stream at bandwidth code 3.
  localparam int HB1_TAPS = 11;
  localparam int HB2_TAPS = 31;
  localparam int HB1 [HB1_TAPS] = '{185, 0, -1773, 0, 9780, 16384, 9780, 0, -1773, 0, 185};
  localparam int HB2 [HB2_TAPS] = '{-40, 0, 125, 0, -278, 0, 532, 0, -947, 0, 1665, 0, -3211, 0, 10346, 16384,
                                    10346, 0, -3211, 0, 1665, 0, -947, 0, 532, 0, -278, 0, 125, 0, -40};
  localparam int CHECK_BEATS = 6;
  localparam int HB2_OUTPUTS = 2 * CHECK_BEATS;
  localparam int HB1_OUTPUTS = 2 * HB2_OUTPUTS;
  localparam int INPUTS = 2 * HB1_OUTPUTS;

  function automatic int round_saturate(input longint sum);
    longint value = (sum + 64'sd16384) >>> 15;
    return (value > 2047) ? 2047 : (value < -2048) ? -2048 : int'(value);
  endfunction

  function automatic logic [47:0] model_beat(input longint first_word, input int beat);
    int x [INPUTS];
    int y1 [HB1_OUTPUTS];
    int y2 [HB2_OUTPUTS];
    logic [47:0] result;
    for (int part = 0; part < 2; part++) begin
      for (int n = 0; n < INPUTS; n++) begin
        logic [95:0] word = converter_word(first_word + n / 4);
        x[n] = $signed(word[24 * (n % 4) + 12 * part +: 12]);
      end
      for (int m = 0; m < HB1_OUTPUTS; m++) begin
        longint sum = 0;
        for (int k = 0; k < HB1_TAPS; k++)
          if (2 * m + 1 - k >= 0) sum += longint'(HB1[k]) * x[2 * m + 1 - k];
        y1[m] = round_saturate(sum);
      end
      for (int m = 0; m < HB2_OUTPUTS; m++) begin
        longint sum = 0;
        for (int k = 0; k < HB2_TAPS; k++)
          if (2 * m + 1 - k >= 0) sum += longint'(HB2[k]) * y1[2 * m + 1 - k];
        y2[m] = round_saturate(sum);
      end
      for (int s = 0; s < 2; s++) result[24 * s + 12 * part +: 12] = 12'(y2[2 * beat + s]);
    end
    return result;
  endfunction

  // BEATS
  typedef struct {
    real         at;
    logic [63:0] data;
  } beat_t;

  beat_t beats [$];

  always @(posedge clk_bb)
    if (out_valid === 1'b1 && out_ready) beats.push_back('{$realtime, out_data});

  function automatic bit restart_beat(input logic [63:0] data);
    return data[63:61] == 3'b001 && data[59:58] == 2'd3;
  endfunction

  // CONVERTER RELEASE
  // The pulse falls fall_phase of a clk_adc period after an edge and covers the next covered edges. It rises
  // rise_phase of a period after the last edge it covers, or after the edge it fell behind when it covers none.
  // The phases stay 0.1 period clear of the edges. clk_core is placed so that its first edge after A1 comes
  // lag of a core period later.
  localparam int ADC_LOOKBACK = 2;
  localparam int ADC_LOOKAHEAD = 12;

  int adc_found [3][$];                     // A-edge of the first word kept, by pulse kind

  task automatic converter_case(input int covered, input real fall_phase, input real rise_phase, input real lag);
    real    edge_ns = next_rise(ADC, $realtime + 40.0);
    real    a1_planned = edge_ns + (covered + 1) * period[ADC];
    real    fall_ns = edge_ns + fall_phase * period[ADC];
    real    release_ns = edge_ns + (covered + rise_phase) * period[ADC];
    real    lag_ns;
    int     kind = (covered >= 2) ? 0 : (covered == 1) ? 1 : 2;
    int     expected = 6 + kind;
    int     first = -1;
    int     found [$];
    int     index = 0;
    bit     restarted = 1'b0;
    logic [63:0] seen [$];
    string  label;

    cases_planned++;
    place_clock(CORE, a1_planned + lag * period[CORE]);
    #(fall_ns - $realtime);
    edges_low[ADC] = 0;
    rst_adc_n = 1'b0;
    #(release_ns - $realtime);
    a1_pending = 1'b1;
    rst_adc_n = 1'b1;
    wait (!a1_pending);
    wait_rise(CORE);
    lag_ns = $realtime - a1_ns;
    label = $sformatf("converter release over %0d edges, clk_core %0.3f ns after A1", covered, lag_ns);
    if (edges_low[ADC] != covered || a1_ns < a1_planned - 0.001 || a1_ns > a1_planned + 0.001) begin
      miss($sformatf("%s: pulse built low over %0d edges with A1 at %0.3f ns, planned %0.3f ns", label,
                     edges_low[ADC], a1_ns, a1_planned));
      return;
    end

    // restart beat and the full-band beats after it
    while (seen.size() < CHECK_BEATS && $realtime < release_ns + 3000.0) begin
      while (index < beats.size()) begin
        if (beats[index].at > release_ns && beats[index].data[63:62] == 2'd0) begin
          if (!restarted && beats[index].data[61]) restarted = 1'b1;
          if (restarted && seen.size() < CHECK_BEATS) seen.push_back(beats[index].data);
        end
        index++;
      end
      wait_rise(BB);
    end
    if (seen.size() < CHECK_BEATS) begin
      miss($sformatf("%s: %0d full-band beats after the restart within 3 us", label, seen.size()));
      return;
    end
    if (!restart_beat(seen[0])) miss($sformatf("%s: restart beat %h is not full band at code 3 with disc", label,
                                               seen[0]));

    for (longint word = a1_edge - ADC_LOOKBACK; word <= a1_edge + ADC_LOOKAHEAD; word++) begin
      bit same = 1'b1;
      for (int b = 0; b < CHECK_BEATS; b++)
        if (seen[b][47:0] != model_beat(word, b)) same = 1'b0;
      if (same) found.push_back(int'(word - a1_edge) + 1);
    end
    cases++;
    if (found.size() == 1) first = found[0];
    $display("converter release over %0d edges, phases %0.2f %0.2f, clk_core %0.3f ns after A1: first word at A%0d",
             covered, fall_phase, rise_phase, lag_ns, first);
    if (found.size() == 0) miss($sformatf("%s: no restart between A%0d and A%0d gives the stream", label,
                                          1 - ADC_LOOKBACK, 1 + ADC_LOOKAHEAD));
    else if (found.size() > 1) miss($sformatf("%s: %0d restarts give the stream", label, found.size()));
    else if (first != expected) miss($sformatf("%s: first word at A%0d, expected A%0d", label, first, expected));
    if (first > 0) adc_found[kind].push_back(first);
    #400;
  endtask

  // Pulses over five and two edges, one edge and none, each at eight phases of clk_core against A1.
  task automatic converter_releases();
    real over_edges [4][2] = '{'{0.2, 0.5}, '{0.8, 0.15}, '{0.5, 0.85}, '{0.35, 0.3}};  // {fall, rise}
    real between_edges [4][2] = '{'{0.1, 0.25}, '{0.2, 0.9}, '{0.45, 0.55}, '{0.7, 0.9}};
    int  covered [4] = '{5, 2, 1, 0};
    foreach (covered[c])
      for (int k = 0; k < 8; k++)
        if (covered[c] > 0)
          converter_case(covered[c], over_edges[(k + c) % 4][0], over_edges[(k + c) % 4][1], (k + 0.5) / 8.0);
        else
          converter_case(0, between_edges[k % 4][0], between_edges[k % 4][1], (k + 0.5) / 8.0);
  endtask

  // BASEBAND RELEASE
  // d is the time from B3 to the next clk_core edge. The pulse falls 0.3 of a clk_bb period after an edge and
  // rises 0.4 of a period after the last edge it covers.
  real bb_ready_threshold;
  real bb_beat_threshold;
  int  bb_ready_seen [2] = '{0, 0};         // cases at B8, B9
  int  bb_beat_seen [2] = '{0, 0};          // cases at B10, B11
  real bb_d_low = 1.0e9;
  real bb_d_high = -1.0;

  function automatic bit count_allowed(input int seen, input real d, input real threshold, input int below);
    if (d < threshold - TIE_NS) return seen == below;
    if (d > threshold + TIE_NS) return seen == below + 1;
    return seen == below || seen == below + 1;
  endfunction

  task automatic baseband_case(input real d_target, input int covered);
    real edge_ns = next_rise(BB, $realtime + 40.0);
    real fall_ns = edge_ns + 0.3 * period[BB];
    real release_ns = edge_ns + (covered + 0.4) * period[BB];
    real b1_planned = edge_ns + (covered + 1) * period[BB];
    real b3_ns = -1.0;
    real d = -1.0;
    int  ready_edge = 0;
    int  beat_edge = 0;
    logic [63:0] first_beat;

    cases_planned++;
    place_clock(CORE, b1_planned + 2.0 * period[BB] + d_target);
    #(fall_ns - $realtime);
    edges_low[BB] = 0;
    rst_bb_n = 1'b0;
    #(release_ns - $realtime);
    rst_bb_n = 1'b1;

    for (int edges = 1; edges <= 40 && (ready_edge == 0 || beat_edge == 0); edges++) begin
      wait_rise(BB);
      if (edges == 1 && ($realtime < b1_planned - 0.001 || $realtime > b1_planned + 0.001)) break;
      if (edges == 3) begin
        b3_ns = $realtime;
        fork
          begin
            wait_rise(CORE);
            d = $realtime - b3_ns;
          end
        join_none
      end
      if (ready_edge == 0 && cfg_ready === 1'b1) ready_edge = edges;
      if (beat_edge == 0 && out_valid === 1'b1 && out_ready) begin
        beat_edge = edges;
        first_beat = out_data;
      end
    end

    if (edges_low[BB] != covered || b3_ns < 0.0 || d < 0.0) begin
      miss($sformatf("baseband release, d %0.3f ns: pulse low over %0d edges, built for %0d, or B1 off its plan",
                     d_target, edges_low[BB], covered));
      return;
    end
    cases++;
    bb_d_low = (d < bb_d_low) ? d : bb_d_low;
    bb_d_high = (d > bb_d_high) ? d : bb_d_high;
    $display("baseband release, d %0.3f ns: cfg_ready high at B%0d, first transfer at B%0d", d, ready_edge,
             beat_edge);
    if (ready_edge == 8 || ready_edge == 9) bb_ready_seen[ready_edge - 8]++;
    if (beat_edge == 10 || beat_edge == 11) bb_beat_seen[beat_edge - 10]++;
    if (ready_edge == 0) miss($sformatf("baseband release, d %0.3f ns: cfg_ready not high by B40", d));
    else if (!count_allowed(ready_edge, d, bb_ready_threshold, 8))
      miss($sformatf("baseband release, d %0.3f ns: cfg_ready high at B%0d, expected B%0d", d, ready_edge,
                     (d < bb_ready_threshold) ? 8 : 9));
    if (beat_edge == 0) miss($sformatf("baseband release, d %0.3f ns: no transfer by B40", d));
    else begin
      if (!count_allowed(beat_edge, d, bb_beat_threshold, 10))
        miss($sformatf("baseband release, d %0.3f ns: first transfer at B%0d, expected B%0d", d, beat_edge,
                       (d < bb_beat_threshold) ? 10 : 11));
      if (!restart_beat(first_beat))
        miss($sformatf("baseband release, d %0.3f ns: first beat %h is not full band at code 3 with disc", d,
                       first_beat));
    end
    #300;
  endtask

  // d over the whole core period, and on both sides of each threshold that lies within it
  task automatic baseband_releases();
    real targets [$];
    real thresholds [2] = '{bb_ready_threshold, bb_beat_threshold};
    for (int k = 0; k < 24; k++) targets.push_back((k + 0.5) / 24.0 * period[CORE]);
    targets.push_back(0.004);
    targets.push_back(period[CORE] - 0.004);
    foreach (thresholds[t])
      if (thresholds[t] > 0.01 && thresholds[t] < period[CORE] - 0.01) begin
        targets.push_back(thresholds[t] - 0.005);
        targets.push_back(thresholds[t] + 0.005);
      end
    foreach (targets[k]) baseband_case(targets[k], 4 + k % 4);
  endtask

  // CORE RELEASE
  // The first clk_bb edge after C1 comes bb_offset later, and clk_adc edges fall adc_phase of their period
  // after C1. The pin is low over 40 to 47 clk_core edges.
  int core_beat_first;                      // expected window of the first transfer, in clk_bb edges after C1
  int core_beat_last;
  int core_beat_low = 1000;
  int core_beat_high = 0;
  int core_ready_seen [2] = '{0, 0};        // cases at the 6th and 7th edge

  task automatic core_case(input real adc_phase, input real bb_offset);
    real c1_planned = next_rise(CORE, $realtime + 300.0);
    real c1_ns = -1.0;
    real c3_ns = -1.0;
    real first_bb_ns = -1.0;
    int  low_edges = 40 + cases_planned % 8;
    int  ready_edge = 0;
    int  beat_edge = 0;
    int  edges = 0;
    bit  edge_by_c3;
    bit  tie;
    logic [63:0] first_beat;
    string label;

    cases_planned++;
    place_clock(ADC, c1_planned + adc_phase * period[ADC]);
    place_clock(BB, c1_planned + bb_offset);
    #(c1_planned - (low_edges + 0.5) * period[CORE] - $realtime);
    edges_low[CORE] = 0;
    rst_core_n = 1'b0;
    #(low_edges * period[CORE]);
    rst_core_n = 1'b1;
    fork
      begin
        wait_rise(CORE);
        c1_ns = $realtime;
        repeat (2) wait_rise(CORE);
        c3_ns = $realtime;
      end
    join_none

    while (edges < 60 && (ready_edge == 0 || beat_edge == 0)) begin
      wait_rise(BB);
      if (c1_ns < 0.0 || $realtime <= c1_ns) continue;
      edges++;
      if (edges == 1) first_bb_ns = $realtime;
      if (ready_edge == 0 && cfg_ready === 1'b1) ready_edge = edges;
      if (beat_edge == 0 && out_valid === 1'b1 && out_ready) begin
        beat_edge = edges;
        first_beat = out_data;
      end
    end

    label = $sformatf("core release, clk_adc at %0.2f of its period after C1, first clk_bb edge %0.3f ns after C1",
                      adc_phase, first_bb_ns - c1_ns);
    if (edges_low[CORE] != low_edges || c1_ns < c1_planned - 0.001 || c1_ns > c1_planned + 0.001 || c3_ns < 0.0 ||
        first_bb_ns < 0.0) begin
      miss($sformatf("%s: pulse low over %0d edges, built for %0d, or C1 at %0.3f ns off its plan at %0.3f ns", label,
                     edges_low[CORE], low_edges, c1_ns, c1_planned));
      return;
    end
    cases++;
    edge_by_c3 = first_bb_ns <= c3_ns;
    tie = first_bb_ns > c3_ns - TIE_NS && first_bb_ns < c3_ns + TIE_NS;
    $display("%s: cfg_ready high at edge %0d, first transfer at edge %0d", label, ready_edge, beat_edge);
    if (ready_edge == 6 || ready_edge == 7) core_ready_seen[ready_edge - 6]++;
    if (ready_edge == 0) miss($sformatf("%s: cfg_ready not high by edge 60", label));
    else if (tie ? (ready_edge != 6 && ready_edge != 7) : (ready_edge != (edge_by_c3 ? 7 : 6)))
      miss($sformatf("%s: cfg_ready high at edge %0d, expected %0d", label, ready_edge, edge_by_c3 ? 7 : 6));
    if (beat_edge == 0) miss($sformatf("%s: no transfer by edge 60", label));
    else begin
      core_beat_low = (beat_edge < core_beat_low) ? beat_edge : core_beat_low;
      core_beat_high = (beat_edge > core_beat_high) ? beat_edge : core_beat_high;
      if (beat_edge < core_beat_first || beat_edge > core_beat_last)
        miss($sformatf("%s: first transfer at edge %0d, expected %0d to %0d", label, beat_edge, core_beat_first,
                       core_beat_last));
      if (!restart_beat(first_beat))
        miss($sformatf("%s: first beat %h is not full band at code 3 with disc", label, first_beat));
    end
    #150;
  endtask

  // A grid of 25 converter phases by 15 baseband phases, and clk_bb edges just either side of C1 and C3.
  task automatic core_releases();
    real c3_offset = 2.0 * period[CORE];
    real near [4] = '{0.005, c3_offset - 0.005, c3_offset + 0.005, period[BB] - 0.005};
    for (int a = 0; a < 25; a++)
      for (int b = 0; b < 15; b++) core_case((a + 0.5) / 25.0, (b + 0.5) / 15.0 * period[BB]);
    foreach (near[n])
      for (int a = 0; a < 2; a++) core_case(0.25 + 0.5 * a, near[n]);
  endtask

  // RUN
  initial begin
    real core_period;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 0.833;
    if (core_period > 0.833 * 0.99 && core_period < 0.833 * 1.01) begin
      core_beat_first = 25;
      core_beat_last = 28;
    end else if (core_period > 0.941 * 0.99 && core_period < 0.941 * 1.01) begin
      core_beat_first = 26;
      core_beat_last = 29;
    end else begin
      $display("MISS no counts for a clk_core period of %0.3f ns", core_period);
      $display("RELEASE FAIL");
      $fatal(1, "period out of range");
    end
    period[CORE] = core_period;
    bb_ready_threshold = period[BB] - 2.0 * period[CORE];
    bb_beat_threshold = 2.0 * period[BB] - 5.0 * period[CORE];
    $display("clk_core period %0.3f ns, baseband thresholds %0.3f and %0.3f ns", period[CORE], bb_ready_threshold,
             bb_beat_threshold);

    #20 rst_adc_n = 1'b1;
    #7.3 rst_bb_n = 1'b1;
    #5.1 rst_core_n = 1'b1;
    #2000;
    converter_releases();
    #1200;
    baseband_releases();
    #1200;
    core_releases();
    finish_run();
  end

  task automatic finish_run();
    string kinds [3] = '{"two or more edges", "one edge", "no edge"};
    foreach (kinds[k]) begin
      int low = 1000;
      int high = 0;
      for (int i = 0; i < adc_found[k].size(); i++) begin
        low = (adc_found[k][i] < low) ? adc_found[k][i] : low;
        high = (adc_found[k][i] > high) ? adc_found[k][i] : high;
      end
      $display("FIGURE converter release over %s: %0d cases, first word at A%0d to A%0d", kinds[k],
               adc_found[k].size(), low, high);
    end
    $display("FIGURE baseband release: d %0.3f to %0.3f ns, cfg_ready at B8 %0d and B9 %0d times, first transfer at B10 %0d and B11 %0d times",
             bb_d_low, bb_d_high, bb_ready_seen[0], bb_ready_seen[1], bb_beat_seen[0], bb_beat_seen[1]);
    $display("FIGURE core release: cfg_ready at the 6th edge %0d and the 7th %0d times, first transfer at clk_bb edges %0d to %0d after C1",
             core_ready_seen[0], core_ready_seen[1], core_beat_low, core_beat_high);
    if (cases != cases_planned) miss($sformatf("%0d of %0d cases reached their counts", cases, cases_planned));
    if (misses == 0) begin
      $display("RELEASE PASS: %0d cases at clk_core %0.3f ns", cases, period[CORE]);
      $finish;
    end
    $display("RELEASE FAIL: %0d misses in %0d cases at clk_core %0.3f ns", misses, cases_planned, period[CORE]);
    $fatal(1, "reset release counts differ from the interface");
  endtask

  // A run that hangs fails.
  initial begin
    #300us;
    miss("the run did not finish within 300 us");
    $display("RELEASE FAIL: %0d misses at clk_core %0.3f ns", misses, period[CORE]);
    $fatal(1, "time-out");
  end

endmodule
