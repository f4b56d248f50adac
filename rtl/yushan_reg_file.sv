// Core side of the register port: carries out each access on the registers, the queue and the efficiency table.
module yushan_reg_file
  import yushan_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,            // core reset, synchronous
  input  logic          scan_en,
  input  logic          reg_rst_raw_n,    // register reset pin, clears the register ready synchronizer's first stage

  // CROSSING FROM THE REGISTER PORT
  input  logic          cross_req,
  input  logic          cross_we,
  input  logic [15:0]   cross_addr,
  input  logic [31:0]   cross_wdata,
  input  logic          reg_alive,
  output logic          cross_ack,
  output logic [31:0]   cross_rdata,
  output logic          core_alive,

  // SEGMENT QUEUE
  output logic          push_valid,
  output logic [127:0]  push_segment,
  input  logic          push_ready,

  // EFFICIENCY TABLE
  output logic          gain_req,
  output logic          gain_we,
  output logic [7:0]    gain_index,
  output logic [63:0]   gain_wdata,
  input  logic          gain_done,
  input  logic [63:0]   gain_rdata,

  // SEQUENCER STATUS
  input  logic [9:0]    queue_level,
  input  logic          queue_full,
  input  logic          staging_busy,
  input  logic [COUNT_BITS-1:0] sample_count,
  input  logic          late_event,
  input  logic          drop_event,
  input  logic [NUM_TONES-1:0] active
);

  // REGISTER ADDRESSES
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_STATUS = 16'h0001;
  localparam logic [15:0] ADDR_SAMPLE = 16'h0002;
  localparam logic [15:0] ADDR_LATE_COUNT = 16'h0003;
  localparam logic [15:0] ADDR_DROP_COUNT = 16'h0004;
  localparam logic [15:0] ADDR_SEG_WORD0 = 16'h0008;
  localparam logic [15:0] ADDR_SEG_PUSH = 16'h000C;
  localparam logic [15:0] ADDR_GAIN_INDEX = 16'h0010;
  localparam logic [15:0] ADDR_GAIN_WDATA_LO = 16'h0011;
  localparam logic [15:0] ADDR_GAIN_WDATA_HI = 16'h0012;
  localparam logic [15:0] ADDR_GAIN_WRITE = 16'h0013;
  localparam logic [15:0] ADDR_GAIN_RDATA_LO = 16'h0014;
  localparam logic [15:0] ADDR_GAIN_RDATA_HI = 16'h0015;
  localparam logic [15:0] ADDR_ACTIVE0 = 16'h0020;

  localparam logic [31:0] ID_VALUE = {16'h5944, 8'h00, 8'(LANES)};

  // Read sources, one select bit each
  localparam int READ_ID = 0;
  localparam int READ_STATUS = 1;
  localparam int READ_SAMPLE = 2;
  localparam int READ_LATE = 3;
  localparam int READ_DROP = 4;
  localparam int READ_SEG0 = 5;
  localparam int READ_GAIN_INDEX = 9;
  localparam int READ_GAIN_WDATA_LO = 10;
  localparam int READ_GAIN_WDATA_HI = 11;
  localparam int READ_GAIN_RDATA_HI = 12;
  localparam int READ_ACTIVE0 = 13;
  localparam int ACTIVE_WORDS = (NUM_TONES + 31) / 32;
  localparam int READ_SOURCES = READ_ACTIVE0 + ACTIVE_WORDS;

  typedef enum logic [2:0] {
    WAIT_LOW,
    IDLE,
    DECODE,
    EXECUTE,
    RESPOND
  } state_t;

  state_t state;

  logic        request_seen;
  logic        reg_ready;
  logic        take;

  logic        access_we;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;

  logic [READ_SOURCES-1:0] read_select;
  logic [3:0]  write_seg;
  logic        write_gain_index;
  logic        write_gain_wdata_lo;
  logic        write_gain_wdata_hi;
  logic        clear_late;
  logic        clear_drop;
  logic        table_read;
  logic        wait_push;
  logic        wait_gain;

  logic        executing;
  logic        simple_done;
  logic        push_done;
  logic        gain_finished;
  logic        finished;

  logic [31:0] seg_word [4];
  logic [31:0] gain_wdata_lo;
  logic [31:0] gain_wdata_hi;
  logic [31:0] gain_rdata_hi;
  logic [15:0] late_count;
  logic [15:0] drop_count;
  logic [31:0] read_value;
  logic [32*ACTIVE_WORDS-1:0] active_words;

  logic [3:0]  seg_clock;
  logic        gain_lo_clock;
  logic        gain_hi_clock;
  logic        rdata_hi_clock;

  // SYNCHRONIZERS
  yushan_sync u_req_sync (
    .clk     (clk),
    .clear_n (1'b1),
    .d       (cross_req),
    .q       (request_seen)
  );

  // A register reset clears the first stage at once, so the core never takes a request raised before it
  yushan_clear_sync u_reg_ready_sync (
    .clk     (clk),
    .clear_n (reg_rst_raw_n),
    .d       (reg_alive),
    .q       (reg_ready)
  );

  // ACCESS STATE
  assign take = (state == IDLE) && request_seen && reg_ready;
  assign executing = (state == EXECUTE);
  assign simple_done = !wait_push && !wait_gain;
  assign push_done = push_valid && push_ready;
  assign gain_finished = gain_req && gain_done;
  assign finished = executing && (simple_done || push_done || gain_finished);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= WAIT_LOW;
      cross_ack <= 1'b0;
      core_alive <= 1'b0;
    end else begin
      core_alive <= 1'b1;
      case (state)
        WAIT_LOW: begin
          if (!request_seen) begin
            state <= IDLE;
          end
        end
        IDLE: begin
          if (take) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          state <= EXECUTE;
        end
        EXECUTE: begin
          if (finished) begin
            state <= RESPOND;
            cross_ack <= 1'b1;
          end
        end
        RESPOND: begin
          if (!request_seen) begin
            state <= IDLE;
            cross_ack <= 1'b0;
          end
        end
        default: begin
          state <= WAIT_LOW;
        end
      endcase

      // The register side went into reset during the access: raise the
      // acknowledge early and keep it until the access is over and the
      // request is low, so that the register side waits for this access.
      if ((state == DECODE || state == EXECUTE) && !reg_ready) begin
        cross_ack <= 1'b1;
      end
    end
  end

  // CAPTURE
  // The held request is stable from two cycles before request_seen rises until the acknowledge.
  always_ff @(posedge clk) begin
    if (take) begin
      access_we <= cross_we;
      access_addr <= cross_addr;
      access_wdata <= cross_wdata;
    end
  end

  // DECODE
  always_ff @(posedge clk) begin
    if (state == DECODE) begin
      read_select <= '0;
      if (!access_we) begin
        read_select[READ_ID] <= (access_addr == ADDR_ID);
        read_select[READ_STATUS] <= (access_addr == ADDR_STATUS);
        read_select[READ_SAMPLE] <= (access_addr == ADDR_SAMPLE);
        read_select[READ_LATE] <= (access_addr == ADDR_LATE_COUNT);
        read_select[READ_DROP] <= (access_addr == ADDR_DROP_COUNT);
        for (int i = 0; i < 4; i++) begin
          read_select[READ_SEG0 + i] <= (access_addr == ADDR_SEG_WORD0 + 16'(i));
        end
        read_select[READ_GAIN_INDEX] <= (access_addr == ADDR_GAIN_INDEX);
        read_select[READ_GAIN_WDATA_LO] <= (access_addr == ADDR_GAIN_WDATA_LO);
        read_select[READ_GAIN_WDATA_HI] <= (access_addr == ADDR_GAIN_WDATA_HI);
        read_select[READ_GAIN_RDATA_HI] <= (access_addr == ADDR_GAIN_RDATA_HI);
        for (int i = 0; i < ACTIVE_WORDS; i++) begin
          read_select[READ_ACTIVE0 + i] <= (access_addr == ADDR_ACTIVE0 + 16'(i));
        end
      end
      for (int i = 0; i < 4; i++) begin
        write_seg[i] <= access_we && (access_addr == ADDR_SEG_WORD0 + 16'(i));
      end
      write_gain_index <= access_we && (access_addr == ADDR_GAIN_INDEX);
      write_gain_wdata_lo <= access_we && (access_addr == ADDR_GAIN_WDATA_LO);
      write_gain_wdata_hi <= access_we && (access_addr == ADDR_GAIN_WDATA_HI);
      clear_late <= access_we && (access_addr == ADDR_LATE_COUNT);
      clear_drop <= access_we && (access_addr == ADDR_DROP_COUNT);
      table_read <= !access_we && (access_addr == ADDR_GAIN_RDATA_LO);
      wait_push <= access_we && (access_addr == ADDR_SEG_PUSH);
      wait_gain <= (access_we && (access_addr == ADDR_GAIN_WRITE)) || (!access_we && (access_addr == ADDR_GAIN_RDATA_LO));
    end
  end

  // QUEUE PUSH AND TABLE ACCESS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_valid <= 1'b0;
      gain_req <= 1'b0;
    end else begin
      if (state == DECODE) begin
        push_valid <= access_we && (access_addr == ADDR_SEG_PUSH);
        gain_req <= (access_we && (access_addr == ADDR_GAIN_WRITE)) || (!access_we && (access_addr == ADDR_GAIN_RDATA_LO));
      end else begin
        if (push_done) begin
          push_valid <= 1'b0;
        end
        if (gain_finished) begin
          gain_req <= 1'b0;
        end
      end
    end
  end

  assign gain_we = !table_read;
  assign push_segment = {seg_word[3], seg_word[2], seg_word[1], seg_word[0]};
  assign gain_wdata = {gain_wdata_hi, gain_wdata_lo};

  // SEGMENT AND TABLE STAGING WORDS
  // No reset here: the words keep what software wrote through a core reset, so a push or table write
  // that follows a reset sends those values and never zeros.
  for (genvar i = 0; i < 4; i++) begin : gen_seg_word
    logic [31:0] word;

    yushan_clock_gate u_seg_gate (
      .clk     (clk),
      .enable  (executing && write_seg[i]),
      .scan_en (scan_en),
      .gclk    (seg_clock[i])
    );

    always_ff @(posedge seg_clock[i]) begin
      word <= access_wdata;
    end

    assign seg_word[i] = word;
  end

  yushan_clock_gate u_gain_lo_gate (
    .clk     (clk),
    .enable  (executing && write_gain_wdata_lo),
    .scan_en (scan_en),
    .gclk    (gain_lo_clock)
  );

  always_ff @(posedge gain_lo_clock) begin
    gain_wdata_lo <= access_wdata;
  end

  yushan_clock_gate u_gain_hi_gate (
    .clk     (clk),
    .enable  (executing && write_gain_wdata_hi),
    .scan_en (scan_en),
    .gclk    (gain_hi_clock)
  );

  always_ff @(posedge gain_hi_clock) begin
    gain_wdata_hi <= access_wdata;
  end

  yushan_clock_gate u_rdata_hi_gate (
    .clk     (clk),
    .enable  (!rst_n || (gain_finished && table_read)),
    .scan_en (scan_en),
    .gclk    (rdata_hi_clock)
  );

  always_ff @(posedge rdata_hi_clock) begin
    if (!rst_n) begin
      gain_rdata_hi <= '0;
    end else begin
      gain_rdata_hi <= gain_rdata[63:32];
    end
  end

  always_ff @(posedge clk) begin
    if (executing && write_gain_index) begin
      gain_index <= access_wdata[7:0];
    end
  end

  // EVENT COUNTS
  // A clearing write wins over an event in the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      late_count <= '0;
    end else if (executing && clear_late) begin
      late_count <= '0;
    end else if (late_event && late_count != 16'hFFFF) begin
      late_count <= late_count + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_count <= '0;
    end else if (executing && clear_drop) begin
      drop_count <= '0;
    end else if (drop_event && drop_count != 16'hFFFF) begin
      drop_count <= drop_count + 16'd1;
    end
  end

  // READ DATA
  assign active_words = (32*ACTIVE_WORDS)'(active);

  always_comb begin
    read_value = '0;
    read_value |= {32{read_select[READ_ID]}} & ID_VALUE;
    read_value |= {32{read_select[READ_STATUS]}} & {20'd0, staging_busy, queue_full, queue_level};
    read_value |= {32{read_select[READ_SAMPLE]}} & 32'(sample_count);
    read_value |= {32{read_select[READ_LATE]}} & {16'd0, late_count};
    read_value |= {32{read_select[READ_DROP]}} & {16'd0, drop_count};
    for (int i = 0; i < 4; i++) begin
      read_value |= {32{read_select[READ_SEG0 + i]}} & seg_word[i];
    end
    read_value |= {32{read_select[READ_GAIN_INDEX]}} & {24'd0, gain_index};
    read_value |= {32{read_select[READ_GAIN_WDATA_LO]}} & gain_wdata_lo;
    read_value |= {32{read_select[READ_GAIN_WDATA_HI]}} & gain_wdata_hi;
    read_value |= {32{read_select[READ_GAIN_RDATA_HI]}} & gain_rdata_hi;
    for (int i = 0; i < ACTIVE_WORDS; i++) begin
      read_value |= {32{read_select[READ_ACTIVE0 + i]}} & active_words[32*i +: 32];
    end
  end

  // Held from the end of the access until the next one is taken
  always_ff @(posedge clk) begin
    if (executing && table_read) begin
      if (gain_finished) begin
        cross_rdata <= gain_rdata[31:0];
      end
    end else if (executing) begin
      cross_rdata <= read_value;
    end
  end

endmodule
