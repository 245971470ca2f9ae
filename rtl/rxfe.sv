// Receive front end of one Wi-Fi chain: converter capture to baseband stream.
module rxfe (
  // CONVERTER SIDE
  input  logic        clk_adc,
  input  logic        rst_adc_n,
  input  logic [95:0] adc_data,

  // BASEBAND SIDE
  input  logic        clk_bb,
  input  logic        rst_bb_n,
  output logic        out_valid,
  output logic [63:0] out_data,
  input  logic        out_ready,
  input  logic        cfg_valid,
  input  logic [31:0] cfg_data,
  output logic        cfg_ready,
  output logic [7:0]  cca_busy,

  // CORE AND TEST
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_scan,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // CLOCK ROOTS AND RESETS
  logic clk_free;
  logic clk_adc_root;
  logic clk_bb_root;
  logic rst_core;
  logic rst_adc;
  logic rst_bb;

  clock_mux u_core_mux (
    .functional_clk (clk_core),
    .scan_clk       (clk_scan),
    .select_scan    (scan_mode),
    .clk            (clk_free)
  );

  clock_mux u_adc_mux (
    .functional_clk (clk_adc),
    .scan_clk       (clk_scan),
    .select_scan    (scan_mode),
    .clk            (clk_adc_root)
  );

  clock_mux u_bb_mux (
    .functional_clk (clk_bb),
    .scan_clk       (clk_scan),
    .select_scan    (scan_mode),
    .clk            (clk_bb_root)
  );

  reset_sync u_core_reset (
    .clk       (clk_free),
    .reset_n   (rst_core_n),
    .scan_mode (scan_mode),
    .reset     (rst_core)
  );

  reset_sync u_adc_reset (
    .clk       (clk_adc_root),
    .reset_n   (rst_adc_n),
    .scan_mode (scan_mode),
    .reset     (rst_adc)
  );

  reset_sync u_bb_reset (
    .clk       (clk_bb_root),
    .reset_n   (rst_bb_n),
    .scan_mode (scan_mode),
    .reset     (rst_bb)
  );

  // Chains are stitched in the layout, which drives these ports.
  assign scan_out = '0;

  // CONVERTER CAPTURE AND INPUT FIFO
  logic [95:0] capture_word;
  logic        capture_valid;

  adc_capture u_adc_capture (
    .clk_adc       (clk_adc_root),
    .rst_adc       (rst_adc),
    .adc_data      (adc_data),
    .capture_valid (capture_valid),
    .capture_data  (capture_word)
  );

  logic        fifo_available;
  logic        fifo_available_next;
  logic        fifo_read;
  logic        fifo_read_gate;
  logic [96:0] fifo_word;

  input_fifo u_input_fifo (
    .clk_adc           (clk_adc_root),
    .rst_adc           (rst_adc),
    .wr_valid          (capture_valid),
    .wr_data           (capture_word),
    .scan_en           (scan_en),
    .clk_free          (clk_free),
    .rst_core          (rst_core),
    .rd_available      (fifo_available),
    .rd_available_next (fifo_available_next),
    .rd_gate           (fifo_read_gate),
    .rd_enable         (fifo_read),
    .rd_data           (fifo_word)
  );

  logic        smp_valid;
  logic        smp_valid_next;
  logic [11:0] smp_i;
  logic [11:0] smp_q;
  logic        smp_first;

  sample_unpack u_sample_unpack (
    .clk_free            (clk_free),
    .rst_core            (rst_core),
    .fifo_available      (fifo_available),
    .fifo_available_next (fifo_available_next),
    .fifo_read           (fifo_read),
    .fifo_read_gate      (fifo_read_gate),
    .fifo_data           (fifo_word),
    .smp_valid           (smp_valid),
    .smp_valid_next      (smp_valid_next),
    .smp_i               (smp_i),
    .smp_q               (smp_q),
    .smp_first           (smp_first)
  );

  // CONFIGURATION
  logic [32:0] cfg_word;
  logic        cfg_word_valid;
  logic        cfg_word_ready;
  logic        cfg_flushing;
  logic [32:0] cfg_core_word;
  logic        cfg_core_valid;
  logic        cfg_core_ready;

  cfg_rx u_cfg_rx (
    .clk_bb        (clk_bb_root),
    .rst_bb        (rst_bb),
    .cfg_valid     (cfg_valid),
    .cfg_data      (cfg_data),
    .cfg_ready     (cfg_ready),
    .fifo_write    (cfg_word_valid),
    .fifo_data     (cfg_word),
    .fifo_ready    (cfg_word_ready),
    .fifo_flushing (cfg_flushing)
  );

  cfg_fifo u_cfg_fifo (
    .clk_bb      (clk_bb_root),
    .rst_bb      (rst_bb),
    .wr_valid    (cfg_word_valid),
    .wr_data     (cfg_word),
    .wr_ready    (cfg_word_ready),
    .wr_flushing (cfg_flushing),
    .clk_free    (clk_free),
    .rst_core    (rst_core),
    .rd_valid    (cfg_core_valid),
    .rd_data     (cfg_core_word),
    .rd_ready    (cfg_core_ready)
  );

  logic [1:0]  bw;
  logic        bw_change;
  logic [15:0] primary_freq;
  logic        primary_change;
  logic        cfg_strobe_next;
  logic        cfg_start;
  logic        cfg_we;
  logic [15:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic        cfg_commit;
  logic [15:0] rd_addr;
  logic [31:0] tap_rd_data;
  logic [31:0] thr_rd_data;
  logic        replay_req;
  logic        replay_busy;
  logic        rdb_valid;
  logic        rdb_ready;
  logic [47:0] rdb_data;

  cfg_regs u_cfg_regs (
    .clk_free        (clk_free),
    .rst_core        (rst_core),
    .word_valid      (cfg_core_valid),
    .word_ready      (cfg_core_ready),
    .word_data       (cfg_core_word),
    .bw              (bw),
    .bw_change       (bw_change),
    .primary_freq    (primary_freq),
    .primary_change  (primary_change),
    .cfg_strobe_next (cfg_strobe_next),
    .cfg_start       (cfg_start),
    .cfg_we          (cfg_we),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_commit      (cfg_commit),
    .rd_addr         (rd_addr),
    .tap_rd_data     (tap_rd_data),
    .thr_rd_data     (thr_rd_data),
    .replay_req      (replay_req),
    .replay_busy     (replay_busy),
    .rdb_valid       (rdb_valid),
    .rdb_ready       (rdb_ready),
    .rdb_data        (rdb_data)
  );

  // HALFBAND CASCADE AND PRIMARY EXTRACTION
  logic        h2_valid;
  logic [11:0] h2_i;
  logic [11:0] h2_q;
  logic        h2_first;
  logic        fb_valid;
  logic [11:0] fb_i;
  logic [11:0] fb_q;
  logic        fb_first;
  logic        pr_valid;
  logic [11:0] pr_i;
  logic [11:0] pr_q;
  logic        pr_first;

  hb_cascade u_hb_cascade (
    .clk_free        (clk_free),
    .rst_core        (rst_core),
    .scan_en         (scan_en),
    .smp_valid       (smp_valid),
    .smp_valid_next  (smp_valid_next),
    .smp_i           (smp_i),
    .smp_q           (smp_q),
    .smp_first       (smp_first),
    .bw              (bw),
    .bw_change       (bw_change),
    .primary_freq    (primary_freq),
    .primary_change  (primary_change),
    .cfg_strobe_next (cfg_strobe_next),
    .h2_valid        (h2_valid),
    .h2_i            (h2_i),
    .h2_q            (h2_q),
    .h2_first        (h2_first),
    .fb_valid        (fb_valid),
    .fb_i            (fb_i),
    .fb_q            (fb_q),
    .fb_first        (fb_first),
    .pr_valid        (pr_valid),
    .pr_i            (pr_i),
    .pr_q            (pr_q),
    .pr_first        (pr_first)
  );

  // CHANNEL SELECT AND ENERGY DETECTION
  logic        sub_valid_next;
  logic        sub_valid;
  logic [1:0]  sub_pair;
  logic [11:0] sub_i0;
  logic [11:0] sub_q0;
  logic [11:0] sub_i1;
  logic [11:0] sub_q1;
  logic [7:0]  cca_flags;

  chsel u_chsel (
    .clk_free        (clk_free),
    .rst_core        (rst_core),
    .scan_en         (scan_en),
    .bw              (bw),
    .bw_change       (bw_change),
    .cfg_strobe_next (cfg_strobe_next),
    .cfg_start       (cfg_start),
    .cfg_we          (cfg_we),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_commit      (cfg_commit),
    .rd_addr         (rd_addr),
    .tap_rd_data     (tap_rd_data),
    .h2_valid        (h2_valid),
    .h2_i            (h2_i),
    .h2_q            (h2_q),
    .h2_first        (h2_first),
    .sub_valid_next  (sub_valid_next),
    .sub_valid       (sub_valid),
    .sub_pair        (sub_pair),
    .sub_i0          (sub_i0),
    .sub_q0          (sub_q0),
    .sub_i1          (sub_i1),
    .sub_q1          (sub_q1)
  );

  energy_detect u_energy_detect (
    .clk_free        (clk_free),
    .rst_core        (rst_core),
    .scan_en         (scan_en),
    .bw              (bw),
    .bw_change       (bw_change),
    .cfg_strobe_next (cfg_strobe_next),
    .cfg_start       (cfg_start),
    .cfg_we          (cfg_we),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_commit      (cfg_commit),
    .rd_addr         (rd_addr),
    .thr_rd_data     (thr_rd_data),
    .sub_valid_next  (sub_valid_next),
    .sub_valid       (sub_valid),
    .sub_pair        (sub_pair),
    .sub_i0          (sub_i0),
    .sub_q0          (sub_q0),
    .sub_i1          (sub_i1),
    .sub_q1          (sub_q1),
    .cca_flags       (cca_flags)
  );

  cca_sync u_cca_sync (
    .clk_bb    (clk_bb_root),
    .rst_bb    (rst_bb),
    .cca_flags (cca_flags),
    .cca_busy  (cca_busy)
  );

  // HISTORY, PACKING AND OUTPUT FIFO
  logic        ofifo_wr_valid;
  logic [63:0] ofifo_wr_data;
  logic        ofifo_wr_ready;
  logic [6:0]  ofifo_used;
  logic        ofifo_flushed;

  record u_record (
    .clk_free        (clk_free),
    .rst_core        (rst_core),
    .scan_en         (scan_en),
    .cfg_strobe_next (cfg_strobe_next),
    .fb_valid        (fb_valid),
    .fb_i            (fb_i),
    .fb_q            (fb_q),
    .fb_first        (fb_first),
    .bw              (bw),
    .bw_change       (bw_change),
    .pr_valid        (pr_valid),
    .pr_i            (pr_i),
    .pr_q            (pr_q),
    .pr_first        (pr_first),
    .cca_flags       (cca_flags),
    .replay_req      (replay_req),
    .replay_busy     (replay_busy),
    .rdb_valid       (rdb_valid),
    .rdb_data        (rdb_data),
    .rdb_ready       (rdb_ready),
    .ofifo_wr_valid  (ofifo_wr_valid),
    .ofifo_wr_data   (ofifo_wr_data),
    .ofifo_wr_ready  (ofifo_wr_ready),
    .ofifo_used      (ofifo_used),
    .ofifo_flushed   (ofifo_flushed)
  );

  output_fifo u_output_fifo (
    .scan_en   (scan_en),
    .clk_free  (clk_free),
    .rst_core  (rst_core),
    .wr_valid  (ofifo_wr_valid),
    .wr_data   (ofifo_wr_data),
    .wr_ready  (ofifo_wr_ready),
    .used      (ofifo_used),
    .flushed   (ofifo_flushed),
    .clk_bb    (clk_bb_root),
    .rst_bb    (rst_bb),
    .out_valid (out_valid),
    .out_data  (out_data),
    .out_ready (out_ready)
  );

endmodule
