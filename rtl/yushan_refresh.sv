// Tone mirror and refresh: writes the mirror from the chain's return and reads one tone per cycle for an AMP beat.
module yushan_refresh
  import yushan_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [BUS_BITS-1:0]   return_bus,
  input  logic [NUM_TONES-1:0]  busy,
  input  logic [NUM_TONES-1:0]  active,
  output logic                  refresh_request,
  output logic [9:0]            refresh_index,        // gain index of the mirrored frequency
  output logic [15:0]           refresh_amplitude,
  output logic [TONE_BITS-1:0]  refresh_tone
);

  logic [2:0]            return_kind;
  logic                  write_frequency;
  logic                  write_amplitude;
  logic [TONE_BITS-1:0]  write_tone;
  logic [47:0]           write_data;
  logic [TONE_BITS-1:0]  pointer;
  logic [127:0]          active_padded;
  logic [127:0]          busy_padded;
  logic                  visit;
  logic                  read_valid;
  logic [TONE_BITS-1:0]  read_tone;
  logic                  capture_valid;
  logic [TONE_BITS-1:0]  capture_tone;
  logic [63:0]           read_data;

  // MIRROR WRITE
  // Mirror word: frequency in bits 31:0, raw amplitude in bits 47:32.
  assign return_kind = return_bus[46:44];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_frequency <= 1'b0;
      write_amplitude <= 1'b0;
    end else begin
      write_frequency <= (return_kind == KIND_FREQ) || (return_kind == KIND_REPORT);
      write_amplitude <= return_kind == KIND_MIRROR_AMP;
    end
  end

  always_ff @(posedge clk) begin
    write_tone <= return_bus[43:37];
    write_data <= {return_bus[15:0], return_bus[31:0]};
  end

  // POINTER AND VISIT TEST
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
    end else begin
      pointer <= pointer + 1'b1;
    end
  end

  assign active_padded = 128'(active);
  assign busy_padded = 128'(busy);
  assign visit = active_padded[pointer] && !busy_padded[pointer];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      capture_valid <= 1'b0;
      refresh_request <= 1'b0;
    end else begin
      read_valid <= visit;
      capture_valid <= read_valid;
      refresh_request <= capture_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_tone <= pointer;
    capture_tone <= read_tone;
    refresh_tone <= capture_tone;
  end

  // MEMORY
  sram_tone_mirror u_memory (
    .clk           (clk),
    .read_enable   (read_valid),
    .read_address  (read_tone),
    .read_data     (read_data),
    .write_enable  (write_frequency || write_amplitude),
    .write_address (write_tone),
    .write_data    ({16'd0, write_data}),
    .write_mask    ({16'd0, {16{write_amplitude}}, {32{write_frequency}}})
  );

  // CAPTURE
  always_ff @(posedge clk) begin
    if (capture_valid) begin
      refresh_index <= read_data[31:22];
      refresh_amplitude <= read_data[47:32];
    end
  end

endmodule
