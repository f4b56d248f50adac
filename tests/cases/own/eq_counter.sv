// Two-bit counter with an enable and a scan port, for the equivalence check's own tests.
module eq_counter (
  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic       enable,
  input  logic       scan_en,
  input  logic       scan_in,
  output logic       scan_out,
  output logic [1:0] count
);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      count <= 2'd0;
    else if (enable)
      count <= count + 2'd1;
  end

  assign scan_out = 1'b0;

endmodule
