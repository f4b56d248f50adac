// Register port on reg_clk: takes host accesses and passes them to the core by a four-phase handshake.
module yushan_reg_port (
  input  logic        clk,
  input  logic        rst_n,            // register reset, synchronous
  input  logic        core_rst_raw_n,   // core reset pin, clears the core ready synchronizer's first stage

  // HOST
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // CROSSING TO THE CORE
  output logic        cross_req,
  output logic        cross_we,
  output logic [15:0] cross_addr,
  output logic [31:0] cross_wdata,
  output logic        reg_alive,
  input  logic        cross_ack,
  input  logic [31:0] cross_rdata,
  input  logic        core_alive
);

  logic ack_seen;
  logic core_ready;
  logic accept;
  logic ack_pulse;

  // SYNCHRONIZERS
  yushan_sync u_ack_sync (
    .clk     (clk),
    .clear_n (1'b1),
    .d       (cross_ack),
    .q       (ack_seen)
  );

  // A core reset clears the first stage at once, so even a short one withdraws the access
  yushan_clear_sync u_core_ready_sync (
    .clk     (clk),
    .clear_n (core_rst_raw_n),
    .d       (core_alive),
    .q       (core_ready)
  );

  // A new access waits until the core has dropped the previous acknowledge
  assign accept = reg_req && !cross_req && !ack_pulse && core_ready && !ack_seen;

  // HANDSHAKE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cross_req <= 1'b0;
      ack_pulse <= 1'b0;
      reg_rdata <= '0;
      reg_alive <= 1'b0;
    end else begin
      reg_alive <= 1'b1;
      ack_pulse <= 1'b0;
      if (accept) begin
        cross_req <= 1'b1;
      end else if (cross_req && !core_ready) begin
        cross_req <= 1'b0;
      end else if (cross_req && ack_seen) begin
        cross_req <= 1'b0;
        ack_pulse <= 1'b1;
        reg_rdata <= cross_rdata;
      end
    end
  end

  // The acknowledge comes straight from its register, so it changes only on
  // a reg_clk edge. After a core reset the host still holds its request,
  // and the port sends it again.
  assign reg_ack = ack_pulse;

  // HELD REQUEST
  always_ff @(posedge clk) begin
    if (accept) begin
      cross_we <= reg_we;
      cross_addr <= reg_addr;
      cross_wdata <= reg_wdata;
    end
  end

endmodule
