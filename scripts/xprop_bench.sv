// Four-state run of the slice: after its minimum resets no control output may be unknown.
`timescale 1ps/1ps
module xprop_bench;
  import yushan_pkg::*;

  localparam int CORE_HALF_PS = 333;           // 1.5 GHz, rounded
  localparam int REG_HALF_PS = 2500;           // 200 MHz
  localparam int IDLE_CORE_CYCLES = 400;
  localparam int ACK_TIMEOUT = 4 * REG_ACK_BOUND;

  // PORTS
  logic                   core_clk = 1'b0;
  logic                   core_rst_n = 1'b0;
  logic                   reg_clk = 1'b0;
  logic                   reg_rst_n = 1'b0;
  logic                   reg_req = 1'b0;
  logic                   reg_we = 1'b0;
  logic [15:0]            reg_addr = '0;
  logic [31:0]            reg_wdata = '0;
  wire                    reg_ack;
  wire  [31:0]            reg_rdata;
  logic                   sync_in = 1'b0;
  wire  [15:0]            dac_sample;
  wire                    dac_valid;
  logic                   scan_en = 1'b0;
  logic                   test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  wire  [SCAN_CHAINS-1:0] scan_out;

  yushan_dds dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .sync_in    (sync_in),
    .dac_sample (dac_sample),
    .dac_valid  (dac_valid),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #(CORE_HALF_PS) core_clk = ~core_clk;
  always #(REG_HALF_PS) reg_clk = ~reg_clk;

  // CHECKS
  // Each output is judged at every edge of both clocks once its own domain's reset has been held for
  // its minimum length. reg_rdata is left out, since it may show unwritten table words, and scan_out, which
  // carries scan data and is undefined in functional mode.
  bit   core_judged;
  bit   reg_judged;
  int   samples [2];
  int   unknown [2];
  time  first_unknown [2];
  string names [2] = '{"reg_ack", "dac_valid"};

  logic [SCAN_CHAINS-1:0] unknown_bits [2] = '{default: '0};

  task automatic judge(input int which, input logic [SCAN_CHAINS-1:0] value);
    samples[which]++;
    if ($isunknown(value)) begin
      if (unknown[which] == 0)
        first_unknown[which] = $time;
      unknown[which]++;
      for (int bit_index = 0; bit_index < SCAN_CHAINS; bit_index++)
        if ($isunknown(value[bit_index]))
          unknown_bits[which][bit_index] = 1'b1;
    end
  endtask

  always @(core_clk or reg_clk) begin
    if (reg_judged)
      judge(0, SCAN_CHAINS'(reg_ack));
    if (core_judged)
      judge(1, SCAN_CHAINS'(dac_valid));
  end

  // Activity that shows the run is live and in four states, reported and not judged.
  int valid_pulses;
  int sample_unknown;

  always @(posedge core_clk) begin
    if (core_judged) begin
      valid_pulses += (dac_valid === 1'b1);
      sample_unknown += $isunknown(dac_sample);
    end
  end

  // HOST
  // Requests change at falling edges of reg_clk and the acknowledge is taken at rising edges.
  int accesses;
  int lost;

  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data);
    int waited;
    @(negedge reg_clk);
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < ACK_TIMEOUT);
    @(negedge reg_clk);
    reg_req = 1'b0;
    accesses++;
    if (waited >= ACK_TIMEOUT)
      lost++;
  endtask

  // SEQUENCE
  int passed;
  int failed;

  initial begin
    // Both resets from time 0, each released at a falling edge of its clock after its minimum length.
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        @(negedge core_clk);
        core_judged = 1'b1;
        core_rst_n = 1'b1;
      end
      begin
        repeat (REG_RESET_CYCLES) @(posedge reg_clk);
        @(negedge reg_clk);
        reg_judged = 1'b1;
        reg_rst_n = 1'b1;
      end
    join

    repeat (IDLE_CORE_CYCLES) @(posedge core_clk);

    // A few accesses: identity, counters, staging words, a table word and a segment for a tone that
    // does not exist, which the sequencer drops.
    access(1'b0, 16'h0000, 32'h0);
    access(1'b0, 16'h0001, 32'h0);
    access(1'b1, 16'h0003, 32'h0);
    access(1'b1, 16'h0010, 32'h0000_0001);
    access(1'b1, 16'h0011, 32'h8000_8000);
    access(1'b1, 16'h0012, 32'h8000_8000);
    access(1'b1, 16'h0013, 32'h0);
    access(1'b0, 16'h0014, 32'h0);
    access(1'b0, 16'h0015, 32'h0);
    access(1'b1, 16'h0008, 32'h0);
    access(1'b1, 16'h0009, 32'h0);
    access(1'b1, 16'h000A, 32'h0);
    access(1'b1, 16'h000B, 32'h0000_0FE0);
    access(1'b1, 16'h000C, 32'h0);
    access(1'b0, 16'h0004, 32'h0);
    access(1'b0, 16'h0002, 32'h0);
    access(1'b0, 16'h0020, 32'h0);
    access(1'b0, 16'h0100, 32'h0);

    repeat (IDLE_CORE_CYCLES) @(posedge core_clk);

    $display("INFO xprop_activity %0d dac_valid pulses; dac_sample unknown in %0d core cycles (not judged)",
             valid_pulses, sample_unknown);
    for (int which = 0; which < 2; which++) begin
      if (unknown[which] == 0) begin
        passed++;
        $display("PASS xprop_%s 0 unknown in %0d samples after the minimum resets", names[which], samples[which]);
      end else begin
        failed++;
        $display("FAIL xprop_%s %0d unknown in %0d samples after the minimum resets, first at %0t ps, bits %b",
                 names[which], unknown[which], samples[which], first_unknown[which], unknown_bits[which]);
      end
    end
    if (lost == 0) begin
      passed++;
      $display("PASS xprop_accesses %0d acknowledged, within %0d reg_clk cycles each", accesses, ACK_TIMEOUT);
    end else begin
      failed++;
      $display("FAIL xprop_accesses %0d of %0d not acknowledged within %0d reg_clk cycles", lost, accesses, ACK_TIMEOUT);
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $error("unknown control outputs or lost accesses");
    $finish;
  end

  // A stuck run ends here rather than at the job's time limit.
  initial begin
    #(200_000_000);
    $display("FAIL xprop_watchdog 1 the run did not finish");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $error("watchdog");
    $finish;
  end

endmodule
