// Stand-in for the slice whose dac_valid comes from a register that no reset clears.
module yushan_dds
  import yushan_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   reg_clk,
  input  logic                   reg_rst_n,
  input  logic                   reg_req,
  input  logic                   reg_we,
  input  logic [15:0]            reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic                   reg_ack,
  output logic [31:0]            reg_rdata,
  input  logic                   sync_in,
  output logic [15:0]            dac_sample,
  output logic                   dac_valid,
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  logic request_seen;

  // The acknowledge is reset and answers every request once.
  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      request_seen <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      request_seen <= reg_req && !reg_ack && !request_seen;
      reg_ack <= request_seen;
    end
  end

  // The valid toggles from its power-up value, which no reset sets.
  always_ff @(posedge core_clk)
    dac_valid <= !dac_valid;

  assign reg_rdata = '0;
  assign dac_sample = '0;
  assign scan_out = '0;

endmodule
