`timescale 1ns/1ps
// Core reset and replay hand-off of cfg_regs, with the core reset synchronizer in front of it.
module cfg_regs_tb;

  localparam real CORE_PERIOD = 0.833;
  localparam int SWEEP_CYCLES = 28;        // pulse offsets after the first header of a sequence
  localparam int WAIT_LIMIT = 2000;        // cycles to drain a sequence

  localparam logic [3:0] OPCODE_WRITE = 4'd1;
  localparam logic [3:0] OPCODE_REPLAY = 4'd2;
  localparam logic [3:0] OPCODE_READ = 4'd3;
  localparam logic [3:0] OPCODE_UNKNOWN = 4'd7;

  // CLOCK, RESET AND DUT
  logic clk_free = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_core;

  always #(CORE_PERIOD / 2.0) clk_free = ~clk_free;

  reset_sync u_core_reset (
    .clk       (clk_free),
    .reset_n   (rst_core_n),
    .scan_mode (1'b0),
    .reset     (rst_core)
  );

  logic        word_valid = 1'b0;
  logic [32:0] word_data = '0;
  wire         word_ready;
  wire         cfg_start;
  wire         cfg_we;
  wire  [15:0] cfg_addr;
  wire  [31:0] cfg_wdata;
  wire         cfg_commit;
  wire         cfg_strobe_next;
  wire  [1:0]  bw;
  wire         bw_change;
  wire  [15:0] primary_freq;
  wire         primary_change;
  wire         replay_req;
  logic        replay_busy = 1'b0;
  wire         rdb_valid;
  wire  [47:0] rdb_data;
  logic        rdb_ready = 1'b1;
  wire  [15:0] rd_addr;
  wire  [31:0] tap_rd_data = {16'h7A00, rd_addr};
  wire  [31:0] thr_rd_data = '0;

  cfg_regs dut (
    .clk_free        (clk_free),
    .rst_core        (rst_core),
    .word_valid      (word_valid),
    .word_data       (word_data),
    .word_ready      (word_ready),
    .cfg_start       (cfg_start),
    .cfg_we          (cfg_we),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_commit      (cfg_commit),
    .cfg_strobe_next (cfg_strobe_next),
    .bw              (bw),
    .bw_change       (bw_change),
    .primary_freq    (primary_freq),
    .primary_change  (primary_change),
    .replay_req      (replay_req),
    .replay_busy     (replay_busy),
    .rdb_valid       (rdb_valid),
    .rdb_data        (rdb_data),
    .rdb_ready       (rdb_ready),
    .rd_addr         (rd_addr),
    .tap_rd_data     (tap_rd_data),
    .thr_rd_data     (thr_rd_data)
  );

  // MISSES
  int unsigned misses = 0;

  task automatic miss(input string message);
    misses++;
    if (misses <= 20) $display("[%0.3f ns] MISS %s", $realtime, message);
  endtask

  // REGISTERS WITH A RESET
  // Every register of cfg_regs that has a reset, read as {value, reset value}. The others are data
  // qualified by valid flags and have none.
  localparam int REGISTERS = 18;

  string register_name [REGISTERS] = '{
    "packet_state", "words_left", "replay_wait", "dropped", "cfg_start", "cfg_we", "cfg_commit",
    "commit_pending", "bw_shadow", "primary_shadow", "bw", "primary_freq", "bw_change", "primary_change",
    "replay_req", "replay_settle", "read_state", "rdb_valid"
  };

  function automatic logic [31:0] register_value(input int index);
    case (index)
      0:  return 32'(dut.packet_state);
      1:  return 32'(dut.words_left);
      2:  return 32'(dut.replay_wait);
      3:  return 32'(dut.dropped);
      4:  return 32'(dut.cfg_start);
      5:  return 32'(dut.cfg_we);
      6:  return 32'(dut.cfg_commit);
      7:  return 32'(dut.commit_pending);
      8:  return 32'(dut.bw_shadow);
      9:  return 32'(dut.primary_shadow);
      10: return 32'(dut.bw);
      11: return 32'(dut.primary_freq);
      12: return 32'(dut.bw_change);
      13: return 32'(dut.primary_change);
      14: return 32'(dut.replay_req);
      15: return 32'(dut.replay_settle);
      16: return 32'(dut.read_state);
      default: return 32'(dut.rdb_valid);
    endcase
  endfunction

  function automatic logic [31:0] reset_value(input int index);
    return (index == 8 || index == 10) ? 32'd3 : 32'd0;
  endfunction

  // Registers seen away from their reset value when a pulse began, so that the sweep is known to
  // have reset each of them from a live value at least once.
  int unsigned met_live [REGISTERS];

  // SYNCHRONOUS RESET
  // At every clk_free edge that sees rst_core high, each register takes its reset value.
  bit          reset_edge = 1'b0;
  int unsigned reset_edges = 0;            // edges of the current reset

  always @(posedge clk_free) begin
    reset_edge <= rst_core;
    if (rst_core === 1'b1) reset_edges++;
  end

  always @(negedge clk_free) begin
    if (reset_edge) begin
      for (int r = 0; r < REGISTERS; r++)
        if (register_value(r) !== reset_value(r))
          miss($sformatf("%s is %0h after reset edge %0d, its reset value is %0h", register_name[r],
                         register_value(r), reset_edges, reset_value(r)));
    end
  end

  // WORD SOURCE
  // Words leave in order while word_ready is high. The configuration FIFO in front of cfg_regs is
  // flushed by the same reset, so a reset drops the words still queued.
  logic [32:0] words[$];

  function automatic logic [32:0] header(input logic [3:0] opcode, input int count, input logic [15:0] address);
    return {1'b1, opcode, 12'(count), address};
  endfunction

  function automatic logic [32:0] payload(input logic [31:0] value);
    return {1'b0, value};
  endfunction

  always @(posedge clk_free) begin
    if (rst_core === 1'b1) begin
      words.delete();
    end else if (word_valid && word_ready === 1'b1) begin
      void'(words.pop_front());
    end
  end

  always @(negedge clk_free) begin
    word_valid <= (words.size() > 0) && rst_core === 1'b0;
    word_data <= (words.size() > 0) ? words[0] : '0;
  end

  // REPLAY OWNER
  // replay_busy is up busy_delay cycles after the cycle of replay_req and stays up for busy_length
  // cycles. The block's owner takes one cycle, and cfg_regs allows two, so only this bench reaches
  // the late end of that range.
  int unsigned busy_length_list [2] = '{3, 12};
  int unsigned busy_delay = 1;
  int unsigned busy_length = 6;
  int unsigned owner_count = 0;            // cycles to the next change of replay_busy
  bit          owner_pending = 1'b0;
  int unsigned requests = 0;
  int unsigned requests_due = 0;

  always @(posedge clk_free) begin
    if (rst_core === 1'b1) begin
      owner_pending <= 1'b0;
      owner_count <= 0;
      replay_busy <= 1'b0;
    end else begin
      if (replay_req === 1'b1) begin
        requests++;
        if (owner_pending || replay_busy)
          miss($sformatf("replay_req while the previous replay is %s", replay_busy ? "running" : "pending"));
        if (busy_delay == 1) begin
          replay_busy <= 1'b1;
          owner_count <= busy_length;
        end else begin
          owner_pending <= 1'b1;
          owner_count <= busy_delay - 1;
        end
      end else if (owner_pending && owner_count == 1) begin
        owner_pending <= 1'b0;
        replay_busy <= 1'b1;
        owner_count <= busy_length;
      end else if (replay_busy && owner_count == 1) begin
        replay_busy <= 1'b0;
        owner_count <= 0;
      end else if (owner_count > 0) begin
        owner_count <= owner_count - 1;
      end
    end
  end

  // READ BEATS
  // A read that arrives while a replay is pending or running waits until the replay ends.
  int unsigned beats = 0;
  int unsigned beats_due = 0;
  logic [15:0] beat_address;

  always @(posedge clk_free) begin
    if (rst_core !== 1'b1 && rdb_valid === 1'b1) begin
      if (owner_pending || replay_busy)
        miss($sformatf("read beat of %h while a replay is %s", rdb_data[47:32], replay_busy ? "running" : "pending"));
      if (rdb_ready) begin
        beats++;
        if (rdb_data[47:32] !== beat_address || rdb_data[31:0] !== {16'h7A00, beat_address})
          miss($sformatf("read beat %h:%h, expected address %h", rdb_data[47:32], rdb_data[31:0], beat_address));
        beat_address <= beat_address + 16'd1;
      end
    end
  end

  // SHORTEST CORE RESET
  // The pin falls and rises again between two rising edges of clk_free, which the synchronizer still
  // turns into a reset over two edges (C1 and C2).
  int unsigned pulses = 0;

  task automatic short_pulse();
    @(posedge clk_free);
    #(CORE_PERIOD * 0.3);
    for (int r = 0; r < REGISTERS; r++)
      if (register_value(r) !== reset_value(r)) met_live[r]++;
    pulses++;
    reset_edges = 0;
    rst_core_n = 1'b0;
    #(CORE_PERIOD * 0.2);
    rst_core_n = 1'b1;
    wait (rst_core === 1'b0);
    if (reset_edges != 2) miss($sformatf("a pulse between two edges gave %0d reset edges, expected 2", reset_edges));
    @(negedge clk_free);
    for (int r = 0; r < REGISTERS; r++)
      if (register_value(r) !== reset_value(r))
        miss($sformatf("%s is %0h at the release, its reset value is %0h", register_name[r], register_value(r),
                       reset_value(r)));
    requests_due = requests;
    beats_due = beats;
  endtask

  task automatic wait_idle();
    int cycles = 0;
    while (words.size() > 0 || owner_pending || replay_busy || word_ready !== 1'b1 || rdb_valid === 1'b1
           || dut.replay_settle != 2'd0) begin
      @(posedge clk_free);
      cycles++;
      if (cycles > WAIT_LIMIT) begin
        miss("the sequence did not drain");
        return;
      end
    end
    repeat (4) @(posedge clk_free);
  endtask

  // SEQUENCES
  // Two commands back to back, the second waiting for the replay that the first started.
  task automatic replay_then(input logic [3:0] second, input int delay, input int length);
    busy_delay = delay;
    busy_length = length;
    @(negedge clk_free);
    beat_address = 16'h0040;
    words.push_back(header(OPCODE_REPLAY, 0, 16'h0000));
    if (second == OPCODE_READ) words.push_back(header(OPCODE_READ, 2, 16'h0040));
    else words.push_back(header(OPCODE_REPLAY, 0, 16'h0000));
    requests_due += (second == OPCODE_READ) ? 1 : 2;
    beats_due += (second == OPCODE_READ) ? 2 : 0;
    wait_idle();
    if (requests != requests_due) miss($sformatf("%0d replay requests, expected %0d", requests, requests_due));
    if (beats != beats_due) miss($sformatf("%0d read beats, expected %0d", beats, beats_due));
  endtask

  // Every register with a reset is moved off its reset value somewhere in this sequence.
  task automatic mixed_sequence(input int delay);
    busy_delay = delay;
    busy_length = 5;
    @(negedge clk_free);
    beat_address = 16'h0040;
    words.push_back(header(OPCODE_WRITE, 2, 16'h0000));
    words.push_back(payload(32'd1));
    words.push_back(payload(32'h0000_1234));
    words.push_back(header(OPCODE_REPLAY, 0, 16'h0000));
    words.push_back(header(OPCODE_READ, 1, 16'h0040));
    words.push_back(header(OPCODE_UNKNOWN, 1, 16'h0000));
    words.push_back(payload(32'h0));
    words.push_back(header(OPCODE_WRITE, 3, 16'h0001));
    words.push_back(payload(32'h0000_4321));
  endtask

  // MAIN
  initial begin
    rst_core_n = 1'b0;
    repeat (40) @(posedge clk_free);
    #(CORE_PERIOD * 0.3);
    rst_core_n = 1'b1;
    wait (rst_core === 1'b0);
    repeat (4) @(posedge clk_free);

    foreach (busy_length_list[l]) begin
      for (int delay = 1; delay <= 2; delay++) begin
        replay_then(OPCODE_REPLAY, delay, busy_length_list[l]);
        replay_then(OPCODE_READ, delay, busy_length_list[l]);
      end
    end

    for (int delay = 1; delay <= 2; delay++) begin
      for (int offset = 0; offset < SWEEP_CYCLES; offset++) begin
        mixed_sequence(delay);
        repeat (offset) @(posedge clk_free);
        short_pulse();
        repeat (4) @(posedge clk_free);
      end
    end

    for (int r = 0; r < REGISTERS; r++) begin
      $display("FIGURE %s live at %0d of %0d pulses", register_name[r], met_live[r], pulses);
      if (met_live[r] == 0) miss($sformatf("no pulse met %s away from its reset value", register_name[r]));
    end
    if (misses == 0) $display("CFG PASS: %0d pulses, %0d replay requests, %0d read beats", pulses, requests, beats);
    else $display("CFG FAIL: %0d misses", misses);
    $finish;
  end

  initial begin
    #200000;
    $display("MISS watchdog: the bench did not finish in 200 us");
    $finish;
  end

endmodule
