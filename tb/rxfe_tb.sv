`timescale 1ns/1ps
// Self-checking top-level testbench of rxfe against the sequences of the reference model.
module rxfe_tb;

  // VECTOR SHAPES
  localparam int PATTERN_COUNT = 7;
  localparam int WORDS = 32;              // converter words per pattern period
  localparam int PERIOD = 128;            // converter samples per pattern period
  localparam int CANDIDATES = 128;        // restart positions per table
  localparam int LENGTH = 64;             // samples per candidate
  localparam int TABLE_COUNT = 5;
  localparam int TAP_SLOTS = 64;
  localparam int CHSEL_TAPS = 32;        // taps in use; the rest of the 64 addresses are unused

  localparam int SILENCE = 0;
  localparam int MIX = 1;
  localparam int TONES8 = 2;
  localparam int BUSY10 = 3;
  localparam int BUSYDC = 4;
  localparam int EDGE10 = 5;
  localparam int EDGEDC = 6;
  localparam int FULL_SCALE_DC = 7;       // not in the vectors, every sample is (2047, 0)

  localparam logic [31:0] THRESHOLD_DEFAULT = 32'h0004_0000;
  localparam int SCAN_FULL_BEATS = 20;      // beats from the input FIFO's backlog in scan mode
  localparam int SCAN_PRIMARY_BEATS = 2;
  localparam int ADC_RELEASE_EDGES = 6;     // first word kept is the one on the bus at A6
  localparam int ADC_RELEASE_EDGES_ONE = 7; // after a pulse low over one clk_adc edge
  localparam int ADC_RELEASE_EDGES_NONE = 8; // after a pulse low over no clk_adc edge
  localparam real STREAM_SETTLE_NS = 4000.0;  // restart to the first streaming window
  localparam real STREAM_WINDOW_NS = 1000.0;  // open for 1,000 clk_core edges and a margin
  localparam real IDLE_DRAIN_NS = 2000.0;     // converter reset to the first gate event
  localparam real EVENT_TAIL_NS = 400.0;      // last stimulus of a gate event to its end
  localparam real ADC_PERIOD = 6.25;
  localparam real BB_PERIOD = 2.50075;    // 300 ppm off 2.5 ns, so the phase against clk_adc sweeps

  // DUT PORTS
  logic        clk_adc = 1'b0;
  logic        rst_adc_n = 1'b0;
  logic [95:0] adc_data = '0;
  logic        clk_bb = 1'b0;
  logic        rst_bb_n = 1'b0;
  logic        out_valid;
  logic [63:0] out_data;
  logic        out_ready = 1'b1;
  logic        cfg_valid = 1'b0;
  logic [31:0] cfg_data = '0;
  logic        cfg_ready;
  logic [7:0]  cca_busy;
  logic        clk_core = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        clk_scan = 1'b0;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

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
    .clk_scan   (clk_scan),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // VECTORS
  logic [95:0] stimulus [0:PATTERN_COUNT*WORDS-1];
  logic [23:0] table_full [0:TABLE_COUNT*CANDIDATES*LENGTH-1];
  logic [23:0] table_primary [0:TABLE_COUNT*CANDIDATES*LENGTH-1];
  logic [19:0] table_keys [0:TABLE_COUNT-1];
  logic [7:0]  model_flags [0:PATTERN_COUNT*4-1];
  logic [15:0] default_taps [0:TAP_SLOTS-1];

  // RESULT
  string test_name;
  int    error_count = 0;
  int    error_limit = 10;                // +error_limit=N lets a run report more misses before it stops
  bit    armed = 1'b0;                    // outputs are judged only after the first reset

  task automatic fail(input string message);
    error_count++;
    $display("[%0t] ERROR %s", $time, message);
    if (error_count >= error_limit) finish_bench();
  endtask

  bit finished = 1'b0;

  task automatic finish_bench();
    if (finished) return;
    finished = 1'b1;
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  endtask

  // CLOCKS
  // Edges are placed from real-valued schedules so that the three clocks keep drifting against one another.
  real core_period = 0.941;
  real core_pause_ns = 0.0;               // clk_core is held low this long once, then runs on
  bit  clocks_held = 1'b0;                // the functional clocks stop high at their next rising edge

  initial begin
    real next_edge;
    next_edge = 0.213;
    forever begin
      #(next_edge - $realtime);
      clk_core = ~clk_core;
      if (clk_core && clocks_held) wait (!clocks_held);
      next_edge += core_period / 2.0;
      if (!clk_core && core_pause_ns > 0.0) begin
        next_edge += core_pause_ns;
        core_pause_ns = 0.0;
      end
    end
  end

  initial begin
    real next_edge;
    next_edge = 1.37;
    forever begin
      #(next_edge - $realtime);
      clk_adc = ~clk_adc;
      if (clk_adc && clocks_held) wait (!clocks_held);
      next_edge += ADC_PERIOD / 2.0;
    end
  end

  initial begin
    real next_edge;
    next_edge = 0.59;
    forever begin
      #(next_edge - $realtime);
      clk_bb = ~clk_bb;
      if (clk_bb && clocks_held) wait (!clocks_held);
      next_edge += BB_PERIOD / 2.0;
    end
  end

  initial begin
    #3.3;
    forever #5.0 clk_scan = ~clk_scan;
  end

  // CONVERTER DRIVER
  // Every word passes through its inverse between 0.4 ns and its settling time, which varies from 0.4 to 2.8 ns.
  // In scan mode the capture registers run on clk_scan, so the words follow that clock.
  wire converter_clock = scan_mode ? clk_scan : clk_adc;
  int     pattern = MIX;
  int     pattern_next = MIX;
  longint word_index = 0;
  longint bus_word = 0;                   // word index on the bus, captured at the next edge
  real    pattern_edge_ns = 0.0;          // capture edge of the first word of the current pattern

  initial begin
    logic [95:0] word;
    real settle;
    forever begin
      @(posedge converter_clock);
      if (pattern_next != pattern) begin
        pattern = pattern_next;
        pattern_edge_ns = $realtime + ADC_PERIOD;
      end
      if (pattern == FULL_SCALE_DC) word = {4{24'h000_7FF}};
      else word = stimulus[pattern * WORDS + int'(word_index % WORDS)];
      settle = 0.1 * ((word_index * 7) % 25);
      word_index++;
      #0.4;
      bus_word = word_index - 1;
      adc_data = ~word;
      #(settle);
      adc_data = word;
    end
  end

  // EXPECTED CONFIGURATION
  int          config_code = 3;           // BANDWIDTH as the bench last committed it
  logic [15:0] config_freq = 16'h0000;

  function automatic int table_for(input int code, input logic [15:0] freq);
    if (pattern != MIX) return -1;
    for (int t = 0; t < TABLE_COUNT; t++)
      if (table_keys[t] == {code[3:0], freq}) return t;
    return -1;
  endfunction

  // The full-band stream does not depend on PRIMARY_FREQ, so any table of the same code serves.
  function automatic int full_table_for(input int code);
    if (pattern != MIX || pattern_next != MIX) return -1;
    for (int t = 0; t < TABLE_COUNT; t++)
      if (table_keys[t][19:16] == code[3:0]) return t;
    return -1;
  endfunction

  function automatic int full_period(input int code);
    return PERIOD >> (5 - code);
  endfunction

  // LIVE STREAM CHECKING
  // A position is {candidate, sample index}. After a restart every candidate is live, and each beat keeps the
  // positions whose table entries match. After a dropped beat the index may have moved on by any even count.
  typedef longint position_list_t[$];

  position_list_t positions_full;
  position_list_t positions_primary;
  int      stream_table [2] = '{-1, -1};
  int      stream_code [2] = '{3, 3};
  bit      restart_due [2] = '{1'b1, 1'b1};
  int      restart_code [2] = '{3, 3};
  int      restart_table [2] = '{-1, -1};
  bit      drops_allowed = 1'b0;
  bit      disc_required [2] = '{1'b0, 1'b0};
  int      live_beats [2] = '{0, 0};
  int      drop_discs [2] = '{0, 0};
  int      restarts_seen [2] = '{0, 0};
  longint  full_index = 0;                // next full-band index when the position is unique
  longint  segment_samples = 0;           // full-band samples seen before the last restart
  real     last_full_ns = 0.0;

  // Sequences after a change of pattern are not in the tables, so content checks stop until the next restart.
  task automatic set_pattern(input int next);
    pattern_next = next;
    stream_table = '{-1, -1};
    restart_table = '{-1, -1};
  endtask

  function automatic logic [23:0] table_word(input int stream, input int table_id, input longint position,
                                             input int code);
    longint candidate = position >> 32;
    longint index = position & 32'hFFFF_FFFF;
    int period = (stream == 0) ? full_period(code) : PERIOD >> 5;
    int slot = (index < LENGTH) ? int'(index) : LENGTH - period + int'((index - LENGTH) % period);
    int address = (table_id * CANDIDATES + int'(candidate)) * LENGTH + slot;
    return (stream == 0) ? table_full[address] : table_primary[address];
  endfunction

  function automatic string sample_text(input logic [23:0] word);
    return $sformatf("(%0d,%0d)", $signed(word[11:0]), $signed(word[23:12]));
  endfunction

  function automatic position_list_t restart_positions();
    position_list_t list;
    for (longint c = 0; c < CANDIDATES; c++) list.push_back(c << 32);
    return list;
  endfunction

  function automatic position_list_t skip_positions(input position_list_t list, input int code, input int stream,
                                                   input int fewest);
    position_list_t grown;
    int period = (stream == 0) ? full_period(code) : PERIOD >> 5;
    foreach (list[k]) begin
      for (int d = fewest; d <= LENGTH / 2 + period; d++) begin
        longint candidate = list[k] >> 32;
        longint index = (list[k] & 32'hFFFF_FFFF) + 2 * d;
        bit seen = 1'b0;
        if (index >= LENGTH) index = LENGTH + (index - LENGTH) % period;
        foreach (grown[g]) if (grown[g] == ((candidate << 32) | index)) seen = 1'b1;
        if (!seen) grown.push_back((candidate << 32) | index);
      end
    end
    return grown;
  endfunction

  task automatic check_live(input int stream, input logic [63:0] data);
    string name = (stream == 0) ? "full band" : "primary";
    bit disc = data[61];
    int code = data[59:58];
    position_list_t list = (stream == 0) ? positions_full : positions_primary;
    position_list_t kept;
    bit restarted = 1'b0;
    bit flushed = disc_required[stream];

    live_beats[stream]++;
    if (data[60] || data[57] || data[56]) fail($sformatf("%s beat %0d: end, empty or reserved bit set (%h)",
                                                         name, live_beats[stream], data));
    if (disc_required[stream] && !disc) fail($sformatf("%s beat %0d: no disc after the output FIFO flush",
                                                       name, live_beats[stream]));
    disc_required[stream] = 1'b0;

    // START OR JUMP
    if (disc && restart_due[stream]) begin
      restart_due[stream] = 1'b0;
      restarted = 1'b1;
      if (stream == 0) segment_samples = full_index;
      restarts_seen[stream]++;
      if (code != restart_code[stream])
        fail($sformatf("%s restart beat: bandwidth code %0d, expected %0d", name, code, restart_code[stream]));
      stream_code[stream] = restart_code[stream];
      stream_table[stream] = restart_table[stream];
      list = restart_positions();
    end else if (disc && drops_allowed) begin
      drop_discs[stream]++;
      // A flush marks the next beat even when no beat of the stream was lost.
      list = skip_positions(list, stream_code[stream], stream, flushed ? 0 : 1);
    end else if (disc) begin
      fail($sformatf("%s beat %0d: disc set with no break", name, live_beats[stream]));
      stream_table[stream] = -1;
    end else if (code != stream_code[stream]) begin
      fail($sformatf("%s beat %0d: bandwidth code %0d, expected %0d", name, live_beats[stream], code,
                     stream_code[stream]));
    end

    // CONTENT
    if (stream_table[stream] >= 0) begin
      foreach (list[k]) begin
        longint next = list[k] + 1;
        if (table_word(stream, stream_table[stream], list[k], code) == data[23:0] &&
            table_word(stream, stream_table[stream], next, code) == data[47:24])
          kept.push_back(list[k] + 2);
      end
      if (kept.size() == 0) begin
        longint guess = list.size() > 0 ? list[0] : 0;
        fail($sformatf("%s beat %0d index %0d: expected %s %s, got %s %s", name, live_beats[stream],
                       guess & 32'hFFFF_FFFF, sample_text(table_word(stream, stream_table[stream], guess, code)),
                       sample_text(table_word(stream, stream_table[stream], guess + 1, code)),
                       sample_text(data[23:0]), sample_text(data[47:24])));
        stream_table[stream] = -1;
      end
      list = kept;
    end
    if (stream == 0) begin
      positions_full = list;
      if (list.size() > 0) full_index = list[0] & 32'hFFFF_FFFF;
      last_full_ns = $realtime;
    end else begin
      positions_primary = list;
    end
    if (mixer_armed) check_mixer(stream, data, restarted);
  endtask

  // PRIMARY MIXER AT 20 MHZ
  // At bandwidth code 0 the primary stream is the mixer output of the full-band stream, so each primary
  // sample n is checked against full-band sample n rotated by the phase n * PRIMARY_FREQ.
  bit          mixer_armed = 1'b0;
  logic [15:0] mixer_freq;
  bit          mixer_started [2];
  logic [23:0] mixer_input[$];
  logic [23:0] mixer_output[$];
  int          mixer_compared = 0;
  int          cos_table [256];

  function automatic logic [11:0] round_saturate(input longint value);
    longint rounded = (value + 1024) >>> 11;
    if (rounded > 2047) rounded = 2047;
    if (rounded < -2048) rounded = -2048;
    return 12'(rounded);
  endfunction

  function automatic logic [23:0] mix_sample(input logic [23:0] sample, input int index);
    longint i = longint'($signed(sample[11:0]));
    longint q = longint'($signed(sample[23:12]));
    longint c = cos_table[index];
    longint s = cos_table[(index + 192) % 256];
    return {round_saturate(q * c - i * s), round_saturate(i * c + q * s)};
  endfunction

  task automatic arm_mixer(input logic [15:0] freq);
    for (int i = 0; i < 256; i++)
      cos_table[i] = int'($rtoi($floor(2047.0 * $cos(6.283185307179586 * i / 256.0) + 0.5)));
    mixer_freq = freq;
    mixer_started = '{1'b0, 1'b0};
    mixer_input.delete();
    mixer_output.delete();
    mixer_compared = 0;
    mixer_armed = 1'b1;
  endtask

  task automatic check_mixer(input int stream, input logic [63:0] data, input bit restarted);
    if (restarted) begin
      mixer_started[stream] = 1'b1;
      if (stream == 0) mixer_input.delete();
      else mixer_output.delete();
    end
    if (!mixer_started[stream]) return;
    if (data[61] && !restarted) begin
      fail($sformatf("mixer check: stream %0d broken by a dropped beat", stream));
      mixer_armed = 1'b0;
      return;
    end
    if (stream == 0) begin
      mixer_input.push_back(data[23:0]);
      mixer_input.push_back(data[47:24]);
    end else begin
      mixer_output.push_back(data[23:0]);
      mixer_output.push_back(data[47:24]);
    end
    while (mixer_started[0] && mixer_started[1] && mixer_input.size() > 0 && mixer_output.size() > 0) begin
      logic [15:0] phase = 16'(mixer_compared * mixer_freq);
      logic [23:0] expected = mix_sample(mixer_input.pop_front(), int'(phase[15:8]));
      logic [23:0] seen = mixer_output.pop_front();
      if (seen !== expected)
        fail($sformatf("primary sample %0d at phase %04h: expected %s, got %s", mixer_compared, phase,
                       sample_text(expected), sample_text(seen)));
      mixer_compared++;
    end
  endtask

  // Arm the restart that a commit, a converter reset or a core reset will cause.
  task automatic expect_restart(input bit full, input bit primary);
    if (full) begin
      restart_due[0] = 1'b1;
      restart_code[0] = config_code;
      restart_table[0] = full_table_for(config_code);
    end
    if (primary) begin
      restart_due[1] = 1'b1;
      restart_code[1] = config_code;
      restart_table[1] = full ? table_for(config_code, config_freq) : -1;
    end
  endtask

  task automatic wait_restart(input real timeout_ns);
    real start = $realtime;
    while ((restart_due[0] || restart_due[1]) && $realtime - start < timeout_ns) #10;
    if (restart_due[0]) fail("full band: no beat with disc at the new setting");
    if (restart_due[1]) fail("primary: no beat with disc at the new setting");
  endtask

  // Run and require both live streams to keep flowing at their rates.
  task automatic run_live(input real time_ns);
    int full_before = live_beats[0];
    int primary_before = live_beats[1];
    int full_rate = 10 << config_code;    // beats per microsecond
    #(time_ns);
    if (live_beats[0] - full_before < int'(0.8 * full_rate * time_ns / 1000.0) - 2)
      fail($sformatf("full band: %0d beats in %0.0f ns", live_beats[0] - full_before, time_ns));
    if (live_beats[1] - primary_before < int'(0.8 * 10 * time_ns / 1000.0) - 2)
      fail($sformatf("primary: %0d beats in %0.0f ns", live_beats[1] - primary_before, time_ns));
  endtask

  // REPLAY AND READ EXPECTATIONS
  typedef struct {
    bit          replay;
    bit          optional;                // a read that a flush may drop
    bit          any_value;               // a read whose value is only recorded
    string       label;                   // case named in a failed read
    int          address;
    logic [31:0] value;
    int          code;
    bit          empty;
    int          words_min;
    int          words_max;
    int          start_rule;              // 0 free, 1 from the break, 2 not before start_bound
    longint      start_bound;
    real         limit_ns;
    real         accepted_ns;
    int          table_id;
    longint      snapshot_index;
    position_list_t snapshot;
  } request_t;

  request_t staged[$];
  request_t requests[$];
  logic [23:0] replay_samples[$];
  int     replay_beats = 0;
  int     replays_done = 0;
  longint replay_end_index = 0;          // live full-band index when the last replay ended
  real    replay_end_ns = 0.0;            // transfer of the last end beat
  real    read_beat_ns = 0.0;             // transfer of the last register-read beat
  int     optional_reads = 0;             // optional reads answered
  real    last_word_ns = 0.0;             // transfer of the last configuration word
  logic [31:0] last_read_value;           // value of the last register-read beat

  function automatic request_t read_request(input int address, input logic [31:0] value);
    request_t r;
    r.replay = 1'b0;
    r.optional = 1'b0;
    r.any_value = 1'b0;
    r.label = "";
    r.address = address;
    r.value = value;
    return r;
  endfunction

  function automatic request_t replay_request(input int code, input bit empty, input int words_min,
                                              input int words_max, input int start_rule,
                                              input longint start_bound, input real limit_ns);
    request_t r;
    r.replay = 1'b1;
    r.optional = 1'b0;
    r.code = code;
    r.empty = empty;
    r.words_min = words_min;
    r.words_max = words_max;
    r.start_rule = start_rule;
    r.start_bound = start_bound;
    r.limit_ns = limit_ns;
    return r;
  endfunction

  task automatic finish_replay(input request_t r);
    int words = replay_samples.size() / 8;
    longint best_end = -1;
    longint best_distance = 1 << 30;
    int checked = 0;

    if (r.empty) begin
      if (replay_beats != 1) fail($sformatf("empty replay: %0d beats, expected one", replay_beats));
    end else begin
      if (replay_samples.size() % 8 != 0)
        fail($sformatf("replay: %0d samples, not whole words", replay_samples.size()));
      if (words < r.words_min || words > r.words_max)
        fail($sformatf("replay: %0d words, expected %0d to %0d", words, r.words_min, r.words_max));
    end
    if (r.limit_ns > 0 && $realtime - r.accepted_ns > r.limit_ns)
      fail($sformatf("replay: ended %0.0f ns after the command, limit %0.0f ns", $realtime - r.accepted_ns,
                     r.limit_ns));

    // Find where the record ends in the live full-band sequence, closest to its index at the command.
    if (!r.empty && r.table_id >= 0 && words > 0) begin
      foreach (r.snapshot[k]) begin
        for (longint e = r.snapshot_index - 16; e <= r.snapshot_index + 16; e++) begin
          longint first = e - replay_samples.size() + 1;
          longint candidate = r.snapshot[k] >> 32;
          bit match = 1'b1;
          if (first < 0) continue;
          for (int s = 0; s < replay_samples.size() && match; s++)
            if (table_word(0, r.table_id, (candidate << 32) | (first + s), r.code) != replay_samples[s])
              match = 1'b0;
          checked++;
          if (match && (e - r.snapshot_index) * (e - r.snapshot_index) < best_distance) begin
            best_distance = (e - r.snapshot_index) * (e - r.snapshot_index);
            best_end = e;
          end
        end
      end
      if (best_end < 0) begin
        fail($sformatf("replay: %0d words match no stretch of the full-band sequence ending near index %0d",
                       words, r.snapshot_index));
      end else begin
        longint first = best_end - replay_samples.size() + 1;
        $display("[%0t] replay of %0d words: full-band samples %0d to %0d (live index %0d at the command)",
                 $time, words, first, best_end, r.snapshot_index);
        if (r.start_rule == 1 && first != 0)
          fail($sformatf("replay: starts at full-band sample %0d, expected the first after the break", first));
        if (r.start_rule == 2 && first < r.start_bound)
          fail($sformatf("replay: starts at full-band sample %0d, recorded before the previous replay ended (%0d)",
                         first, r.start_bound));
      end
    end else if (!r.empty && r.start_rule != 0) begin
      fail("replay: content cannot be placed because the full-band stream is not identified");
    end
    replay_end_index = full_index;
    replay_end_ns = $realtime;
    replays_done++;
  endtask

  task automatic check_side(input int stream, input logic [63:0] data);
    request_t r;
    while (requests.size() > 0 && requests[0].optional &&
           !(stream == 3 && data[47:32] == requests[0].address[15:0]))
      void'(requests.pop_front());
    if (requests.size() == 0) begin
      fail($sformatf("stream %0d beat %h with no request outstanding", stream, data));
      return;
    end
    r = requests[0];
    if (data[56]) fail($sformatf("stream %0d beat %h: reserved bit set", stream, data));
    if (stream == 3) begin
      if (r.replay) begin
        fail($sformatf("register read beat %h while a replay is due", data));
        return;
      end
      void'(requests.pop_front());
      read_beat_ns = $realtime;
      if (r.optional) optional_reads++;
      last_read_value = data[31:0];
      if (data[61] || data[60] || data[57]) fail($sformatf("register read beat %h: disc, end or empty set", data));
      if (r.label != "" && data[47:32] == r.address[15:0] && !r.any_value && data[31:0] !== r.value)
        fail($sformatf("%s: register %04h read %08h, expected %08h", r.label, r.address[15:0], data[31:0], r.value));
      else if (data[47:32] != r.address[15:0] || (!r.any_value && data[31:0] !== r.value))
        fail($sformatf("register read: expected address %04h value %08h, got address %04h value %08h",
                       r.address[15:0], r.value, data[47:32], data[31:0]));
      return;
    end
    if (!r.replay) begin
      fail($sformatf("replay beat %h while register read %04h is due", data, r.address[15:0]));
      return;
    end
    replay_beats++;
    if (data[61] != (replay_beats == 1)) fail($sformatf("replay beat %0d: disc %0b", replay_beats, data[61]));
    if (data[59:58] != r.code[1:0])
      fail($sformatf("replay beat %0d: bandwidth code %0d, expected %0d", replay_beats, data[59:58], r.code));
    if (r.empty && (!data[57] || data[47:0] != '0))
      fail($sformatf("replay beat %h: expected an empty end beat", data));
    if (!r.empty && data[57]) fail($sformatf("replay beat %0d: empty set on a record that holds samples", replay_beats));
    if (!data[57]) begin
      replay_samples.push_back(data[23:0]);
      replay_samples.push_back(data[47:24]);
    end
    if (replay_beats > 1024) fail("replay: more than 1024 beats");
    if (data[60]) begin
      void'(requests.pop_front());
      finish_replay(r);
      replay_samples.delete();
      replay_beats = 0;
    end
  endtask

  // OUTPUT AND RESET MONITOR
  int   bb_reset_edges = 0;
  int   core_reset_edges = 0;
  logic [7:0] cca_expected = '0;
  bit   cca_steady = 1'b0;                // cca_busy and beat tags must equal cca_expected
  logic [7:0] cca_allowed = 8'hFF;        // bits of cca_busy that may be set
  bit   cca_hold = 1'b0;                  // no set bit of cca_expected may fall

  task automatic watch_outputs();
    bb_reset_edges = rst_bb_n ? 0 : bb_reset_edges + 1;
    core_reset_edges = rst_core_n ? 0 : core_reset_edges + 1;
    if (armed) begin
      if ($isunknown({out_valid, cfg_ready, cca_busy}))
        fail($sformatf("unknown output: out_valid %b cfg_ready %b cca_busy %b", out_valid, cfg_ready, cca_busy));
      if ((bb_reset_edges >= 2 || core_reset_edges >= 4) && (out_valid || cfg_ready || cca_busy != 0))
        fail($sformatf("in reset: out_valid %b cfg_ready %b cca_busy %h", out_valid, cfg_ready, cca_busy));
      if (cfg_valid && cfg_ready && !rst_bb_n) fail("configuration word taken during the baseband reset");
      if ((cca_busy & ~cca_allowed) != 0) fail($sformatf("cca_busy %h has idle subchannels set (allowed %h)",
                                                          cca_busy, cca_allowed));
      if (cca_steady && cca_busy !== cca_expected)
        fail($sformatf("cca_busy %h, model %h", cca_busy, cca_expected));
      if (cca_hold && (cca_busy & cca_expected) != cca_expected)
        fail($sformatf("cca_busy %h dropped a busy flag of %h", cca_busy, cca_expected));
      if (out_valid && out_ready) begin
        if ($isunknown(out_data)) fail($sformatf("unknown bits in beat %h", out_data));
        else begin
          if (cca_steady && out_data[63:62] < 2 && out_data[55:48] !== cca_expected)
            fail($sformatf("beat cca field %h, model %h", out_data[55:48], cca_expected));
          if (out_data[63:62] < 2) check_live(int'(out_data[63:62]), out_data);
          else check_side(int'(out_data[63:62]), out_data);
        end
      end
      if (!rst_bb_n) disc_required = '{1'b1, 1'b1};
    end
  endtask

  always @(posedge clk_bb) if (!scan_mode) watch_outputs();
  always @(posedge clk_scan) if (scan_mode) watch_outputs();

  // GATE WINDOWS
  // A bench that wraps this one counts the pulses of the regional gates in these windows. A streaming
  // window is 1,000 clk_core edges of steady traffic, from 4 us after the last restart and with no
  // configuration word. A gate event is one stimulus with the converter held in reset, counted until
  // the gates are quiet again.
  localparam int EVENT_NONE = 0;
  localparam int EVENT_QUIET = 1;
  localparam int EVENT_REPLAY = 2;
  localparam int EVENT_EMPTY_REPLAY = 3;
  localparam int EVENT_READ = 4;
  localparam int EVENT_NO_WRITE = 5;       // write with count 0 and an unknown opcode
  localparam int EVENT_WRITE = 6;
  localparam int EVENT_WRITE_PRIMARY = 7;  // commit that changes PRIMARY_FREQ alone
  localparam int EVENT_WRITE_BANDWIDTH = 8;
  localparam int EVENT_BB_RESET = 9;
  localparam int EVENT_CORE_RESET = 10;

  int  stream_window_code = -1;           // bandwidth code of the open streaming window
  bit  cascade_on_word = 1'b1;            // the cascade last restarted on the first sample of a word
  real last_restart_ns = 0.0;
  int  gate_event = EVENT_NONE;
  int  gate_event_size = 0;               // payload words or registers of the event's packet

  // CONFIGURATION DRIVER
  task automatic send(input logic [31:0] words[$], input real pause_before_last_ns = 0.0,
                      input bit aligned = 1'b1);
    if (aligned) begin
      @(posedge clk_bb);
      #0.3;
    end
    foreach (words[k]) begin
      if (k == words.size() - 1 && pause_before_last_ns > 0) begin
        #(pause_before_last_ns);
        @(posedge clk_bb);
        #0.3;
      end
      cfg_valid = 1'b1;
      cfg_data = words[k];
      do @(posedge clk_bb); while (cfg_ready !== 1'b1);
      last_word_ns = $realtime;
      if (k == 0) take_staged(staged.size());
      #0.3;
      cfg_valid = 1'b0;
    end
  endtask

  // The next count staged requests become due with the word just taken.
  task automatic take_staged(input int count);
    for (int k = 0; k < count; k++) begin
      request_t r = staged.pop_front();
      r.accepted_ns = $realtime;
      r.table_id = stream_table[0];
      r.snapshot = positions_full;
      r.snapshot_index = full_index;
      requests.push_back(r);
    end
  endtask

  // Words offered with gap idle cycles after each transfer, and held while cfg_ready is low. Word k makes
  // releases[k] staged requests due. Setting cfg_abort withdraws the word on offer and ends the task.
  bit cfg_abort = 1'b0;

  task automatic send_spaced(input logic [31:0] words[$], input int releases[$], input int gap);
    @(posedge clk_bb);
    #0.3;
    foreach (words[k]) begin
      if (k > 0 && gap > 0) begin
        cfg_valid = 1'b0;
        cfg_data = ~words[k];
        repeat (gap) @(posedge clk_bb);
        #0.3;
      end
      cfg_valid = 1'b1;
      cfg_data = words[k];
      do @(posedge clk_bb); while (cfg_ready !== 1'b1 && !cfg_abort);
      if (cfg_ready !== 1'b1) break;
      last_word_ns = $realtime;
      take_staged(releases[k]);
      #0.3;
    end
    cfg_valid = 1'b0;
  endtask

  // Headers of unknown opcodes without payload, one a cycle.
  task automatic send_unknown(input int count);
    logic [3:0] opcodes [13] = '{4'd0, 4'd4, 4'd5, 4'd6, 4'd7, 4'd8, 4'd9, 4'd10, 4'd11, 4'd12, 4'd13, 4'd14, 4'd15};
    @(posedge clk_bb);
    #0.3;
    for (int k = 0; k < count; k++) begin
      cfg_valid = 1'b1;
      cfg_data = {opcodes[k % 13], 12'd0, 16'(k)};
      do @(posedge clk_bb); while (cfg_ready !== 1'b1);
      #0.3;
    end
    cfg_valid = 1'b0;
  endtask

  task automatic write_registers(input int address, input logic [31:0] values[$]);
    logic [31:0] words[$];
    words.push_back({4'd1, 12'(values.size()), 16'(address)});
    foreach (values[k]) words.push_back(values[k]);
    send(words);
  endtask

  task automatic read_registers(input int address, input logic [31:0] expected[$]);
    foreach (expected[k]) staged.push_back(read_request(address + k, expected[k]));
    send('{{4'd3, 12'(expected.size()), 16'(address)}});
  endtask

  function automatic int required_requests();
    int count = 0;
    foreach (requests[k]) if (!requests[k].optional) count++;
    return count;
  endfunction

  task automatic wait_requests(input real timeout_ns);
    real start = $realtime;
    while (required_requests() > 0 && $realtime - start < timeout_ns) #10;
    if (required_requests() > 0) begin
      fail($sformatf("%0d register reads or replays still unanswered after %0.0f ns", required_requests(),
                     timeout_ns));
      requests.delete();
    end
  endtask

  // Commit BANDWIDTH and PRIMARY_FREQ in one packet and arm the restarts they cause.
  task automatic set_bandwidth(input int code, input logic [15:0] freq, input real pause_ns = 0.0);
    bit full = (code != config_code);
    bit primary = full || (freq != config_freq);
    logic [31:0] words[$];
    words = '{{4'd1, 12'd2, 16'h0000}, 32'(code), 32'(freq)};
    config_code = code;
    config_freq = freq;
    if (pause_ns > 0) begin
      send(words[0:1]);
      #(pause_ns);
      expect_restart(full, primary);
      send(words[2:2]);
    end else begin
      expect_restart(full, primary);
      send(words);
    end
    if (full) cascade_on_word = 1'b0;
    last_restart_ns = $realtime;
    cca_allowed = 8'hFF;
  endtask

  task automatic check_configuration();
    read_registers(16'h0000, '{32'(config_code), 32'(config_freq)});
    wait_requests(2000);
  endtask

  // RESETS
  task automatic reset_pulse(input int which, input real width_ns);
    case (which)
      0: rst_adc_n = 1'b0;
      1: rst_core_n = 1'b0;
      default: rst_bb_n = 1'b0;
    endcase
    #(width_ns);
    case (which)
      0: rst_adc_n = 1'b1;
      1: rst_core_n = 1'b1;
      default: rst_bb_n = 1'b1;
    endcase
  endtask

  task automatic align_to(input int clock, input real fraction);
    case (clock)
      0: @(posedge clk_adc);
      1: @(posedge clk_core);
      default: @(posedge clk_bb);
    endcase
    case (clock)
      0: #(fraction * ADC_PERIOD);
      1: #(fraction * core_period);
      default: #(fraction * BB_PERIOD);
    endcase
  endtask

  task automatic start_bench();
    #20;
    rst_adc_n = 1'b1;
    #7.3;
    rst_bb_n = 1'b1;
    #5.1;
    rst_core_n = 1'b1;
    @(posedge clk_bb);
    armed = 1'b1;
    last_restart_ns = $realtime;
    expect_restart(1'b1, 1'b1);
    wait_restart(2000);
  endtask

  // TESTS
  task automatic test_bandwidth();
    real pauses [3] = '{7.0, 9.5, 12.0};
    start_bench();
    run_live(1500);

    // A short hold of the core clock lets two converter words become visible together, as the pointer
    // synchronizer can. The stream must go on with no break.
    foreach (pauses[k]) begin
      align_to(0, 0.2 + 0.3 * k);
      core_pause_ns = pauses[k];
      run_live(500);
    end

    // a write of the value already held changes nothing
    write_registers(16'h0000, '{32'd3});
    run_live(500);
    stream_window();

    // held between the words of one packet, so the change must wait for the last word
    set_bandwidth(2, 16'h6000, 1000);
    wait_restart(2000);
    run_live(2000);
    check_configuration();
    stream_window();
    set_bandwidth(1, 16'hC000);
    wait_restart(2000);
    run_live(2500);
    check_configuration();

    // a converter reset restarts the cascade on the first sample of a word
    align_to(0, 0.3);
    expect_restart(1'b1, 1'b1);
    reset_pulse(0, 10);
    cascade_on_word = 1'b1;
    last_restart_ns = $realtime;
    wait_restart(2500);
    stream_window();
    set_bandwidth(0, 16'h0000);
    wait_restart(3000);
    run_live(3500);
    check_configuration();
    stream_window();
    set_bandwidth(3, 16'hD000);
    wait_restart(2000);
    run_live(1500);
    check_configuration();
    stream_window();

    // primary channel alone: only the primary stream restarts
    set_bandwidth(3, 16'h0000);
    wait_restart(2000);
    run_live(1500);
    check_configuration();
    if (restarts_seen[0] != 6 || restarts_seen[1] != 7)
      fail($sformatf("restarts seen %0d and %0d, expected 6 and 7", restarts_seen[0], restarts_seen[1]));

    // 20 MHz with a primary frequency whose phases reach every entry of the cosine table. A full-scale
    // input moves the mixer output by one step for an error of one in any entry.
    set_pattern(FULL_SCALE_DC);
    arm_mixer(16'h4321);
    set_bandwidth(0, 16'h4321);
    wait_restart(3000);
    run_live(4000);
    check_configuration();
    mixer_armed = 1'b0;
    $display("[%0t] mixer check: %0d primary samples at PRIMARY_FREQ %04h", $time, mixer_compared, mixer_freq);
    if (mixer_compared < 64) fail($sformatf("mixer check: %0d primary samples compared", mixer_compared));
    stream_window();
    set_pattern(MIX);
    set_bandwidth(3, 16'h0000);
    wait_restart(2000);
    run_live(1500);
    gate_events();
  endtask

  // GATE WINDOW STIMULUS
  task automatic stream_window();
    if ($realtime < last_restart_ns + STREAM_SETTLE_NS) #(last_restart_ns + STREAM_SETTLE_NS - $realtime);
    stream_window_code = config_code;
    #(STREAM_WINDOW_NS);
    stream_window_code = -1;
  endtask

  task automatic open_event(input int kind, input int size = 0);
    gate_event_size = size;
    gate_event = kind;
  endtask

  task automatic close_event(input real tail_ns = EVENT_TAIL_NS);
    #(tail_ns);
    gate_event = EVENT_NONE;
    #(EVENT_TAIL_NS);
  endtask

  // The record kept from the last run at code 3 is replayed with the converter in reset and out_ready held
  // low, so the replay stalls with the output FIFO full. Every later event finds an empty record. The core
  // reset comes last and puts the thresholds back.
  task automatic gate_events();
    logic [31:0] thresholds[$];
    align_to(0, 0.5);
    rst_adc_n = 1'b0;
    #(IDLE_DRAIN_NS);

    open_event(EVENT_QUIET);
    close_event(2000);

    open_event(EVENT_REPLAY);
    @(posedge clk_bb);
    #0.3;
    out_ready = 1'b0;
    replay(replay_request(config_code, 1'b0, 16, 256, 0, 0, 0));
    #2000;
    @(posedge clk_bb);
    #0.3;
    out_ready = 1'b1;
    wait_requests(3000);
    close_event();

    open_event(EVENT_EMPTY_REPLAY);
    replay(replay_request(config_code, 1'b1, 0, 0, 0, 0, 0));
    wait_requests(1000);
    close_event();

    open_event(EVENT_READ, 2);
    read_registers(16'h0000, '{32'(config_code), 32'(config_freq)});
    wait_requests(1000);
    close_event();

    open_event(EVENT_NO_WRITE);
    write_registers(16'h0000, '{});
    send('{32'h9000_0005});
    close_event();

    for (int j = 0; j < 3; j++) thresholds.push_back(THRESHOLD_DEFAULT + 32'(j + 1));
    open_event(EVENT_WRITE, 3);
    write_registers(16'h0010, thresholds);
    close_event();

    open_event(EVENT_WRITE_PRIMARY, 1);
    config_freq = 16'h2222;
    write_registers(16'h0001, '{32'(config_freq)});
    close_event();

    open_event(EVENT_WRITE_BANDWIDTH, 2);
    config_code = 2;
    config_freq = 16'h6000;
    write_registers(16'h0000, '{32'(config_code), 32'(config_freq)});
    close_event();

    open_event(EVENT_BB_RESET);
    align_to(2, 0.3);
    reset_pulse(2, 20);
    close_event();

    open_event(EVENT_CORE_RESET);
    align_to(1, 0.5);
    reset_pulse(1, 40);
    config_code = 3;
    config_freq = 16'h0000;
    close_event();

    open_event(EVENT_QUIET);
    close_event(1000);

    thresholds.delete();
    for (int j = 0; j < 8; j++) thresholds.push_back(THRESHOLD_DEFAULT);
    read_registers(16'h0010, thresholds);
    wait_requests(1000);
    expect_restart(1'b1, 1'b1);
    align_to(0, 0.3);
    rst_adc_n = 1'b1;
    cascade_on_word = 1'b1;
    wait_restart(3000);
    run_live(1000);
  endtask

  task automatic replay(input request_t r);
    staged.push_back(r);
    send('{32'h2000_0000});
  endtask

  task automatic test_replay();
    start_bench();
    run_live(13500);

    // full record at 160 MHz, with the live streams running
    replay(replay_request(3, 1'b0, 256, 256, 0, 0, 3600));
    wait_requests(5000);
    run_live(2000);

    // A read, a second replay and another read wait behind a running replay, so the core takes each
    // command in the cycle after the one before it ends. The second replay finds an empty record. No
    // beat may leave ahead of the command before it.
    replay(replay_request(3, 1'b0, 30, 52, 0, 0, 3600));
    read_registers(16'h0000, '{32'd3});
    replay(replay_request(3, 1'b1, 0, 0, 0, 0, 3600));
    read_registers(16'h0001, '{32'd0});
    wait_requests(5000);
    run_live(2000);

    // short record since the end of the previous replay
    replay(replay_request(3, 1'b0, 30, 52, 2, replay_end_index - 8, 3600));
    wait_requests(5000);
    run_live(20000);
    replay(replay_request(3, 1'b0, 256, 256, 2, replay_end_index, 3600));
    wait_requests(5000);

    // empty record right after a change to 20 MHz, then a record from the break
    set_bandwidth(0, 16'h0000);
    replay(replay_request(0, 1'b1, 0, 0, 0, 0, 3600));
    wait_requests(3000);
    wait_restart(3000);
    run_live(5000);
    replay(replay_request(0, 1'b0, 8, 14, 1, 0, 3600));
    wait_requests(3000);
    run_live(1000);

    // record after an 80 to 160 MHz change
    set_bandwidth(2, 16'h6000);
    wait_restart(2000);
    run_live(3000);
    set_bandwidth(3, 16'h0000);
    wait_restart(2000);
    run_live(1500);
    replay(replay_request(3, 1'b0, 26, 40, 1, 0, 3600));
    wait_requests(3000);
    run_live(500);
    if (replays_done != 8) fail($sformatf("%0d replays completed, expected 8", replays_done));
  endtask

  task automatic test_backpressure();
    start_bench();
    run_live(1500);
    drops_allowed = 1'b1;

    // long stall, with a read and a replay waiting behind it
    @(posedge clk_bb);
    #0.3;
    out_ready = 1'b0;
    read_registers(16'h0000, '{32'd3});
    replay(replay_request(3, 1'b0, 16, 256, 0, 0, 0));
    #3000;
    @(posedge clk_bb);
    #0.3;
    out_ready = 1'b1;
    wait_requests(6000);

    // random stalls of one to forty cycles
    for (int k = 0; k < 150; k++) begin
      @(posedge clk_bb);
      #0.3;
      out_ready = ($urandom_range(0, 2) != 0);
      if (!out_ready) repeat ($urandom_range(0, 40)) @(posedge clk_bb);
    end
    @(posedge clk_bb);
    #0.3;
    out_ready = 1'b1;
    run_live(2000);
    if (drop_discs[0] == 0 || drop_discs[1] == 0)
      fail($sformatf("no dropped beat was marked (full band %0d, primary %0d)", drop_discs[0], drop_discs[1]));
  endtask

  task automatic test_config();
    logic [31:0] thresholds[$];
    logic [31:0] taps[$];
    logic [31:0] defaults[$];
    start_bench();

    // defaults
    read_registers(16'h0000, '{32'd3, 32'd0, 32'd0, 32'd0});
    for (int j = 0; j < 8; j++) defaults.push_back(THRESHOLD_DEFAULT);
    read_registers(16'h0010, defaults);
    defaults.delete();
    for (int k = 0; k < TAP_SLOTS; k++) defaults.push_back({16'h0000, default_taps[k]});
    read_registers(16'h0100, defaults);
    read_registers(16'h000F, '{32'd0});
    read_registers(16'h0018, '{32'd0});
    read_registers(16'h00FF, '{32'd0});
    read_registers(16'h8000, '{32'd0});
    read_registers(16'hFFFF, '{32'd0});
    wait_requests(3000);

    // unknown opcodes, with payloads that look like headers
    send('{32'h0000_0000});
    send('{32'h4001_0000, 32'h3001_0002});
    send('{32'h7002_0010, 32'h1001_0000, 32'h0000_0002});
    read_registers(16'h0002, '{32'd3});
    send('{32'hF005_0100, 32'h2000_0000, 32'h3002_0000, 32'h1001_0001, 32'h0000_1234, 32'hFFFF_FFFF});
    send('{32'h5000_0001});
    send('{32'h8003_0000, 32'h1002_0000, 32'h0000_0001, 32'h0000_4000});
    write_registers(16'h0000, '{});
    read_registers(16'h0000, '{32'd3, 32'd0, 32'd6});
    wait_requests(2000);
    run_live(300);

    // non-default values, read-only and unused addresses, unused bits
    for (int j = 0; j < 8; j++) thresholds.push_back(32'h1234_5000 + 32'(j * 32'h0101_0101));
    thresholds[7] = 32'hFFFF_FFFF;
    write_registers(16'h0010, thresholds);
    for (int k = 0; k < 48; k++) taps.push_back(32'(-37 * k + 5));
    write_registers(16'h0100, taps);
    write_registers(16'h0002, '{32'h0000_0055});
    write_registers(16'h0003, '{32'hFFFF_FFFF});
    config_code = 2;
    config_freq = 16'h1234;
    expect_restart(1'b1, 1'b1);
    write_registers(16'h0000, '{32'hFFFF_FFFE, 32'hABCD_1234});
    wait_restart(2000);
    read_registers(16'h0000, '{32'd2, 32'h1234, 32'd6, 32'd0});
    read_registers(16'h0010, thresholds);
    foreach (taps[k]) taps[k] = k < CHSEL_TAPS ? taps[k] & 32'hFFFF : 32'd0;
    read_registers(16'h0100, taps);
    wait_requests(3000);

    // core reset returns every register to its default
    reset_pulse(1, 10);
    config_code = 3;
    config_freq = 16'h0000;
    expect_restart(1'b1, 1'b1);
    wait_restart(3000);
    defaults.delete();
    for (int j = 0; j < 8; j++) defaults.push_back(THRESHOLD_DEFAULT);
    read_registers(16'h0000, '{32'd3, 32'd0, 32'd0});
    read_registers(16'h0010, defaults);
    defaults.delete();
    for (int k = 0; k < TAP_SLOTS; k++) defaults.push_back({16'h0000, default_taps[k]});
    read_registers(16'h0100, defaults);
    wait_requests(3000);
    run_live(1000);

    // DROPPED saturates
    send_unknown(16'hFFFE);
    read_registers(16'h0002, '{32'h0000_FFFE});
    send_unknown(1);
    read_registers(16'h0002, '{32'h0000_FFFF});
    send_unknown(3);
    read_registers(16'h0002, '{32'h0000_FFFF});
    wait_requests(2000);
    run_live(500);

    // A round is thirteen words, so over four rounds the stall meets every position of the FIFO pointers,
    // once with the words back to back and once with gaps.
    drops_allowed = 1'b1;
    foreach (threshold_model[j]) threshold_model[j] = THRESHOLD_DEFAULT;
    for (int round = 0; round < 8; round++) begin
      run_live(2000);
      config_backlog(round, round < 4 ? 0 : 3);
    end
    if (replays_done != 8) fail($sformatf("%0d replays completed behind a backlog, expected 8", replays_done));
    run_live(1000);
  endtask

  // CONFIGURATION BACKLOG
  // Longest run of clk_bb cycles in which cfg_ready refused a word on offer.
  int cfg_refused = 0;
  int cfg_refused_longest = 0;
  logic [31:0] threshold_model [8];

  always @(posedge clk_bb) begin
    if (cfg_valid && cfg_ready === 1'b0 && rst_bb_n) begin
      cfg_refused++;
      if (cfg_refused > cfg_refused_longest) cfg_refused_longest = cfg_refused;
    end else begin
      cfg_refused = 0;
    end
  end

  // A replay stalled by out_ready holds a read, and the read holds two overlapping threshold writes and a
  // read of all eight thresholds, more words than the configuration FIFO takes. The first read must return
  // the values from before the writes behind it, the second the last value written to each threshold.
  task automatic config_backlog(input int round, input int gap);
    logic [31:0] words[$];
    int releases[$];

    @(posedge clk_bb);
    #0.3;
    out_ready = 1'b0;

    staged.push_back(replay_request(config_code, 1'b0, 16, 256, 0, 0, 0));
    words.push_back(32'h2000_0000);
    releases.push_back(1);

    staged.push_back(read_request(16'h0010, threshold_model[0]));
    staged.push_back(read_request(16'h0011, threshold_model[1]));
    words.push_back({4'd3, 12'd2, 16'h0010});
    releases.push_back(2);

    words.push_back({4'd1, 12'd4, 16'h0010});
    releases.push_back(0);
    for (int j = 0; j < 4; j++) begin
      threshold_model[j] = 32'hA000_0000 | (32'(round) << 16) | 32'(j);
      words.push_back(threshold_model[j]);
      releases.push_back(0);
    end
    words.push_back({4'd1, 12'd4, 16'h0012});
    releases.push_back(0);
    for (int j = 2; j < 6; j++) begin
      threshold_model[j] = 32'h5B00_0000 | (32'(round) << 16) | 32'(j);
      words.push_back(threshold_model[j]);
      releases.push_back(0);
    end

    foreach (threshold_model[j]) staged.push_back(read_request(16'h0010 + j, threshold_model[j]));
    words.push_back({4'd3, 12'd8, 16'h0010});
    releases.push_back(8);

    cfg_refused_longest = 0;
    fork
      send_spaced(words, releases, gap);
      begin
        #1000;
        @(posedge clk_bb);
        #0.3;
        out_ready = 1'b1;
      end
    join
    wait_requests(4000);
    $display("[%0t] backlog round %0d, gap %0d: cfg_ready refused a word for %0d cycles in a row", $time, round,
             gap, cfg_refused_longest);
    if (cfg_refused_longest < 40)
      fail($sformatf("backlog round %0d: cfg_ready refused a word for only %0d cycles", round, cfg_refused_longest));
  endtask

  // One reset pulse of each width at several phases against the peer clock, each followed by an access.
  task automatic reset_sweep(input int which, input int peer);
    real widths [3] = '{1.0, 3.0, 10.0};
    real phases [3] = '{0.13, 0.47, 0.81};
    foreach (widths[w]) begin
      foreach (phases[p]) begin
        align_to(peer, phases[p]);
        if (which == 1) begin
          config_code = 3;
          config_freq = 16'h0000;
        end
        if (which != 2) expect_restart(1'b1, 1'b1);
        reset_pulse(which, widths[w]);
        // A core reset reaches the baseband side through a synchronizer, and a word taken
        // before cfg_ready falls is discarded, so the access goes to the first ready cycle after it.
        if (which == 1) begin
          for (int c = 0; c < 8; c++) begin
            @(posedge clk_bb);
            if (cfg_ready === 1'b0) break;
          end
        end
        if (which != 0) begin
          staged.push_back(read_request(16'h0000, 32'(config_code)));
          send('{{4'd3, 12'd1, 16'h0000}}, 0, 1'b0);
          wait_requests(2000);
        end
        if (which != 2) wait_restart(2500);
        run_live(1200);
      end
    end
  endtask

  // A reset after each word of a packet, then a bandwidth packet that must apply.
  task automatic reset_in_packet(input int which);
    logic [31:0] packet[$];
    int codes [4] = '{2, 1, 0, 3};
    logic [15:0] freqs [4] = '{16'h6000, 16'hC000, 16'h0000, 16'h0000};
    packet = '{32'h1004_0000, 32'd1, 32'h0000_C000, 32'h0000_0077, 32'h0000_0099};
    for (int k = 1; k <= 4; k++) begin
      send(packet[0:k-1]);
      #0.2;
      if (which == 1) begin
        config_code = 3;
        config_freq = 16'h0000;
        expect_restart(1'b1, 1'b1);
      end
      reset_pulse(which, 3);
      if (which == 1) wait_restart(2500);
      #200;
      // the receiver drops the rest of a packet cut by a core reset
      if (which == 1) send(packet[k:4]);
      set_bandwidth(codes[k-1], freqs[k-1]);
      wait_restart(3000);
      check_configuration();
      run_live(1000);
    end
  endtask

  // Rising edges of each clock, for the release counts.
  real last_edge_ns [3] = '{0.0, 0.0, 0.0};  // clk_adc, clk_core, clk_bb
  always @(posedge clk_adc) last_edge_ns[0] = $realtime;
  always @(posedge clk_core) last_edge_ns[1] = $realtime;
  always @(posedge clk_bb) last_edge_ns[2] = $realtime;

  // RELEASE LATENCY
  // The pulse falls fall_phase of a period after a converter edge and rises rise_phase of a period after the
  // last edge it covers, so it is low over exactly the given count of edges, which a counter confirms. Edge k
  // after the release captures word bus_word + k - 1. The restart candidate that the first beats match names
  // the first word kept.
  int adc_edges_low = 0;

  always @(posedge clk_adc) if (!rst_adc_n) adc_edges_low++;

  task automatic converter_release(input int covered, input real fall_phase, input real rise_phase,
                                   input real core_lag = -1.0);
    longint released_word;
    int edges = 0;
    int expected = (covered >= 2) ? ADC_RELEASE_EDGES : (covered == 1) ? ADC_RELEASE_EDGES_ONE
                                                                        : ADC_RELEASE_EDGES_NONE;
    real fall_ns;
    real width_ns;
    real core_lag_ns;

    // Hold clk_core low once so that its first edge after A1 lags A1 by core_lag of a core period. A search
    // over clk_adc edges does not serve at 833 ps, where two converter periods are 15.006 core periods and the
    // lag hardly moves. A1 comes covered + 2 edges after the edge below, as the pulse falls after the next.
    if (core_lag >= 0.0) begin
      real ahead;
      real lag;
      @(posedge clk_adc);
      ahead = $realtime + (covered + 2) * ADC_PERIOD - last_edge_ns[1];
      lag = 1.0 - (ahead / core_period - $floor(ahead / core_period));
      hold_core(core_period * (core_lag - lag - $floor(core_lag - lag)));
    end

    align_to(0, fall_phase);
    expect_restart(1'b1, 1'b1);
    adc_edges_low = 0;
    fall_ns = $realtime;
    rst_adc_n = 1'b0;
    if (covered == 0) begin
      #((rise_phase - fall_phase) * ADC_PERIOD);
    end else begin
      repeat (covered) @(posedge clk_adc);
      #(rise_phase * ADC_PERIOD);
    end
    released_word = bus_word;
    width_ns = $realtime - fall_ns;
    rst_adc_n = 1'b1;
    if (adc_edges_low != covered)
      fail($sformatf("converter release: pulse low over %0d clk_adc edges, built for %0d", adc_edges_low, covered));

    // clk_core phase at A1, for the log
    @(posedge clk_adc);
    core_lag_ns = $realtime;
    @(posedge clk_core);
    core_lag_ns = $realtime - core_lag_ns;
    if (core_lag >= 0.0 && (core_lag_ns < (core_lag - 0.0625) * core_period ||
                            core_lag_ns >= (core_lag + 0.0625) * core_period))
      fail($sformatf("converter release: clk_core %0.3f ns after A1, placed for %0.3f of a period", core_lag_ns,
                     core_lag));

    wait_restart(2500);
    run_live(300);
    foreach (positions_full[k]) begin
      longint candidate = positions_full[k] >> 32;
      int found = int'((candidate / 4 - released_word % WORDS + WORDS) % WORDS) + 1;
      if (candidate % 4 != 0) fail($sformatf("converter release: restart at sample %0d of a word", candidate % 4));
      else if (edges != 0 && found != edges) fail("converter release: first word kept is ambiguous");
      edges = found;
    end
    $display("[%0t] converter reset over %0d edges, %0.3f ns, phases %0.2f %0.2f, clk_core %0.3f ns after A1: first word at A%0d",
             $time, covered, width_ns, fall_phase, rise_phase, core_lag_ns, edges);
    if (edges == 0) fail("converter release: first word kept is not identified");
    else if (edges != expected)
      fail($sformatf("converter release over %0d edges: first word kept at clk_adc edge %0d, expected %0d", covered,
                     edges, expected));
  endtask

  // Pulses at the shortest width that keeps A6, over one edge and over none. Each case runs at four
  // phases against clk_adc and at eight of clk_core against A1. The phases stay 0.1 of a period clear of
  // the clk_adc edges, so the edges covered do not depend on the order of events at an edge, and the word
  // on the bus has changed by the release.
  task automatic short_converter_releases();
    real over_edge [4][2] = '{'{0.3, 0.3}, '{0.9, 0.1}, '{0.1, 0.9}, '{0.6, 0.4}};  // {fall, rise}
    real between_edges [4][2] = '{'{0.1, 0.2}, '{0.3, 0.9}, '{0.5, 0.6}, '{0.8, 0.9}};
    for (int covered = 2; covered >= 0; covered--)
      for (int k = 0; k < 8; k++)
        if (covered > 0) converter_release(covered, over_edge[k % 4][0], over_edge[k % 4][1], (k + 0.5) / 8.0);
        else converter_release(0, between_edges[k % 4][0], between_edges[k % 4][1], (k + 0.5) / 8.0);
  endtask

  // SPEED GRADES
  // +period_ns must lie within 1% of a grade's clk_core period, which also takes 1/1.0625 GHz and 1/1.2 GHz.
  localparam real GRADE_PERIODS [2] = '{0.941, 0.833};
  localparam int CORE_FIRST_BEAT [2] = '{26, 25};  // first beat after a core reset, earliest clk_bb edge after C1
  int grade = -1;

  real release_c1_ns = 0.0;
  real release_c3_ns = 0.0;
  real release_d_ns = 0.0;

  // The first access of a release test, a write of THRESHOLD[7] that waits at the port from the release on
  // and is read back afterwards.
  localparam logic [31:0] RELEASE_THRESHOLD = THRESHOLD_DEFAULT + 32'd7;

  task automatic check_release_write();
    read_registers(16'h0017, '{RELEASE_THRESHOLD});
    wait_requests(2000);
    write_registers(16'h0017, '{THRESHOLD_DEFAULT});
  endtask

  // Counts in clk_bb edges from B1, with d the time from B3 to the next clk_core edge. The release follows the
  // first clk_bb edge that puts d near the given value.
  task automatic baseband_release(input real d_target);
    logic [31:0] words[$] = '{{4'd1, 12'd1, 16'h0017}, RELEASE_THRESHOLD};
    int  edges = 0;
    int  ready_edge = 0;
    int  beat_edge = 0;
    int  ready_expected [2];
    int  beat_expected [2];
    real ready_threshold = BB_PERIOD - 2.0 * core_period;
    real beat_threshold = 2.0 * BB_PERIOD - 5.0 * core_period;

    align_to(2, 0.3);
    rst_bb_n = 1'b0;
    #20;
    for (int tries = 0; tries < 200; tries++) begin
      real b3;
      real core_next;
      @(posedge clk_bb);
      b3 = $realtime + 3.0 * BB_PERIOD;
      core_next = last_edge_ns[1] + core_period * $ceil((b3 - last_edge_ns[1]) / core_period);
      if (core_next - b3 > d_target - 0.08 && core_next - b3 < d_target + 0.08) break;
    end
    #(0.3 * BB_PERIOD);
    rst_bb_n = 1'b1;
    cfg_valid = 1'b1;
    cfg_data = words[0];

    while (edges < 40 && (beat_edge == 0 || words.size() > 0)) begin
      @(posedge clk_bb);
      edges++;
      if (edges == 3) begin
        release_d_ns = -1.0;
        fork
          begin
            real b3 = $realtime;
            @(posedge clk_core);
            release_d_ns = $realtime - b3;
          end
        join_none
      end
      if (beat_edge == 0 && out_valid === 1'b1 && out_ready) begin
        beat_edge = edges;
        if (out_data[63:61] != 3'b001) fail($sformatf("baseband release: first beat %h is not full band with disc",
                                                      out_data));
      end
      if (cfg_valid && cfg_ready === 1'b1) begin
        if (ready_edge == 0) ready_edge = edges;
        void'(words.pop_front());
        #0.3;
        if (words.size() > 0) cfg_data = words[0];
        else cfg_valid = 1'b0;
      end
    end

    // Where d lies within a picosecond of a threshold, either count is allowed.
    ready_expected[0] = (release_d_ns < ready_threshold + 0.001) ? 8 : 9;
    ready_expected[1] = (release_d_ns < ready_threshold - 0.001) ? 8 : 9;
    beat_expected[0] = (release_d_ns < beat_threshold + 0.001) ? 10 : 11;
    beat_expected[1] = (release_d_ns < beat_threshold - 0.001) ? 10 : 11;
    $display("[%0t] baseband release, d %0.3f ns: cfg_ready high at B%0d, first beat at B%0d", $time, release_d_ns,
             ready_edge, beat_edge);
    if (release_d_ns < 0.0) fail("baseband release: no clk_core edge after B3");
    if (ready_edge != ready_expected[0] && ready_edge != ready_expected[1])
      fail($sformatf("baseband release, d %0.3f ns: cfg_ready high at B%0d, expected B%0d", release_d_ns, ready_edge,
                     ready_expected[1]));
    if (beat_edge != beat_expected[0] && beat_edge != beat_expected[1])
      fail($sformatf("baseband release, d %0.3f ns: first beat at B%0d, expected B%0d", release_d_ns, beat_edge,
                     beat_expected[1]));
    check_release_write();
    run_live(500);
  endtask

  // Counts in clk_bb edges after C1. cfg_ready comes one edge later when a clk_bb edge falls after C1 and no
  // later than C3. The release is placed on either side of that case, at least 0.1 ns away from it.
  task automatic core_release(input bit edge_before_c3);
    logic [31:0] words[$] = '{{4'd1, 12'd1, 16'h0017}, RELEASE_THRESHOLD};
    int  edges = 0;
    int  ready_edge = 0;
    int  beat_edge = 0;
    real next_bb;
    bit  tie;

    config_code = 3;
    config_freq = 16'h0000;
    expect_restart(1'b1, 1'b1);
    align_to(1, 0.5);
    rst_core_n = 1'b0;
    #40;
    for (int tries = 0; tries < 200; tries++) begin
      real c1;
      @(posedge clk_core);
      c1 = $realtime + core_period;
      next_bb = last_edge_ns[2] + BB_PERIOD * $ceil((c1 - last_edge_ns[2]) / BB_PERIOD);
      if (next_bb - c1 > 0.1 && ((next_bb - c1 < 2.0 * core_period - 0.1) == edge_before_c3) &&
          (next_bb - c1 < 2.0 * core_period - 0.1 || next_bb - c1 > 2.0 * core_period + 0.1)) break;
    end
    release_c1_ns = 1.0e12;
    release_c3_ns = 1.0e12;
    #(0.5 * core_period);
    rst_core_n = 1'b1;
    fork
      begin
        @(posedge clk_core);
        release_c1_ns = $realtime;
        repeat (2) @(posedge clk_core);
        release_c3_ns = $realtime;
      end
    join_none
    cfg_valid = 1'b1;
    cfg_data = words[0];

    while (edges < 60 && (beat_edge == 0 || words.size() > 0)) begin
      @(posedge clk_bb);
      if ($realtime <= release_c1_ns) continue;
      edges++;
      if (edges == 1) next_bb = $realtime;
      if (beat_edge == 0 && out_valid === 1'b1 && out_ready) begin
        beat_edge = edges;
        if (out_data[63:61] != 3'b001 || out_data[59:58] != 2'd3)
          fail($sformatf("core release: first beat %h is not full band at code 3 with disc", out_data));
      end
      if (cfg_valid && cfg_ready === 1'b1) begin
        if (ready_edge == 0) ready_edge = edges;
        void'(words.pop_front());
        #0.3;
        if (words.size() > 0) cfg_data = words[0];
        else cfg_valid = 1'b0;
      end
    end

    tie = next_bb > release_c3_ns - 0.001 && next_bb < release_c3_ns + 0.001;
    $display("[%0t] core release, first clk_bb edge %0.3f ns after C1 (C3 at %0.3f ns): cfg_ready high at edge %0d, first beat at edge %0d",
             $time, next_bb - release_c1_ns, release_c3_ns - release_c1_ns, ready_edge, beat_edge);
    if (!tie && ready_edge != ((next_bb <= release_c3_ns) ? 7 : 6))
      fail($sformatf("core release: cfg_ready high at clk_bb edge %0d after C1, expected %0d", ready_edge,
                     (next_bb <= release_c3_ns) ? 7 : 6));
    if (tie && ready_edge != 6 && ready_edge != 7)
      fail($sformatf("core release: cfg_ready high at clk_bb edge %0d after C1, expected 6 or 7", ready_edge));
    if (beat_edge < CORE_FIRST_BEAT[grade] || beat_edge > CORE_FIRST_BEAT[grade] + 3)
      fail($sformatf("core release: first beat at clk_bb edge %0d after C1, expected %0d to %0d", beat_edge,
                     CORE_FIRST_BEAT[grade], CORE_FIRST_BEAT[grade] + 3));
    wait_restart(2500);
    check_release_write();
    run_live(500);
  endtask

  task automatic test_reset_adc();
    start_bench();
    run_live(1500);
    converter_release(33, 0.3, 0.3);
    short_converter_releases();
    reset_sweep(0, 1);
    break_replay_sweep();
    input_backlog();
  endtask

  // INPUT FIFO BACKLOG
  // clk_core is held low once for pause_ns, and the task returns as the hold begins.
  task automatic hold_core(input real pause_ns);
    core_pause_ns = pause_ns;
    wait (core_pause_ns == 0.0);
  endtask

  task automatic check_word_start(input string what);
    if (positions_full.size() == 0) fail($sformatf("%s: restart position not identified", what));
    foreach (positions_full[k])
      if ((positions_full[k] >> 32) % 4 != 0)
        fail($sformatf("%s: restart at sample %0d of a word", what, (positions_full[k] >> 32) % 4));
  endtask

  // The converter writes 64 words in 400 ns, so a shorter hold of clk_core loses no word and a longer one
  // drops words at the full FIFO. A converter reset during a hold must discard every word still waiting.
  // After the reset only the beats already inside the core may precede the restart, which is a few beats.
  // The 40 words waiting would give 20 more.
  task automatic input_backlog();
    real widths [3] = '{3.0, 20.0, 400.0};
    hold_core(300);
    run_live(1500);

    expect_restart(1'b1, 1'b1);
    hold_core(700);
    wait_restart(3000);
    run_live(300);
    check_word_start("full input FIFO");
    run_live(1000);

    foreach (widths[w]) begin
      int  full_before;
      int  beats_before_restart = 0;
      real start;
      expect_restart(1'b1, 1'b1);
      hold_core(400);
      #250;
      full_before = live_beats[0];
      start = $realtime;
      reset_pulse(0, widths[w]);
      while (restart_due[0] && $realtime - start < 3000.0) begin
        beats_before_restart = live_beats[0] - full_before;
        @(posedge clk_bb);
      end
      wait_restart(3000);
      $display("[%0t] converter reset of %0.0f ns during a hold: %0d full-band beats before the restart", $time,
               widths[w], beats_before_restart);
      if (beats_before_restart > 4)
        fail($sformatf("converter reset of %0.0f ns during a hold: %0d full-band beats before the restart",
                       widths[w], beats_before_restart));
      run_live(300);
      check_word_start("converter reset during a hold");
      run_live(1000);
    end
  endtask

  // Two converter resets a sweep of word counts apart, so that some breaks meet half a beat pair and part of a
  // history word. The beats after the second break and the replay that follows must hold only new samples.
  task automatic break_replay_sweep();
    int replays_before = replays_done;
    for (int offset = 0; offset < 16; offset++) begin
      longint seen;
      align_to(0, 0.3);
      expect_restart(1'b1, 1'b1);
      reset_pulse(0, 3);
      repeat (40 + offset) @(posedge clk_adc);
      #(0.3 * ADC_PERIOD);
      if (restart_due[0] || restart_due[1]) fail("no restart beat before the second converter reset");
      expect_restart(1'b1, 1'b1);
      reset_pulse(0, 3);
      wait_restart(2500);
      $display("[%0t] %0d converter cycles between resets: %0d full-band samples seen before the break", $time,
               40 + offset, segment_samples);
      run_live(300);

      // the record holds every complete word seen live, and at most a few more
      seen = full_index;
      replay(replay_request(3, 1'b0, int'(seen / 8), int'((seen + 40) / 8), 1, 0, 3600));
      // a read right behind the replay waits for its end beat
      if (offset % 4 == 3) read_registers(16'h0000, '{32'd3});
      wait_requests(3000);
    end
    if (replays_done - replays_before != 16)
      fail($sformatf("%0d replays completed, expected 16", replays_done - replays_before));
  endtask

  task automatic test_reset_core();
    start_bench();
    run_live(1500);
    set_bandwidth(3, 16'hD000);
    wait_restart(2000);
    run_live(800);
    core_release(1'b1);
    core_release(1'b0);
    reset_sweep(1, 2);
    reset_sweep(1, 0);
    reset_in_packet(1);
  endtask

  task automatic test_reset_bb();
    start_bench();
    run_live(1500);
    drops_allowed = 1'b1;
    baseband_release(0.15);
    baseband_release(0.45);
    baseband_release(0.80);
    reset_sweep(2, 1);
    reset_in_packet(2);
    if (drop_discs[0] == 0) fail("no full-band beat was marked after a baseband reset");

    // A read held by a full output FIFO keeps the next packet waiting in the configuration FIFO. A baseband
    // reset must flush that packet, while the read beats wait and then leave.
    @(posedge clk_bb);
    #0.3;
    out_ready = 1'b0;
    #1500;
    read_registers(16'h0000, '{32'd3, 32'd0});
    send('{32'h3001_0010});
    #200;
    reset_pulse(2, 10);
    #100;
    @(posedge clk_bb);
    #0.3;
    out_ready = 1'b1;
    wait_requests(2000);
    run_live(1000);
    baseband_backlog();
  endtask

  // A baseband reset while a stalled replay holds a read and two threshold writes in the configuration path.
  // The replay must still come out whole with one end beat, the writes must have no effect, and the next
  // packets must apply. The read may be dropped by the flush or answered after the replay.
  task automatic baseband_backlog();
    logic [31:0] words[$];
    int releases[$];
    logic [31:0] values[$];
    request_t r;

    // The output FIFO fills with live beats first, so the replay writes no beat before the reset.
    @(posedge clk_bb);
    #0.3;
    out_ready = 1'b0;
    #1500;

    staged.push_back(replay_request(config_code, 1'b0, 16, 256, 0, 0, 0));
    words.push_back(32'h2000_0000);
    releases.push_back(1);
    r = read_request(16'h0000, 32'(config_code));
    r.optional = 1'b1;
    staged.push_back(r);
    words.push_back({4'd3, 12'd1, 16'h0000});
    releases.push_back(1);
    for (int j = 0; j < 8; j++) begin
      if (j % 4 == 0) begin
        words.push_back({4'd1, 12'd4, 16'(16'h0010 + j)});
        releases.push_back(0);
      end
      words.push_back(32'hC000_0000 | 32'(j));
      releases.push_back(0);
    end

    fork
      send_spaced(words, releases, 0);
    join_none
    #400;
    // The live index seen at the port lags the record by the stall, so the replay's samples are not placed.
    if (requests.size() > 0 && requests[0].replay) requests[0].table_id = -1;
    if (cfg_refused < 20) fail($sformatf("baseband backlog: cfg_ready refused a word for only %0d cycles",
                                         cfg_refused));
    cfg_abort = 1'b1;
    wait (!cfg_valid);
    @(posedge clk_bb);
    #0.3;
    cfg_abort = 1'b0;

    reset_pulse(2, 10);
    #100;
    @(posedge clk_bb);
    #0.3;
    out_ready = 1'b1;
    wait_requests(4000);

    for (int j = 0; j < 8; j++) values.push_back(THRESHOLD_DEFAULT);
    read_registers(16'h0010, values);
    values.delete();
    for (int j = 0; j < 8; j++) values.push_back(32'hD000_0000 | 32'(j));
    write_registers(16'h0010, values);
    read_registers(16'h0010, values);
    wait_requests(2000);
    $display("[%0t] baseband backlog: the read behind the replay was %0s", $time,
             optional_reads > 0 ? "answered" : "dropped by the flush");
    values.delete();
    for (int j = 0; j < 8; j++) values.push_back(THRESHOLD_DEFAULT);
    write_registers(16'h0010, values);
    run_live(1000);
  endtask

  // Wait until the flags settle, then hold them to the model for a while.
  task automatic hold_flags(input int stimulus_pattern, input int code, input real settle_ns, input real hold_ns);
    #(settle_ns);
    cca_expected = model_flags[stimulus_pattern * 4 + code];
    cca_allowed = 8'((1 << (1 << code)) - 1);
    cca_steady = 1'b1;
    #(hold_ns);
    cca_steady = 1'b0;
  endtask

  task automatic test_cca();
    real worst = 0.0;
    int  codes [4] = '{3, 2, 1, 0};
    logic [15:0] freqs [4] = '{16'h0000, 16'h6000, 16'hC000, 16'h0000};
    pattern_next = SILENCE;
    start_bench();
    hold_flags(SILENCE, 3, 500, 3000);

    // busy latency from silence, tone just above threshold
    foreach (codes[c]) begin
      int subchannel = (codes[c] == 0) ? 0 : 1 << (codes[c] - 1);
      real start;
      set_bandwidth(codes[c], freqs[c]);
      hold_flags(SILENCE, codes[c], 3800, 300);
      set_pattern((codes[c] == 0) ? EDGEDC : EDGE10);
      @(posedge clk_adc);
      @(posedge clk_adc);
      start = pattern_edge_ns;
      while (!cca_busy[subchannel] && $realtime - start < 4000) @(posedge clk_bb);
      if (!cca_busy[subchannel]) begin
        fail($sformatf("bandwidth code %0d: subchannel %0d not busy 4 us after the tone", codes[c], subchannel));
      end else begin
        $display("[%0t] bandwidth code %0d: busy %0.0f ns after the tone", $time, codes[c], $realtime - start);
        if ($realtime - start > worst) worst = $realtime - start;
      end
      hold_flags(pattern_next, codes[c], 600, 500);
      set_pattern(SILENCE);
    end
    $display("FIGURE cca_latency_ns %0d", int'(worst));

    // eight tones against the model at every bandwidth
    set_pattern(TONES8);
    foreach (codes[c]) begin
      set_bandwidth(codes[c], freqs[c]);
      hold_flags(TONES8, codes[c], 4000, 1000);
    end

    // busy, then a change to 40 MHz over silence: the flags refill busy and then fall
    set_bandwidth(3, 16'h0000);
    set_pattern(BUSY10);
    hold_flags(BUSY10, 3, 4000, 500);
    set_pattern(SILENCE);
    set_bandwidth(1, 16'hC000);
    cca_allowed = 8'h13;
    #1000;
    cca_expected = 8'h03;
    cca_steady = 1'b1;
    #1000;
    cca_steady = 1'b0;
    hold_flags(SILENCE, 1, 2500, 1500);

    // a primary channel change must not disturb the flags or the full-band stream
    set_bandwidth(3, 16'h0000);
    set_pattern(BUSY10);
    hold_flags(BUSY10, 3, 4000, 200);
    cca_hold = 1'b1;
    cca_steady = 1'b1;
    set_bandwidth(3, 16'h1000);
    wait_restart(2000);
    #3500;
    cca_steady = 1'b0;
    cca_hold = 1'b0;

    // tone, core reset, silence: the flag falls and stays low
    foreach (codes[c]) begin
      if (c == 1 || c == 2) continue;
      if (c == 3) begin
        set_bandwidth(0, 16'h0000);
        set_pattern(BUSYDC);
        hold_flags(BUSYDC, 0, 4000, 300);
      end else begin
        set_bandwidth(3, 16'h1000);
        set_pattern(BUSY10);
        hold_flags(BUSY10, 3, 4000, 300);
      end
      set_pattern(SILENCE);
      config_code = 3;
      config_freq = 16'h0000;
      expect_restart(1'b1, 1'b1);
      reset_pulse(1, 10);
      #100;
      cca_expected = 8'h00;
      cca_steady = 1'b1;
      #4000;
      cca_steady = 1'b0;
    end
  endtask

  task automatic test_workload();
    real    start_ns;
    real    first_ns;
    longint first_index;
    int     cycles;
    start_bench();
    run_live(1000);
    start_ns = $realtime;
    wait (last_full_ns > start_ns);
    first_ns = last_full_ns;
    first_index = full_index;
    #10000;
    wait (last_full_ns > first_ns + 10000.0);
    cycles = int'((last_full_ns - first_ns) / ADC_PERIOD);
    if (positions_full.size() == 0 || stream_table[0] < 0) fail("full-band stream not matched during the workload");
    $display("FIGURE sustained_msps %0d", int'(640.0 * real'(full_index - first_index) / real'(cycles)));
    if (full_index - first_index < cycles - 1)
      fail($sformatf("%0d full-band samples in %0d converter cycles", full_index - first_index, cycles));
  endtask

  // With scan_mode at 1 and scan_en at 0, every domain runs on clk_scan through its root mux. The core then
  // reads a word every fourth cycle against one written every cycle, so the live streams must carry on
  // unbroken from the input FIFO's backlog until the FIFO fills and starts to drop words.
  task automatic test_scan();
    int full_before;
    int primary_before;
    start_bench();
    run_live(1500);

    // functional clocks stopped high, roots switched while clk_scan is high too
    clocks_held = 1'b1;
    wait (clk_core && clk_adc && clk_bb);
    @(posedge clk_scan);
    #1;
    scan_mode = 1'b1;
    full_before = live_beats[0];
    primary_before = live_beats[1];
    #3000;
    $display("[%0t] scan mode: %0d full-band and %0d primary beats", $time, live_beats[0] - full_before,
             live_beats[1] - primary_before);
    if (live_beats[0] - full_before < SCAN_FULL_BEATS || live_beats[1] - primary_before < SCAN_PRIMARY_BEATS)
      fail($sformatf("scan mode: %0d full-band and %0d primary beats, expected %0d and %0d",
                     live_beats[0] - full_before, live_beats[1] - primary_before, SCAN_FULL_BEATS,
                     SCAN_PRIMARY_BEATS));
  endtask

  // A full-scale DC input at 20 MHz feeds subchannel 0 with (2046, 0), so its output and window are known
  // exactly: 512 and 2^24 for both tap sets. The first sum lies exactly on a rounding step and the second 32
  // below the next one, so a small accumulation error of either sign moves the flag. Every tap is an odd
  // multiple of 8, which flips bit 4 of the partial sum at each product, so such an error cannot cancel.
  task automatic test_threshold();
    int lead_taps [2] = '{504, 520};
    logic [31:0] window = 32'h0100_0000;
    start_bench();
    set_pattern(FULL_SCALE_DC);
    write_registers(16'h0010, '{32'hFFFF_FFFF});
    set_bandwidth(0, 16'h0000);
    wait_restart(3000);
    cca_allowed = 8'h01;
    foreach (lead_taps[t]) begin
      logic [31:0] taps[$];
      taps.push_back(32'(lead_taps[t]));
      for (int k = 1; k < CHSEL_TAPS; k++) taps.push_back(32'd248);
      write_registers(16'h0100, taps);
      #4000;
      write_registers(16'h0010, '{window - 32'd1});
      #200;
      cca_expected = 8'h01;
      cca_steady = 1'b1;
      #600;
      cca_steady = 1'b0;
      write_registers(16'h0010, '{window});
      #200;
      cca_expected = 8'h00;
      cca_steady = 1'b1;
      #600;
      cca_steady = 1'b0;
      write_registers(16'h0010, '{32'hFFFF_FFFF});
    end
  endtask

  // DROPPED COUNT
  // A packet is cut only after a baseband reset in its middle, which makes the receiver mark the next word
  // as a header. A word still in the configuration FIFO at that reset is flushed, and a header flushed
  // there opens no packet in the core, so the words of a packet to be cut are given time to land first.
  localparam real CFG_LAND_NS = 20.0;
  localparam logic [31:0] CUT_VALUE = 32'hC000_0000;   // payload of the packets that are cut

  int dropped_count = 0;                  // DROPPED as the rule gives it

  function automatic request_t labelled_read(input string label, input int address, input logic [31:0] value);
    request_t r = read_request(address, value);
    r.label = {"dropped ", label};
    return r;
  endfunction

  // Later checks count on from the value read, so that a miss is reported once. The words in front go
  // with the read header in one burst, with cfg_valid held.
  task automatic check_dropped_after(input string label, input int expected, input logic [31:0] words[$],
                                     input int releases[$]);
    real answered = read_beat_ns;
    staged.push_back(labelled_read(label, 16'h0002, 32'(expected)));
    words.push_back({4'd3, 12'd1, 16'h0002});
    releases.push_back(1);
    send_spaced(words, releases, 0);
    wait_requests(2000);
    dropped_count = (read_beat_ns != answered) ? int'(last_read_value[15:0]) : expected;
  endtask

  task automatic check_dropped(input string label, input int expected);
    check_dropped_after(label, expected, '{}, '{});
  endtask

  task automatic check_register(input string label, input int address, input logic [31:0] value);
    staged.push_back(labelled_read(label, address, value));
    send('{{4'd3, 12'd1, 16'(address)}});
    wait_requests(2000);
  endtask

  task automatic check_thresholds(input string label);
    foreach (threshold_model[j]) begin
      request_t r = read_request(16'h0010 + j, threshold_model[j]);
      r.label = {"dropped ", label};
      staged.push_back(r);
    end
    send('{{4'd3, 12'd8, 16'h0010}});
    wait_requests(2000);
  endtask

  task automatic write_thresholds(input int first, input logic [31:0] values[$]);
    write_registers(16'h0010 + first, values);
    foreach (values[k]) threshold_model[first + k] = values[k];
  endtask

  // The header and the first payload words of a write to the thresholds, left open by a baseband reset
  task automatic cut_write(input int count, input int taken);
    logic [31:0] words[$];
    words.push_back({4'd1, 12'(count), 16'h0010});
    for (int k = 0; k < taken; k++) words.push_back(CUT_VALUE | 32'(k));
    send(words);
    #(CFG_LAND_NS);
    reset_pulse(2, 10);
  endtask

  task automatic wait_cfg_ready();
    for (int c = 0; c < 40 && cfg_ready !== 1'b1; c++) @(posedge clk_bb);
    #0.3;
  endtask

  // A replay stalled by a full output FIFO holds the read behind it, and the read holds the core, so the
  // writes behind them queue and then reach the core one a cycle. Each header behind a last payload word
  // then meets the cycle held for the commit.
  task automatic queued_writes();
    logic [31:0] words[$];
    int releases[$] = '{1, 1, 0, 0, 0, 0, 0, 0, 0};
    @(posedge clk_bb);
    #0.3;
    out_ready = 1'b0;
    #1500;
    staged.push_back(replay_request(config_code, 1'b0, 16, 256, 0, 0, 0));
    staged.push_back(read_request(16'h0017, threshold_model[7]));
    words = '{32'h2000_0000, {4'd3, 12'd1, 16'h0017}, {4'd1, 12'd1, 16'h0010}, 32'h0007_0000,
              {4'd1, 12'd2, 16'h0011}, 32'h0007_0001, 32'h0007_0002, {4'd1, 12'd1, 16'h0013}, 32'h0007_0003};
    fork
      send_spaced(words, releases, 0);
      begin
        // The live index seen at the port lags the record by the stall, so the replay's samples are not placed.
        #400;
        foreach (requests[k]) if (requests[k].replay) requests[k].table_id = -1;
        #600;
        @(posedge clk_bb);
        #0.3;
        out_ready = 1'b1;
      end
    join
    wait_requests(4000);
    for (int j = 0; j < 4; j++) threshold_model[j] = 32'h0007_0000 + 32'(j);
  endtask

  task automatic dropped_f1();
    for (int taken = 0; taken < 4; taken++) begin
      cut_write(4, taken);
      write_thresholds(7, '{32'h0005_0000 + 32'(taken)});
      check_dropped($sformatf("F1: cut after %0d of 4 payload words", taken), dropped_count + 1);
    end
    check_thresholds("F1: after the cuts");

    // complete packets, followed at once, across a baseband reset, and queued
    write_thresholds(0, '{32'h0006_0000, 32'h0006_0001, 32'h0006_0002, 32'h0006_0003});
    write_thresholds(7, '{32'h0006_0007});
    check_dropped("F1: header right after the last payload word", dropped_count);
    write_thresholds(0, '{32'h0006_0010, 32'h0006_0011, 32'h0006_0012, 32'h0006_0013});
    #(CFG_LAND_NS);
    reset_pulse(2, 10);
    write_thresholds(7, '{32'h0006_0017});
    check_dropped("F1: baseband reset after the last payload word", dropped_count);
    queued_writes();
    check_dropped("F1: headers queued behind the last payload word", dropped_count);
    check_thresholds("F1: after the complete packets");
  endtask

  task automatic dropped_f2();
    cut_write(4, 2);
    send('{32'h9000_0017});
    check_dropped("F2: cut by an unknown header of count 0", dropped_count + 1);
    // the unknown packet's payload looks like a write of BANDWIDTH
    cut_write(4, 1);
    send('{32'hE002_0010, 32'h1001_0000, 32'h0000_0001});
    check_dropped("F2: cut by an unknown header of count 2", dropped_count + 1);
    check_thresholds("F2: after the cuts");
  endtask

  task automatic dropped_f3();
    send('{32'h5003_0010, 32'h0000_0001});
    #(CFG_LAND_NS);
    reset_pulse(2, 10);
    write_thresholds(7, '{32'h0008_0000});
    check_dropped("F3: skip packet cut by a write header", dropped_count + 1);
    send('{32'h6002_0010});
    #(CFG_LAND_NS);
    reset_pulse(2, 10);
    send('{32'hA000_0000});
    check_dropped("F3: skip packet cut by an unknown header", dropped_count + 2);
    check_thresholds("F3: after the cuts");
  endtask

  task automatic dropped_f4();
    send_unknown(16'hFFFD - dropped_count);
    check_dropped("F4: unknown headers up to 0xFFFD", 16'hFFFD);
    cut_write(4, 1);
    write_thresholds(7, '{32'h0009_0000});
    check_dropped("F4: cut at 0xFFFD", 16'hFFFE);
    cut_write(4, 2);
    send('{32'hB000_0000});
    check_dropped("F4: cut by an unknown header at 0xFFFE", 16'hFFFF);
    cut_write(4, 3);
    write_thresholds(7, '{32'h0009_0001});
    check_dropped("F4: cut at 0xFFFF", 16'hFFFF);
    cut_write(4, 0);
    send('{32'hC000_0000});
    check_dropped("F4: cut by an unknown header at 0xFFFF", 16'hFFFF);
    check_thresholds("F4: after the cuts");
  endtask

  // The core reset is placed from well before to well after the cutting header lands. DROPPED holds one
  // count before each reset and must read 0 on either side. THRESHOLD[7], which the header's packet
  // writes, shows which side the packet landed on.
  task automatic dropped_f5();
    real offsets [11] = '{-300.0, -4.0, -1.5, 0.5, 2.5, 4.0, 5.5, 7.0, 9.0, 12.0, 300.0};
    foreach (offsets[p]) begin
      string label = $sformatf("F5: core reset %0.1f ns from the cutting header", offsets[p]);
      logic [31:0] value = 32'h000A_0000 + 32'(p);
      request_t r = read_request(16'h0017, value);
      send_unknown(1);
      cut_write(4, 2);
      // the live beats marked for the flush come first, so that none is taken for the restart
      for (int c = 0; c < 400 && (disc_required[0] || disc_required[1]); c++) @(posedge clk_bb);
      wait_cfg_ready();
      config_code = 3;
      config_freq = 16'h0000;
      expect_restart(1'b1, 1'b1);
      fork
        begin
          if (offsets[p] > 0) #(offsets[p]);
          reset_pulse(1, 10);
        end
        begin
          if (offsets[p] < 0) #(-offsets[p]);
          send('{{4'd1, 12'd1, 16'h0017}, value}, 0, 1'b0);
        end
      join
      wait_restart(3000);
      foreach (threshold_model[j]) threshold_model[j] = THRESHOLD_DEFAULT;
      check_dropped(label, 0);

      r.any_value = 1'b1;
      staged.push_back(r);
      send('{{4'd3, 12'd1, 16'h0017}});
      wait_requests(2000);
      threshold_model[7] = last_read_value;
      $display("[%0t] %s: its packet %0s", $time, label,
               last_read_value == value ? "landed after the reset" : "was lost in the reset");
    end
    check_thresholds("F5: after the resets");
  endtask

  // The read header behind the count-0 write that cuts shows that no packet is left open.
  task automatic dropped_f6();
    write_registers(16'h0010, '{});
    #(CFG_LAND_NS);
    reset_pulse(2, 10);
    write_thresholds(7, '{32'h000B_0000});
    check_dropped("F6: write of count 0, a baseband reset and a header", dropped_count);
    cut_write(4, 2);
    write_registers(16'h0010, '{});
    check_dropped("F6: cut by a write header of count 0", dropped_count + 1);
    check_thresholds("F6: after the cuts");
  endtask

  // A read of DROPPED that cuts a write returns the count that its own header made.
  task automatic dropped_commands();
    cut_write(3, 1);
    check_dropped("read: a read of DROPPED cuts a write", dropped_count + 1);
    cut_write(3, 2);
    replay(replay_request(3, 1'b0, 1, 256, 0, 0, 3600));
    wait_requests(5000);
    check_dropped("replay: a replay cuts a write", dropped_count + 1);
    check_thresholds("read and replay: after the cuts");
  endtask

  // The baseband side is reset while it sends a write of all eight thresholds, four bb cycles after the
  // header, and then sends a new packet. The words still in the configuration FIFO are flushed.
  task automatic dropped_baseband_reset();
    logic [31:0] words[$];
    words.push_back({4'd1, 12'd8, 16'h0010});
    for (int j = 0; j < 8; j++) words.push_back(CUT_VALUE | 32'h100 | 32'(j));
    send(words[0:4]);
    #0.2;
    reset_pulse(2, 10);
    write_thresholds(0, '{32'h000C_0000, 32'h000C_0001});
    check_dropped("baseband reset: new packet after a reset in the middle of a write", dropped_count + 1);
    check_thresholds("baseband reset: after the new packet");
  endtask

  task automatic dropped_back_to_back();
    cut_write(4, 1);
    cut_write(4, 2);
    cut_write(4, 0);
    send('{32'hD000_0000});
    check_dropped("back-to-back: three headers that each cut a write", dropped_count + 3);
    check_thresholds("back-to-back: after the cuts");
  endtask

  // Reads of count 2 hold the header behind them while out_ready is low: the first beat waits in the packer
  // and the second in cfg_regs. The output FIFO is let fill first.
  task automatic hold_output();
    @(posedge clk_bb);
    #0.3;
    out_ready = 1'b0;
    #1000;
  endtask

  task automatic release_output(input real delay_ns);
    #(delay_ns);
    @(posedge clk_bb);
    #0.3;
    out_ready = 1'b1;
  endtask

  // Words sent at the port rate reach the core three cycles apart, past the cycle held for the commit. Behind
  // a read of four registers they queue and then reach the core one a cycle, so the read header behind the
  // payload word meets that cycle.
  task automatic dropped_f7();
    staged.push_back(labelled_read("F7: BANDWIDTH in front of the write", 16'h0000, 32'd3));
    staged.push_back(labelled_read("F7: PRIMARY_FREQ in front of the write", 16'h0001, 32'd0));
    staged.push_back(labelled_read("F7: DROPPED in front of the write", 16'h0002, 32'(dropped_count)));
    staged.push_back(labelled_read("F7: address 0x0003 in front of the write", 16'h0003, 32'd0));
    config_code = 1;
    expect_restart(1'b1, 1'b1);
    check_dropped_after("F7: read held for the commit of the write in front", dropped_count,
                        '{32'h3004_0000, 32'h1001_0000, 32'h0000_0001}, '{4, 0, 0});
    wait_restart(3000);
    check_register("F7: BANDWIDTH after the queued write", 16'h0000, 32'd1);

    config_code = 3;
    expect_restart(1'b1, 1'b1);
    check_dropped_after("F7: read sent right behind a write of BANDWIDTH", dropped_count,
                        '{32'h1001_0000, 32'h0000_0003}, '{0, 0});
    wait_restart(3000);
    check_register("F7: BANDWIDTH after the write", 16'h0000, 32'd3);
  endtask

  task automatic dropped_f8();
    cut_write(4, 1);
    check_dropped("F8: read of DROPPED that cuts a write", dropped_count + 1);
    check_dropped("F8: second read", dropped_count);
  endtask

  task automatic dropped_f9();
    cut_write(4, 1);
    replay(replay_request(config_code, 1'b0, 1, 256, 0, 0, 3600));
    wait_requests(5000);
    check_dropped("F9: replay that cuts a write", dropped_count + 1);
    cut_write(4, 1);
    send('{32'h3000_0000});
    check_dropped("F9: read of count 0 that cuts a write", dropped_count + 1);
    check_thresholds("F9: after the cuts");
  endtask

  task automatic dropped_f10();
    cut_write(4, 1);
    hold_output();
    staged.push_back(labelled_read("F10: held read of DROPPED that cuts a write", 16'h0002,
                                   32'(dropped_count + 1)));
    staged.push_back(labelled_read("F10: held read of address 0x0003", 16'h0003, 32'd0));
    fork
      send_spaced('{32'h3002_0002, 32'h1000_0000}, '{2, 0}, 0);
      release_output(200);
    join
    wait_requests(2000);
    check_dropped("F10: header held behind the read", dropped_count + 1);
  endtask

  task automatic dropped_f11();
    cut_write(4, 1);
    send('{32'h1004_0001});
    #(CFG_LAND_NS);
    reset_pulse(2, 10);
    check_dropped("F11: a cutting header that opens a write cut in turn", dropped_count + 2);
    check_thresholds("F11: after the cuts");
  endtask

  // The baseband reset comes while the write waits in the configuration FIFO, and flushes it whole. The
  // held reads in front may be dropped by the flush of the output FIFO.
  task automatic dropped_f12();
    request_t bandwidth = labelled_read("F12: held read of BANDWIDTH", 16'h0000, 32'd3);
    request_t frequency = labelled_read("F12: held read of PRIMARY_FREQ", 16'h0001, 32'd0);
    bandwidth.optional = 1'b1;
    frequency.optional = 1'b1;
    hold_output();
    staged.push_back(bandwidth);
    staged.push_back(frequency);
    send_spaced('{32'h3002_0000, 32'h1001_0000, 32'h0000_0001}, '{2, 0, 0}, 0);
    #(CFG_LAND_NS);
    reset_pulse(2, 10);
    release_output(200);
    wait_requests(2000);
    check_register("F12: BANDWIDTH after the flushed write", 16'h0000, 32'd3);
    check_dropped("F12: write flushed from the configuration FIFO", dropped_count);
  endtask

  task automatic test_dropped();
    start_bench();
    drops_allowed = 1'b1;
    foreach (threshold_model[j]) threshold_model[j] = THRESHOLD_DEFAULT;
    run_live(500);
    dropped_f1();
    dropped_f2();
    dropped_f3();
    dropped_f4();
    dropped_f5();
    dropped_f6();
    // After the output stalls of F10 and F12 the live index at the port can no longer place a long record, so
    // they come first. The restarts of F7 then start the record that the replays of F9 and of the cases below
    // place.
    dropped_f10();
    dropped_f11();
    dropped_f12();
    dropped_f7();
    dropped_f8();
    dropped_f9();
    dropped_commands();
    dropped_baseband_reset();
    dropped_back_to_back();
    run_live(500);
  endtask

  // WATCHDOG
  initial begin
    #300000;
    fail("watchdog: the run did not finish in 300 us");
    finish_bench();
  end

  // MAIN
  initial begin
    $timeformat(-9, 1, " ns", 10);
    $readmemh("tb/vectors/stimulus.hex", stimulus);
    $readmemh("tb/vectors/table_full.hex", table_full);
    $readmemh("tb/vectors/table_primary.hex", table_primary);
    $readmemh("tb/vectors/table_keys.hex", table_keys);
    $readmemh("tb/vectors/flags.hex", model_flags);
    $readmemh("tb/vectors/taps.hex", default_taps);
    // A missing file can read as zeros in a two-state simulator, so known contents are checked too.
    if (table_keys[0] !== 20'h30000 || stimulus[MIX * WORDS] === '0 || $isunknown(stimulus[MIX * WORDS]) ||
        model_flags[TONES8 * 4 + 3] === '0 || table_full[LENGTH - 1] === '0 || default_taps[0] === '0) begin
      fail("vectors missing or stale: run model/make_vectors.py");
      finish_bench();
    end
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 0.941;
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    void'($value$plusargs("error_limit=%d", error_limit));
    $display("test %s, clk_core period %0.3f ns", test_name, core_period);
    foreach (GRADE_PERIODS[k])
      if (core_period >= 0.99 * GRADE_PERIODS[k] && core_period <= 1.01 * GRADE_PERIODS[k]) grade = k;
    if (grade < 0) begin
      fail($sformatf("no speed grade has a clk_core period of %0.4f ns, only 0.941 and 0.833 ns", core_period));
      finish_bench();
    end

    case (test_name)
      "bandwidth":   test_bandwidth();
      "replay":      test_replay();
      "backpressure": test_backpressure();
      "config":      test_config();
      "reset_adc":   test_reset_adc();
      "reset_core":  test_reset_core();
      "reset_bb":    test_reset_bb();
      "cca":         test_cca();
      "workload":    test_workload();
      "scan":        test_scan();
      "threshold":   test_threshold();
      "dropped":     test_dropped();
      default:       fail($sformatf("unknown test '%s'", test_name));
    endcase

    if (restart_due[0] || restart_due[1]) fail("a restart was armed and never seen");
    if (required_requests() > 0) fail("register reads or replays left unanswered");
    finish_bench();
  end

endmodule
