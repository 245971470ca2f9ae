`timescale 1ns/1ps
// Pulse counts of the six regional clock gates, checked around the top-level testbench.
module rxfe_gate_tb;

  rxfe_tb bench ();

  localparam int GATES = 6;
  localparam int RECORD = 5;
  localparam string GATE_NAMES [GATES] = '{"g_hb1", "g_hb2", "g_primary", "g_chsel", "g_energy", "g_record"};

  // STREAMING RANGES
  // Pulses per 1,000 clk_core edges by bandwidth code. g_hb1 and g_hb2 have lower ranges after a bandwidth
  // change that met a converter word after its first sample.
  localparam int STREAM_LOW [4][GATES] = '{
    '{903, 601, 575, 912, 72, 90},
    '{903, 601, 659, 912, 72, 137},
    '{903, 601, 811, 1000, 90, 226},
    '{903, 601, 961, 1000, 126, 384}};
  localparam int STREAM_HIGH [4][GATES] = '{
    '{904, 603, 590, 919, 76, 96},
    '{904, 603, 673, 919, 76, 143},
    '{904, 603, 821, 1000, 95, 234},
    '{904, 603, 967, 1000, 133, 388}};
  localparam int SHIFTED_LOW [2] = '{752, 450};
  localparam int SHIFTED_HIGH [2] = '{754, 453};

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
    for (int g = 0; g < GATES; g++)
      for (int k = 0; k + GATE_NAMES[g].len() <= path.len(); k++)
        if (path.substr(k, k + GATE_NAMES[g].len() - 1) == GATE_NAMES[g]) return g;
    return -1;
  endfunction

  initial begin
    #1;
    if (probes_found != GATES) bench.fail($sformatf("%0d gate probes found, expected %0d", probes_found, GATES));
  end

  // A run that skipped its windows has not checked them. Nothing is printed here otherwise, because the
  // testbench's verdict must stay the last line.
  localparam int BANDWIDTH_WINDOWS = 6;   // streaming windows and gate events of the bandwidth run
  localparam int BANDWIDTH_EVENTS = 11;

  final begin
    if (windows_checked == 0 && events_checked == 0) $error("gate-count bench: no window was checked");
    else if (bench.test_name == "bandwidth" && (windows_checked != BANDWIDTH_WINDOWS ||
                                                events_checked != BANDWIDTH_EVENTS))
      $error($sformatf("gate-count bench: %0d streaming windows and %0d events checked, expected %0d and %0d",
                       windows_checked, events_checked, BANDWIDTH_WINDOWS, BANDWIDTH_EVENTS));
  end

  // STREAMING WINDOWS
  // Counts are taken a fifth of a period after an edge, when that edge's pulses have landed.
  always @(bench.stream_window_code) if (bench.stream_window_code >= 0) check_stream(bench.stream_window_code,
                                                                                      bench.cascade_on_word);

  task automatic check_stream(input int code, input bit on_word);
    int start_count [GATES];
    int count [GATES];
    @(posedge bench.clk_core);
    #(bench.core_period / 5.0);
    start_count = pulses;
    repeat (1000) @(posedge bench.clk_core);
    #(bench.core_period / 5.0);
    foreach (count[g]) begin
      bit in_range;
      count[g] = pulses[g] - start_count[g];
      in_range = count[g] >= STREAM_LOW[code][g] && count[g] <= STREAM_HIGH[code][g];
      if (g < 2 && !on_word) in_range |= count[g] >= SHIFTED_LOW[g] && count[g] <= SHIFTED_HIGH[g];
      if (!in_range) bench.fail($sformatf("streaming at code %0d: %s gave %0d pulses in 1000 edges, expected %0d to %0d",
                                        code, GATE_NAMES[g], count[g], STREAM_LOW[code][g], STREAM_HIGH[code][g]));
    end
    $display("[%0t] streaming at code %0d, pulses in 1000 edges:%s", $time, code, counts_text(count));
    windows_checked++;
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
    if (flush < c1 + 12 || flush > c1 + 14)
      bench.fail($sformatf("%s: flush pulses from C%0d, expected C13 to C15", name, flush - c1 + 1));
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
  input logic GCLK
);

  int gate;

  initial begin
    gate = rxfe_gate_tb.gate_of($sformatf("%m"));
    if (gate >= 0) rxfe_gate_tb.probes_found++;
  end

  always @(posedge GCLK) if (gate >= 0) rxfe_gate_tb.pulses[gate]++;

endmodule

bind ICGx2_ASAP7_75t_L rxfe_gate_probe probe (.GCLK(GCLK));
