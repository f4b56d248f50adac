// Efficiency table port: arbitration, gain lookup and the amplitude scaling pipeline.
module yushan_sched_table
  import yushan_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  sequencer_request,
  input  logic [9:0]            sequencer_index,      // gain index, frequency bits 31:22
  input  logic [15:0]           sequencer_amplitude,
  input  logic                  gain_req,
  input  logic                  gain_we,
  input  logic [7:0]            gain_index,
  input  logic [63:0]           gain_wdata,
  output logic                  gain_done,
  output logic [63:0]           gain_rdata,
  input  logic                  refresh_request,
  input  logic [9:0]            refresh_index,
  input  logic [15:0]           refresh_amplitude,
  input  logic [TONE_BITS-1:0]  refresh_tone,
  input  logic [NUM_TONES-1:0]  busy,
  input  logic                  set_valid,
  input  logic [TONE_BITS-1:0]  set_tone,
  output logic [15:0]           sequencer_scaled,
  output logic                  amp_valid,
  output logic [TONE_BITS-1:0]  amp_tone,
  output logic [15:0]           amp_scaled,
  output logic                  amp_busy
);

  typedef enum logic [2:0] {
    OWNER_NONE,
    OWNER_SEQUENCER,
    OWNER_REFRESH,
    OWNER_READ,
    OWNER_WRITE
  } owner_t;

  // Stages: 1 the SRAM reads, 2 its data is captured, 3 partial products, 4 the scaled amplitude.
  owner_t                owner;
  owner_t                owner_1;
  owner_t                owner_2;
  owner_t                owner_3;
  owner_t                owner_4;
  logic [1:0]            quarter;
  logic [1:0]            quarter_1;
  logic [1:0]            quarter_2;
  logic [15:0]           amplitude;
  logic [15:0]           amplitude_1;
  logic [15:0]           amplitude_2;
  logic [15:0]           amplitude_3;
  logic [TONE_BITS-1:0]  tone_1;
  logic [TONE_BITS-1:0]  tone_2;
  logic [TONE_BITS-1:0]  tone_3;
  logic [TONE_BITS-1:0]  tone_4;
  logic                  register_request;
  logic                  register_pending;
  logic                  table_enable;
  logic                  table_write;
  logic [7:0]            table_address;
  logic [63:0]           table_data;
  logic [63:0]           read_data;
  logic                  data_clock;
  logic                  word_clock;
  logic [63:0]           word;
  logic [15:0]           gain;
  logic [15:0]           product [4];
  logic [31:0]           product_sum;
  logic [127:0]          busy_padded;
  logic                  busy_at_send;

  // ARBITRATION
  // The sequencer first, then the register port, then the refresh, whose beat is dropped when it loses.
  assign register_request = gain_req && !register_pending;

  always_comb begin
    if (sequencer_request) begin
      owner = OWNER_SEQUENCER;
    end else if (register_request && gain_we) begin
      owner = OWNER_WRITE;
    end else if (register_request) begin
      owner = OWNER_READ;
    end else if (refresh_request) begin
      owner = OWNER_REFRESH;
    end else begin
      owner = OWNER_NONE;
    end
  end

  always_comb begin
    case (owner)
      OWNER_SEQUENCER: begin
        quarter = sequencer_index[1:0];
        amplitude = sequencer_amplitude;
      end
      default: begin
        quarter = refresh_index[1:0];
        amplitude = refresh_amplitude;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      register_pending <= 1'b0;
      table_enable <= 1'b0;
      table_write <= 1'b0;
      owner_1 <= OWNER_NONE;
      owner_2 <= OWNER_NONE;
      owner_3 <= OWNER_NONE;
      owner_4 <= OWNER_NONE;
      gain_done <= 1'b0;
      amp_valid <= 1'b0;
    end else begin
      if (owner == OWNER_READ || owner == OWNER_WRITE) begin
        register_pending <= 1'b1;
      end else if (gain_done) begin
        register_pending <= 1'b0;
      end
      table_enable <= owner != OWNER_NONE;
      table_write <= owner == OWNER_WRITE;
      owner_1 <= owner;
      owner_2 <= owner_1;
      owner_3 <= owner_2;
      owner_4 <= owner_3;
      gain_done <= owner_2 == OWNER_READ || owner_2 == OWNER_WRITE;
      amp_valid <= owner_4 == OWNER_REFRESH;
    end
  end

  always_ff @(posedge clk) begin
    case (owner)
      OWNER_SEQUENCER: begin
        table_address <= sequencer_index[9:2];
      end
      OWNER_READ, OWNER_WRITE: begin
        table_address <= gain_index;
      end
      default: begin
        table_address <= refresh_index[9:2];
      end
    endcase
    quarter_1 <= quarter;
    quarter_2 <= quarter_1;
    amplitude_1 <= amplitude;
    amplitude_2 <= amplitude_1;
    amplitude_3 <= amplitude_2;
    tone_1 <= refresh_tone;
    tone_2 <= tone_1;
    tone_3 <= tone_2;
    tone_4 <= tone_3;
  end

  yushan_clock_gate u_data_gate (
    .clk     (clk),
    .enable  (owner == OWNER_WRITE),
    .scan_en (scan_en),
    .gclk    (data_clock)
  );

  always_ff @(posedge data_clock) begin
    table_data <= gain_wdata;
  end

  // MEMORY
  sram_efficiency_table u_memory (
    .clk          (clk),
    .chip_enable  (table_enable),
    .write_enable (table_write),
    .address      (table_address),
    .write_data   (table_data),
    .read_data    (read_data)
  );

  // CAPTURE
  yushan_clock_gate u_word_gate (
    .clk     (clk),
    .enable  (owner_2 == OWNER_READ),
    .scan_en (scan_en),
    .gclk    (word_clock)
  );

  always_ff @(posedge word_clock) begin
    word <= read_data;
  end

  always_ff @(posedge clk) begin
    if (owner_2 == OWNER_SEQUENCER || owner_2 == OWNER_REFRESH) begin
      gain <= read_data[16 * quarter_2 +: 16];
    end
  end

  assign gain_rdata = word;

  // SCALE
  // scaled = (raw * gain + 2**15) >> 16, as four 8x8 products and then their sum.
  always_ff @(posedge clk) begin
    product[0] <= amplitude_3[7:0] * gain[7:0];
    product[1] <= amplitude_3[15:8] * gain[7:0];
    product[2] <= amplitude_3[7:0] * gain[15:8];
    product[3] <= amplitude_3[15:8] * gain[15:8];
  end

  assign product_sum = {product[3], product[0]} + {8'd0, product[1], 8'd0} + {8'd0, product[2], 8'd0} + 32'h0000_8000;

  always_ff @(posedge clk) begin
    if (owner_4 == OWNER_SEQUENCER) begin
      sequencer_scaled <= product_sum[31:16];
    end
    if (owner_4 == OWNER_REFRESH) begin
      amp_scaled <= product_sum[31:16];
      amp_tone <= tone_4;
      amp_busy <= busy_at_send;
    end
  end

  // BUSY AT THE SEND
  // The send is in the next cycle, so a tone that turns busy at the end of this one counts as busy.
  assign busy_padded = 128'(busy);
  assign busy_at_send = busy_padded[tone_4] || (set_valid && (set_tone == tone_4));

endmodule
