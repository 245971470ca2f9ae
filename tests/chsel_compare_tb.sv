`timescale 1ns/1ps
module chsel_compare_tb;

  localparam int PRINT_LIMIT = 20;

  // STIMULUS
  logic        clk = 1'b0;
  logic        rst_core = 1'b1;
  logic        h2_valid = 1'b0;
  logic [11:0] h2_i = '0;
  logic [11:0] h2_q = '0;
  logic        h2_first = 1'b0;
  logic [1:0]  bw = 2'd3;
  logic        bw_change = 1'b0;
  logic        cfg_strobe_next = 1'b0;
  logic        cfg_start = 1'b0;
  logic        cfg_we = 1'b0;
  logic [15:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_commit = 1'b0;
  logic [15:0] rd_addr = '0;

  always #0.5 clk = ~clk;

  // CURRENT RTL AND RELEASE 1.2.1
  typedef struct packed {
    logic        sub_valid_next;
    logic        sub_valid;
    logic [1:0]  sub_pair;
    logic [11:0] sub_i0;
    logic [11:0] sub_q0;
    logic [11:0] sub_i1;
    logic [11:0] sub_q1;
    logic [31:0] tap_rd_data;
  } outputs_t;

  outputs_t now_out;
  outputs_t old_out;

  chsel u_now (
    .clk_free (clk), .rst_core (rst_core), .scan_en (1'b0),
    .h2_valid (h2_valid), .h2_i (h2_i), .h2_q (h2_q), .h2_first (h2_first), .bw (bw), .bw_change (bw_change),
    .cfg_strobe_next (cfg_strobe_next), .cfg_start (cfg_start), .cfg_we (cfg_we), .cfg_addr (cfg_addr),
    .cfg_wdata (cfg_wdata), .cfg_commit (cfg_commit), .rd_addr (rd_addr), .tap_rd_data (now_out.tap_rd_data),
    .sub_valid_next (now_out.sub_valid_next), .sub_valid (now_out.sub_valid), .sub_pair (now_out.sub_pair),
    .sub_i0 (now_out.sub_i0), .sub_q0 (now_out.sub_q0), .sub_i1 (now_out.sub_i1), .sub_q1 (now_out.sub_q1)
  );

  release121_chsel u_old (
    .clk_free (clk), .rst_core (rst_core), .scan_en (1'b0),
    .h2_valid (h2_valid), .h2_i (h2_i), .h2_q (h2_q), .h2_first (h2_first), .bw (bw), .bw_change (bw_change),
    .cfg_strobe_next (cfg_strobe_next), .cfg_start (cfg_start), .cfg_we (cfg_we), .cfg_addr (cfg_addr),
    .cfg_wdata (cfg_wdata), .cfg_commit (cfg_commit), .rd_addr (rd_addr), .tap_rd_data (old_out.tap_rd_data),
    .sub_valid_next (old_out.sub_valid_next), .sub_valid (old_out.sub_valid), .sub_pair (old_out.sub_pair),
    .sub_i0 (old_out.sub_i0), .sub_q0 (old_out.sub_q0), .sub_i1 (old_out.sub_i1), .sub_q1 (old_out.sub_q1)
  );

  // COMPARISON
  // Control outputs in every cycle, subchannel data whenever release 1.2.1 marks it valid.
  int unsigned cycle = 0;
  int unsigned printed = 0;
  int unsigned misses = 0;
  int unsigned valid_outputs = 0;
  int unsigned events = 0;
  bit armed = 1'b0;

  always @(posedge clk) cycle++;

  always @(negedge clk) begin
    if (armed) begin
      logic mismatch;
      mismatch = now_out.sub_valid_next !== old_out.sub_valid_next || now_out.sub_valid !== old_out.sub_valid
              || now_out.sub_pair !== old_out.sub_pair || now_out.tap_rd_data !== old_out.tap_rd_data;
      if (old_out.sub_valid) begin
        valid_outputs++;
        mismatch |= now_out.sub_i0 !== old_out.sub_i0 || now_out.sub_q0 !== old_out.sub_q0
                 || now_out.sub_i1 !== old_out.sub_i1 || now_out.sub_q1 !== old_out.sub_q1;
      end
      if (mismatch) begin
        misses++;
        if (printed < PRINT_LIMIT) begin
          printed++;
          $display("MISS cycle %0d (bw %0d): now %h, 1.2.1 %h", cycle, bw, now_out, old_out);
        end
      end
    end
  end

  // DRIVERS
  // Inputs change after the falling edge. As the configuration registers drive it, cfg_strobe_next is
  // high in the cycle before each cfg_start, cfg_we, cfg_commit and bw_change pulse. A task raises the
  // strobe of its first pulse in the cycle it is called in, which keeps the offsets of the sweep. A
  // bandwidth change is a commit, then bw and bw_change together for one cycle.
  task automatic step();
    @(negedge clk);
    h2_valid = 1'b0;
    h2_first = 1'b0;
    bw_change = 1'b0;
    cfg_strobe_next = 1'b0;
    cfg_start = 1'b0;
    cfg_we = 1'b0;
    cfg_commit = 1'b0;
    rd_addr = 16'h0100 | 16'($urandom_range(31));
  endtask

  task automatic sample(input bit first);
    h2_valid = 1'b1;
    h2_first = first;
    h2_i = 12'($urandom);
    h2_q = 12'($urandom);
  endtask

  function automatic int spacing(input logic [1:0] code);
    int pairs;
    pairs = code == 2'd3 ? 4 : code == 2'd2 ? 2 : 1;
    return $urandom_range(16, pairs);
  endfunction

  // A stream of samples, each gap long enough for every active pair.
  task automatic stream(input int samples);
    for (int n = 0; n < samples; n++) begin
      int gap;
      gap = spacing(bw);
      step();
      sample(n == 0 && $urandom_range(3) == 0);
      repeat (gap - 1) step();
    end
  endtask

  task automatic change_bandwidth(input logic [1:0] code);
    cfg_strobe_next = 1'b1;
    step();
    cfg_strobe_next = 1'b1;
    cfg_commit = 1'b1;
    step();
    bw = code;
    bw_change = 1'b1;
    events++;
  endtask

  // A tap write and its commit
  task automatic write_tap();
    cfg_strobe_next = 1'b1;
    step();
    cfg_strobe_next = 1'b1;
    cfg_start = 1'b1;
    step();
    cfg_strobe_next = 1'b1;
    cfg_we = 1'b1;
    cfg_addr = 16'h0100 | 16'($urandom_range(31));
    cfg_wdata = 32'($urandom_range(4095)) - 32'd2048;
    step();
    cfg_commit = 1'b1;
    step();
  endtask

  // The last sample of a stream, then the change after a given number of cycles.
  task automatic change_after_sample(input logic [1:0] code, input int delay);
    step();
    sample(1'b0);
    repeat (delay) step();
    change_bandwidth(code);
    stream(20);
  endtask

  // The configuration registers take the bandwidth back to 3 at the first edge of the reset, with
  // no bw_change.
  task automatic reset_pulse(input int length);
    step();
    rst_core = 1'b1;
    step();
    bw = 2'd3;
    repeat (length - 1) step();
    rst_core = 1'b0;
    events++;
  endtask

  // SCENARIOS
  initial begin
    reset_pulse(4);
    armed = 1'b1;
    stream(20);

    // every change of bandwidth at every offset after the last sample of a stream
    for (int from = 0; from < 4; from++) begin
      for (int to = 0; to < 4; to++) begin
        if (from == to) continue;
        for (int delay = 0; delay < 24; delay++) begin
          if (bw != 2'(from)) change_bandwidth(2'(from));
          stream(12);
          change_after_sample(2'(to), delay);
        end
      end
    end

    // core resets of one to three cycles at every offset after a sample, and a commit in the first
    // cycle after the reset or a few cycles later
    for (int length = 1; length <= 3; length++) begin
      for (int delay = 0; delay < 20; delay++) begin
        for (int gap = 0; gap < 3; gap++) begin
          change_bandwidth(2'($urandom_range(2)));
          stream(12);
          step();
          sample(1'b0);
          repeat (delay) step();
          reset_pulse(length);
          if (gap > 0) repeat (gap - 1) step();
          change_bandwidth(2'($urandom_range(2)));
          stream(20);
        end
      end
    end

    // tap writes inside streams at every bandwidth
    for (int code = 0; code < 4; code++) begin
      change_bandwidth(2'(code));
      for (int n = 0; n < 20; n++) begin
        stream($urandom_range(3));
        write_tap();
      end
      stream(40);
    end

    repeat (40) step();
    if (valid_outputs == 0 || events == 0)
      $display("COMPARE FAIL: no valid output compared");
    else if (misses > 0)
      $display("COMPARE FAIL: %0d cycles differ of %0d, %0d valid outputs, %0d changes and resets", misses, cycle,
        valid_outputs, events);
    else
      $display("COMPARE PASS: %0d cycles, %0d valid outputs, %0d changes and resets", cycle, valid_outputs, events);
    $finish;
  end

endmodule
