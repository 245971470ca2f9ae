// Core side of configuration: packet decode, own registers and the configuration bus.
module cfg_regs (
  input  logic        clk_free,
  input  logic        rst_core,

  input  logic        word_valid,
  input  logic [32:0] word_data,     // {first word of a packet, word}
  output logic        word_ready,

  output logic        cfg_start,
  output logic        cfg_we,
  output logic [15:0] cfg_addr,
  output logic [31:0] cfg_wdata,
  output logic        cfg_commit,
  output logic        cfg_strobe_next,

  output logic [1:0]  bw,
  output logic        bw_change,
  output logic [15:0] primary_freq,
  output logic        primary_change,

  output logic        replay_req,
  input  logic        replay_busy,

  output logic        rdb_valid,
  output logic [47:0] rdb_data,      // {address, value}
  input  logic        rdb_ready,

  output logic [15:0] rd_addr,
  input  logic [31:0] tap_rd_data,
  input  logic [31:0] thr_rd_data
);

  localparam logic [3:0]  OPCODE_WRITE  = 4'd1;
  localparam logic [3:0]  OPCODE_REPLAY = 4'd2;
  localparam logic [3:0]  OPCODE_READ   = 4'd3;

  localparam logic [15:0] ADDRESS_BANDWIDTH    = 16'h0000;
  localparam logic [15:0] ADDRESS_PRIMARY_FREQ = 16'h0001;
  localparam logic [15:0] ADDRESS_DROPPED      = 16'h0002;

  // replay_busy must be up by the second cycle after replay_req.
  localparam logic [1:0]  REPLAY_SETTLE = 2'd3;

  typedef enum logic [1:0] {
    PACKET_IDLE,
    PACKET_WRITE,
    PACKET_SKIP
  } packet_state_t;

  typedef enum logic [2:0] {
    READ_IDLE,
    READ_WAIT,
    READ_CAPTURE,
    READ_FORM,
    READ_BEAT
  } read_state_t;

  packet_state_t packet_state;
  read_state_t   read_state;
  logic [11:0]   words_left;
  logic [15:0]   write_address;
  logic          commit_pending;
  logic          replay_wait;
  logic [1:0]    replay_settle;
  logic [11:0]   reads_left;
  logic [15:0]   dropped;

  // WORD DECODE

  logic        hold;
  logic        take_header;
  logic        take_payload;
  logic [3:0]  opcode;
  logic [11:0] count;
  logic        count_zero;
  logic        opcode_unknown;
  logic        write_cut;
  logic        last_payload;
  logic        start_next;
  logic        write_next;
  logic        bw_change_next;
  logic        primary_change_next;

  // A header is not taken in the cycle between the last write and its commit, so that
  // its start strobe never meets the commit.
  assign hold         = commit_pending | replay_wait | (read_state != READ_IDLE);
  assign word_ready   = ~hold;
  assign take_header  = word_valid & ~hold & word_data[32];
  assign take_payload = word_valid & ~hold & ~word_data[32];
  assign opcode       = word_data[31:28];
  assign count        = word_data[27:16];
  assign count_zero   = count == 12'd0;
  assign opcode_unknown = (opcode != OPCODE_WRITE) & (opcode != OPCODE_REPLAY) & (opcode != OPCODE_READ);
  assign last_payload = words_left == 12'd1;

  assign start_next = take_header & (opcode == OPCODE_WRITE) & ~count_zero;
  assign write_next = take_payload & (packet_state == PACKET_WRITE);

  // A header taken while a write packet still waits for payload cuts it, and the cut is counted
  // in DROPPED, once per header (release 1.2.1).
  assign write_cut = packet_state == PACKET_WRITE;

  // PACKET STATE

  always_ff @(posedge clk_free) begin
    if (rst_core) begin
      packet_state <= PACKET_IDLE;
      words_left   <= 12'd0;
      replay_wait  <= 1'b0;
      dropped      <= 16'd0;
    end else if (take_header) begin
      words_left <= count;
      if ((opcode_unknown | write_cut) & (dropped != 16'hFFFF)) begin
        dropped <= dropped + 16'd1;
      end
      case (opcode)
        OPCODE_WRITE: begin
          packet_state <= count_zero ? PACKET_IDLE : PACKET_WRITE;
        end
        OPCODE_REPLAY: begin
          packet_state <= PACKET_IDLE;
          replay_wait  <= 1'b1;
        end
        OPCODE_READ: begin
          packet_state <= PACKET_IDLE;
        end
        default: begin
          packet_state <= count_zero ? PACKET_IDLE : PACKET_SKIP;
        end
      endcase
    end else begin
      if (take_payload & (packet_state != PACKET_IDLE)) begin
        words_left <= words_left - 12'd1;
        if (last_payload) begin
          packet_state <= PACKET_IDLE;
        end
      end
      if (replay_wait & ~replay_busy & (replay_settle == 2'd0)) begin
        replay_wait <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_free) begin
    if (take_header) begin
      write_address <= word_data[15:0];
    end else if (write_next) begin
      write_address <= write_address + 16'd1;
    end
  end

  // CONFIGURATION BUS

  always_ff @(posedge clk_free) begin
    if (rst_core) begin
      cfg_start      <= 1'b0;
      cfg_we         <= 1'b0;
      cfg_commit     <= 1'b0;
      commit_pending <= 1'b0;
    end else begin
      cfg_start      <= start_next;
      cfg_we         <= write_next;
      cfg_commit     <= commit_pending;
      commit_pending <= write_next & last_payload;
    end
  end

  always_ff @(posedge clk_free) begin
    if (write_next) begin
      cfg_addr  <= write_address;
      cfg_wdata <= word_data[31:0];
    end
  end

  // OWN REGISTERS

  logic [1:0]  bw_shadow;
  logic [15:0] primary_shadow;

  assign bw_change_next      = cfg_commit & (bw_shadow != bw);
  assign primary_change_next = cfg_commit & (primary_shadow != primary_freq);
  assign cfg_strobe_next     = start_next | write_next | commit_pending
                             | bw_change_next | primary_change_next;

  always_ff @(posedge clk_free) begin
    if (rst_core) begin
      bw_shadow      <= 2'd3;
      primary_shadow <= 16'd0;
    end else if (cfg_start) begin
      bw_shadow      <= bw;
      primary_shadow <= primary_freq;
    end else if (cfg_we) begin
      if (cfg_addr == ADDRESS_BANDWIDTH) begin
        bw_shadow <= cfg_wdata[1:0];
      end
      if (cfg_addr == ADDRESS_PRIMARY_FREQ) begin
        primary_shadow <= cfg_wdata[15:0];
      end
    end
  end

  always_ff @(posedge clk_free) begin
    if (rst_core) begin
      bw             <= 2'd3;
      primary_freq   <= 16'd0;
      bw_change      <= 1'b0;
      primary_change <= 1'b0;
    end else begin
      bw_change      <= bw_change_next;
      primary_change <= primary_change_next;
      if (cfg_commit) begin
        bw           <= bw_shadow;
        primary_freq <= primary_shadow;
      end
    end
  end

  // REPLAY COMMAND

  logic command_free;

  assign command_free = ~replay_busy & (replay_settle == 2'd0);

  always_ff @(posedge clk_free) begin
    if (rst_core) begin
      replay_req    <= 1'b0;
      replay_settle <= 2'd0;
    end else begin
      replay_req <= replay_wait & command_free;
      if (replay_wait & command_free) begin
        replay_settle <= REPLAY_SETTLE;
      end else if (replay_settle != 2'd0) begin
        replay_settle <= replay_settle - 2'd1;
      end
    end
  end

  // READ COMMAND

  logic [31:0] owner_value;
  logic [31:0] own_value;
  logic [31:0] own_value_next;

  always_comb begin
    case (rd_addr)
      ADDRESS_BANDWIDTH:    own_value_next = {30'd0, bw};
      ADDRESS_PRIMARY_FREQ: own_value_next = {16'd0, primary_freq};
      ADDRESS_DROPPED:      own_value_next = {16'd0, dropped};
      default:              own_value_next = 32'd0;
    endcase
  end

  always_ff @(posedge clk_free) begin
    if (rst_core) begin
      read_state <= READ_IDLE;
      rdb_valid  <= 1'b0;
    end else begin
      case (read_state)
        READ_IDLE: begin
          if (take_header & (opcode == OPCODE_READ) & ~count_zero) begin
            read_state <= READ_WAIT;
          end
        end
        READ_WAIT: begin
          if (command_free) begin
            read_state <= READ_CAPTURE;
          end
        end
        READ_CAPTURE: begin
          read_state <= READ_FORM;
        end
        READ_FORM: begin
          read_state <= READ_BEAT;
          rdb_valid  <= 1'b1;
        end
        READ_BEAT: begin
          if (rdb_ready) begin
            rdb_valid  <= 1'b0;
            read_state <= (reads_left == 12'd1) ? READ_IDLE : READ_CAPTURE;
          end
        end
        default: begin
          read_state <= READ_IDLE;
        end
      endcase
    end
  end

  // Owners answer combinationally, so their data is registered before it is merged.
  always_ff @(posedge clk_free) begin
    if (take_header) begin
      rd_addr    <= word_data[15:0];
      reads_left <= count;
    end else if ((read_state == READ_BEAT) & rdb_ready) begin
      rd_addr    <= rd_addr + 16'd1;
      reads_left <= reads_left - 12'd1;
    end
    if (read_state == READ_CAPTURE) begin
      owner_value <= tap_rd_data | thr_rd_data;
      own_value   <= own_value_next;
    end
    if (read_state == READ_FORM) begin
      rdb_data <= {rd_addr, owner_value | own_value};
    end
  end

endmodule
