// Clock gate model for gate-level runs, since Liberty gives the kit's gate no function.
`define SCAN_CLOCK_GATE(name) \
module name (input CLK, input ENA, input SE, output GCLK); \
  reg enable_latched; \
  always @(CLK or ENA or SE) if (!CLK) enable_latched = ENA | SE; \
  assign GCLK = CLK & enable_latched; \
endmodule

// The same gate with its functional enable held closed, so only SE opens it
`define SCAN_CLOCK_GATE_CLOSED(name) \
module name (input CLK, input ENA, input SE, output GCLK); \
  reg enable_latched; \
  always @(CLK or SE) if (!CLK) enable_latched = SE; \
  assign GCLK = CLK & enable_latched; \
endmodule
