diff -ruN a/rtl/yushan_clear_sync.sv b/rtl/yushan_clear_sync.sv
--- a/rtl/yushan_clear_sync.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/yushan_clear_sync.sv	2026-12-26 04:18:15.840246345 +0000
@@ -0,0 +1,42 @@
+// Three-flop synchronizer for one level signal whose first stage alone is cleared by another domain's reset.
+module yushan_clear_sync (
+  input  logic clk,
+  input  logic clear_n,         // the other domain's raw reset, asynchronous
+  input  logic d,
+  output logic q
+);
+
+  logic first_n;
+  logic second;
+  logic third_n;
+
+  // Only the first stage takes the clear. Its fall comes at any time in
+  // this clock's cycle, so two clean stages resynchronize it before any
+  // logic sees it. The first stage holds the inverted value.
+  DFFASRHQNx1_ASAP7_75t_R u_first (
+    .CLK    (clk),
+    .D      (d),
+    .RESETN (clear_n),
+    .SETN   (1'b1),
+    .QN     (first_n)
+  );
+
+  DFFASRHQNx1_ASAP7_75t_R u_second (
+    .CLK    (clk),
+    .D      (first_n),
+    .RESETN (1'b1),
+    .SETN   (1'b1),
+    .QN     (second)
+  );
+
+  DFFASRHQNx1_ASAP7_75t_R u_third (
+    .CLK    (clk),
+    .D      (second),
+    .RESETN (1'b1),
+    .SETN   (1'b1),
+    .QN     (third_n)
+  );
+
+  assign q = !third_n;
+
+endmodule
diff -ruN a/rtl/yushan_dds.sv b/rtl/yushan_dds.sv
--- a/rtl/yushan_dds.sv	2026-12-26 04:18:07.113612071 +0000
+++ b/rtl/yushan_dds.sv	2026-12-26 04:29:28.227120944 +0000
@@ -29,6 +29,8 @@
   logic                 reg_file_rst_n;
   logic                 output_rst_n;
   logic                 reg_reset_sync_n;
+  logic                 reg_reset_root_n;
+  logic                 reg_port_rst_n;
 
   // CHAIN
   logic [SUM_BITS-1:0]  chain_sum [TILES+1];
@@ -97,6 +99,15 @@
     output_rst_n <= core_reset_root_n;
   end
 
+  // REGISTER RESET TREE
+  // Two register stages after the synchronizer, as in the core, so that the
+  // port's registers take the assertion on a reg_clk edge from a settled
+  // register.
+  always_ff @(posedge reg_clk) begin
+    reg_reset_root_n <= reg_reset_sync_n;
+    reg_port_rst_n <= reg_reset_root_n;
+  end
+
   // SYNC INPUT
   // sync_in is timed to core_clk at the pin, so it is registered without a synchronizer
   always_ff @(posedge core_clk) begin
@@ -324,7 +335,7 @@
   // REGISTER PORT
   yushan_reg_port u_reg_port (
     .clk            (reg_clk),
-    .rst_n          (reg_reset_sync_n),
+    .rst_n          (reg_port_rst_n),
     .core_rst_raw_n (core_rst_n),
     .reg_req        (reg_req),
     .reg_we         (reg_we),
@@ -377,7 +388,6 @@
   yushan_output_stage u_output_stage (
     .clk         (core_clk),
     .rst_n       (output_rst_n),
-    .reset_now_n (core_reset_sync_n),
     .sync_pulse  (sync_pulse),
     .inject_half (inject_half),
     .inject_run  (inject_run),
diff -ruN a/rtl/yushan_output_stage.sv b/rtl/yushan_output_stage.sv
--- a/rtl/yushan_output_stage.sv	2026-12-26 04:18:07.113798263 +0000
+++ b/rtl/yushan_output_stage.sv	2026-12-26 04:18:16.131392460 +0000
@@ -4,7 +4,6 @@
 (
   input  logic                clk,
   input  logic                rst_n,
-  input  logic                reset_now_n,      // core reset, asserted without delay
 
   // INJECTION SIDE
   input  logic                sync_pulse,
@@ -151,8 +150,6 @@
     end
   end
 
-  // rst_n arrives three cycles after the reset through its pipeline, so the
-  // synchronizer output masks the valid from the first moment of a reset
-  assign dac_valid = valid_out && reset_now_n;
+  assign dac_valid = valid_out;
 
 endmodule
diff -ruN a/rtl/yushan_reg_file.sv b/rtl/yushan_reg_file.sv
--- a/rtl/yushan_reg_file.sv	2026-12-26 04:18:07.113995872 +0000
+++ b/rtl/yushan_reg_file.sv	2026-12-26 04:18:16.131006535 +0000
@@ -5,7 +5,7 @@
   input  logic          clk,
   input  logic          rst_n,            // core reset, synchronous
   input  logic          scan_en,
-  input  logic          reg_rst_raw_n,    // register reset pin, clears the register ready synchronizer
+  input  logic          reg_rst_raw_n,    // register reset pin, clears the register ready synchronizer's first stage
 
   // CROSSING FROM THE REGISTER PORT
   input  logic          cross_req,
@@ -130,8 +130,8 @@
     .q       (request_seen)
   );
 
-  // A register reset clears this at once, so the core never takes a request raised before it
-  yushan_sync u_reg_ready_sync (
+  // A register reset clears the first stage at once, so the core never takes a request raised before it
+  yushan_clear_sync u_reg_ready_sync (
     .clk     (clk),
     .clear_n (reg_rst_raw_n),
     .d       (reg_alive),
diff -ruN a/rtl/yushan_reg_port.sv b/rtl/yushan_reg_port.sv
--- a/rtl/yushan_reg_port.sv	2026-12-26 04:18:07.114052490 +0000
+++ b/rtl/yushan_reg_port.sv	2026-12-26 04:18:16.130461383 +0000
@@ -1,8 +1,8 @@
 // Register port on reg_clk: takes host accesses and passes them to the core by a four-phase handshake.
 module yushan_reg_port (
   input  logic        clk,
-  input  logic        rst_n,            // synchronized register reset
-  input  logic        core_rst_raw_n,   // core reset pin, clears the core ready synchronizer
+  input  logic        rst_n,            // register reset, synchronous
+  input  logic        core_rst_raw_n,   // core reset pin, clears the core ready synchronizer's first stage
 
   // HOST
   input  logic        reg_req,
@@ -36,8 +36,8 @@
     .q       (ack_seen)
   );
 
-  // A core reset clears this at once, so even a short one withdraws the access
-  yushan_sync u_core_ready_sync (
+  // A core reset clears the first stage at once, so even a short one withdraws the access
+  yushan_clear_sync u_core_ready_sync (
     .clk     (clk),
     .clear_n (core_rst_raw_n),
     .d       (core_alive),
@@ -69,9 +69,10 @@
     end
   end
 
-  // A reset of either domain hides the acknowledge at once. After a core
-  // reset the host still holds its request, and the port sends it again.
-  assign reg_ack = ack_pulse && core_ready && rst_n;
+  // The acknowledge comes straight from its register, so it changes only on
+  // a reg_clk edge. After a core reset the host still holds its request,
+  // and the port sends it again.
+  assign reg_ack = ack_pulse;
 
   // HELD REQUEST
   always_ff @(posedge clk) begin
diff -ruN a/tb/yushan_tb.sv b/tb/yushan_tb.sv
--- a/tb/yushan_tb.sv	2026-12-26 04:18:07.114931091 +0000
+++ b/tb/yushan_tb.sv	2026-12-26 04:36:43.782108859 +0000
@@ -16,6 +16,7 @@
   localparam logic [15:0] ADDR_SEG_WORD2 = 16'h000A;
   localparam logic [15:0] ADDR_SEG_WORD3 = 16'h000B;
   localparam logic [15:0] ADDR_SEG_PUSH = 16'h000C;
+  localparam logic [15:0] ADDR_ACTIVE0 = 16'h0020;
   localparam logic [31:0] ID_VALUE = 32'h5944_0000 | LANES;
 
   // PROGRAM OPCODES
@@ -38,6 +39,7 @@
   localparam int OP_SAMPLE_READ = 'h10;
   localparam int OP_RACE = 'h11;
   localparam int OP_RACE_END = 'h12;
+  localparam int OP_PHASES = 'h13;
 
   // RESET SELECTION
   localparam int RESET_CORE = 1;
@@ -48,6 +50,7 @@
   localparam int OUTCOME_ACKED = 0;          // acknowledged with no reset during the access
   localparam int OUTCOME_AFTER_CORE_RESET = 1;
   localparam int OUTCOME_ABANDONED = 2;      // the host dropped it in its own reset
+  localparam int OUTCOME_ACKED_IN_RESET = 3; // acknowledged in the first reg_clk edges of a core reset
 
   // SIZES AND TIMING
   localparam int PROGRAM_WORDS = 1 << 16;
@@ -67,6 +70,17 @@
   localparam int RACE_MARGIN = 2;            // core_clk cycles of the race window beyond the derived bounds
   localparam int RACE_LEADS = 256;
 
+  // OUTPUTS DURING A RESET
+  // First rising edge of the output's clock, counted from edge 1 after the pin falls, from which the output is low
+  localparam int DAC_LOW_EDGE = 3;           // dac_valid and dac_sample after core_rst_n
+  localparam int ACK_LOW_CORE_EDGE = 3;      // reg_ack after core_rst_n, on reg_clk
+  localparam int ACK_LOW_REG_EDGE = 3;       // reg_ack and reg_rdata after reg_rst_n
+  localparam real CORE_RELEASE_NS = 0.1;     // release after a rising edge, inside each reset's window
+  localparam real REG_RELEASE_NS = 1.0;
+  localparam int PHASE_BINS_CORE = 8;
+  localparam int PHASE_BINS_REG = 10;
+  localparam int TONE_LEAD = 200;            // samples from a SAMPLE read to the start of the re-armed tone
+
   // PORTS
   logic core_clk = 1'b0;
   logic core_rst_n = 1'b1;
@@ -156,15 +170,6 @@
     return phase < EDGE_GUARD_NS || phase > spacing - EDGE_GUARD_NS;
   endfunction
 
-  // Asynchronous reset edges are moved off both edges of reg_clk, where the host drives and samples,
-  // and off the rising edge of core_clk, so that the first core_clk edge out of reset is defined.
-  task automatic clear_of_edges();
-    for (int step = 0; step < 8; step++)
-      if (near_edge(CLOCK_START_NS + REG_PHASE_NS, REG_PERIOD_NS / 2.0)
-          || near_edge(CLOCK_START_NS + core_period_ns / 2.0, core_period_ns))
-        #(2.0 * EDGE_GUARD_NS);
-  endtask
-
   // SAMPLE MONITOR
   longint core_edges = 0;
   real last_rise_ns = 0.0;
@@ -177,13 +182,35 @@
   longint release_edge = 0;
   logic [15:0] last_sample = '0;
   event pulse_event;
+  int core_fall_edges = 0;                     // core_clk rising edges since core_rst_n fell, while it is low
+
+  // Asynchronous reset edges are moved off both edges of reg_clk, where the host drives and samples,
+  // and off the rising edge of core_clk, so that the first core_clk edge out of reset is defined.
+  // The core_clk edges are taken as simulated, because its half period is rounded to the time precision.
+  function automatic bit near_core_rise();
+    if (rise_period_ns == 0.0)
+      return near_edge(CLOCK_START_NS + core_period_ns / 2.0, core_period_ns);
+    return near_edge(last_rise_ns, rise_period_ns);
+  endfunction
+
+  function automatic bit near_reg_edge();
+    return near_edge(CLOCK_START_NS + REG_PHASE_NS, REG_PERIOD_NS / 2.0);
+  endfunction
+
+  task automatic clear_of_edges();
+    for (int step = 0; step < 8; step++)
+      if (near_reg_edge() || near_core_rise())
+        #(2.0 * EDGE_GUARD_NS);
+  endtask
 
   int epoch_base = 0;
   int epoch_length = 0;
   bit epoch_silent = 1'b0;
+  bit epoch_unchecked = 1'b0;                  // samples are counted and timed, not compared
   int next_base = 0;
   int next_length = 0;
   bit next_silent = 1'b1;
+  bit next_unchecked = 1'b0;
   int exact_epoch [EPOCH_SAMPLES];         // epoch in which the sample matched an exact expectation, from 1
 
   longint sync_edge = -1;                       // edge at which the new sample 0 is expected, or -1
@@ -209,7 +236,9 @@
     epoch_base = next_base;
     epoch_length = next_length;
     epoch_silent = next_silent;
+    epoch_unchecked = next_unchecked;
     next_silent = 1'b1;
+    next_unchecked = 1'b0;
     pulses = 0;
     candidates_on = 1'b0;
     sync_edge = -1;
@@ -255,7 +284,9 @@
       sync_edge = -1;
     end
 
-    if (epoch_silent) begin
+    if (epoch_unchecked) begin
+      entry = 20'h0;
+    end else if (epoch_silent) begin
       entry = 20'h10000;
     end else if (index < epoch_length) begin
       entry = expected[epoch_base + index];
@@ -292,19 +323,29 @@
 
   always @(posedge core_clk) begin
     longint gap;
+    bit run_on;
     core_edges++;
     if (last_rise_ns > 0.0)
       rise_period_ns = $realtime - last_rise_ns;
     last_rise_ns = $realtime;
+
+    // The output runs on for the first edges of a core reset, so its samples count in the old epoch.
+    // What edges 1 and 2 give (seen here at edges 2 and 3) may change in any way, and a pulse there
+    // carries the next sample.
+    run_on = !core_rst_n && core_fall_edges >= 1;
     if (!core_rst_n) begin
-      if (monitor_on && dac_valid)
-        fail("dac_valid high while the core is in reset");
-      core_in_reset = 1'b1;
+      core_fall_edges++;
+      if (core_fall_edges > DAC_LOW_EDGE)
+        core_in_reset = 1'b1;
     end else begin
+      core_fall_edges = 0;
       if (core_in_reset) begin
         core_in_reset = 1'b0;
         start_epoch();
       end
+    end
+
+    if (!core_in_reset) begin
       if (monitor_on) begin
         if (sync_edge >= 0 && core_edges == sync_edge && !dac_valid) begin
           fail($sformatf("no dac_valid %0d cycles after the sync", SYNC_LATENCY));
@@ -317,7 +358,7 @@
         if (dac_valid && pulses == 0 && epoch_number == 1)
           $display("[%0t] sample 0 came %0d core_clk cycles after the core reset", $time, core_edges - release_edge);
         if (dac_valid) begin
-          if (pulses > 0 && gap != 2) begin
+          if (pulses > 0 && gap != 2 && !run_on) begin
             if (core_edges - sync_drive_edge <= SYNC_LATENCY + 4 && !sync_gap_used && (gap == 1 || gap == 3))
               sync_gap_used = 1'b1;
             else
@@ -325,13 +366,16 @@
           end
           last_pulse_edge = core_edges;
           take_sample();
-        end else if (pulses > 0) begin
+        end else if (pulses > 0 && !run_on) begin
           if (dac_sample != last_sample)
             fail("dac_sample changed without dac_valid");
           if (gap == 4)
             fail($sformatf("dac_valid missing after sample %0d", pulses - 1));
-        end else if (core_edges - release_edge == FIRST_PULSE_LIMIT) begin
-          fail("no dac_valid after the core reset");
+        end else if (pulses == 0 && !run_on) begin
+          if (dac_sample !== '0)
+            fail($sformatf("dac_sample 0x%04h before sample 0 of epoch %0d", dac_sample, epoch_number));
+          if (core_edges - release_edge == FIRST_PULSE_LIMIT)
+            fail("no dac_valid after the core reset");
         end
       end
       last_sample = dac_sample;
@@ -345,22 +389,30 @@
   bit host_acked = 1'b0;
   bit host_abandoned = 1'b0;
   bit host_core_reset = 1'b0;                     // a core reset came while the request was out
+  bit host_in_reset = 1'b0;                       // reg_ack came in the first edges of a core reset
   longint host_first_edge = 0;
   logic [31:0] host_rdata = '0;
   int host_ack_pulse = 0;
   int drive_serial = 0;
-
+  real reg_rise_ns = 0.0;
+  int core_fall_reg_edges = 0;                    // reg_clk rising edges since core_rst_n fell, while it is low
+  int reg_fall_edges = 0;                         // reg_clk rising edges since reg_rst_n fell, while it is low
+
+  // The monitor sees reg_ack as it was before the edge, so at edge k the value that edge k - 1 gave.
+  // In the first three edges of a register reset it may be a pulse that the host ignores, and in the
+  // first three of a core reset it acknowledges an access that the core carried out before the reset.
   always @(posedge reg_clk) begin
     longint latency;
+    bit core_run_on;
     reg_edges++;
+    reg_rise_ns = $realtime;
+    core_fall_reg_edges = core_rst_n ? 0 : core_fall_reg_edges + 1;
+    reg_fall_edges = reg_rst_n ? 0 : reg_fall_edges + 1;
+    core_run_on = !core_rst_n && core_fall_reg_edges <= ACK_LOW_CORE_EDGE;
     if (monitor_on) begin
-      if (reg_ack && !reg_rst_n)
-        fail("reg_ack high while the register side is in reset");
-      if (reg_ack && !core_rst_n)
-        fail("reg_ack high while the core is in reset");
       if (reg_ack && ack_before)
         fail("reg_ack high for two cycles");
-      if (reg_ack && !host_pending)
+      if (reg_ack && !host_pending && (reg_rst_n || reg_fall_edges > ACK_LOW_REG_EDGE))
         fail("reg_ack with no request out");
     end
     ack_before = reg_ack;
@@ -371,7 +423,13 @@
       else if (host_first_edge < 0 && reg_req && !reg_ack)
         host_first_edge = reg_edges;
 
-      if (reg_ack) begin
+      if (reg_ack && core_run_on) begin
+        host_pending = 1'b0;
+        host_acked = 1'b1;
+        host_in_reset = 1'b1;
+        host_rdata = reg_rdata;
+        host_ack_pulse = pulses;
+      end else if (reg_ack) begin
         if (host_first_edge < 0) begin
           fail("reg_ack before the request was sampled out of reset");
         end else begin
@@ -404,6 +462,60 @@
     end
   end
 
+  // OUTPUTS DURING A RESET
+  // Each output is read just after each rising edge of its clock, so the edge at which it must be
+  // low is checked itself. A change between rising edges of its clock is found from the time of the
+  // change, which is compared with the latest rising edge once that edge has surely been recorded.
+  always @(posedge core_clk) begin
+    #(EDGE_GUARD_NS);
+    if (monitor_on && !core_rst_n && core_fall_edges >= DAC_LOW_EDGE && (dac_valid !== 1'b0 || dac_sample !== '0))
+      fail($sformatf("dac_valid %b, dac_sample 0x%04h after core_clk edge %0d of a core reset, low from edge %0d",
+                     dac_valid, dac_sample, core_fall_edges, DAC_LOW_EDGE));
+  end
+
+  always @(posedge reg_clk) begin
+    #(EDGE_GUARD_NS);
+    if (monitor_on && !core_rst_n && core_fall_reg_edges >= ACK_LOW_CORE_EDGE && reg_ack !== 1'b0)
+      fail($sformatf("reg_ack %b after reg_clk edge %0d of a core reset, low from edge %0d", reg_ack,
+                     core_fall_reg_edges, ACK_LOW_CORE_EDGE));
+    if (monitor_on && !reg_rst_n && reg_fall_edges >= ACK_LOW_REG_EDGE && (reg_ack !== 1'b0 || reg_rdata !== '0))
+      fail($sformatf("reg_ack %b, reg_rdata 0x%08h after reg_clk edge %0d of a register reset, low from edge %0d",
+                     reg_ack, reg_rdata, reg_fall_edges, ACK_LOW_REG_EDGE));
+  end
+
+  task automatic check_change(input string name, input bit on_reg, input real changed_ns);
+    real rise_ns;
+    #(EDGE_GUARD_NS / 4.0);
+    rise_ns = on_reg ? reg_rise_ns : last_rise_ns;
+    if (changed_ns > rise_ns + 0.0005 || changed_ns < rise_ns - 0.0005)
+      fail($sformatf("%s changed at %0.3f ns, %0.3f ns after the latest rising edge of %s (core_rst_n %b, reg_rst_n %b)",
+                     name, changed_ns, changed_ns - rise_ns, on_reg ? "reg_clk" : "core_clk", core_rst_n, reg_rst_n));
+  endtask
+
+  always @(dac_valid)
+    if (monitor_on)
+      fork
+        check_change("dac_valid", 1'b0, $realtime);
+      join_none
+
+  always @(dac_sample)
+    if (monitor_on)
+      fork
+        check_change("dac_sample", 1'b0, $realtime);
+      join_none
+
+  always @(reg_ack)
+    if (monitor_on)
+      fork
+        check_change("reg_ack", 1'b1, $realtime);
+      join_none
+
+  always @(reg_rdata)
+    if (monitor_on)
+      fork
+        check_change("reg_rdata", 1'b1, $realtime);
+      join_none
+
   // HOST
   // Requests change at falling edges of reg_clk and reg_ack is taken at rising edges, as the
   // flops on either side see them, so zero-delay netlists do not race the bench.
@@ -432,6 +544,7 @@
     host_acked = 1'b0;
     host_abandoned = 1'b0;
     host_core_reset = 1'b0;
+    host_in_reset = 1'b0;
     host_first_edge = -1;
     access_start_pulse = pulses;
     access_drive_edge = core_edges;
@@ -445,7 +558,7 @@
     end
     access_done_edge = core_edges;
     access_cycles += access_done_edge - access_drive_edge;
-    if (write && address == ADDR_SEG_PUSH && host_acked && !host_core_reset
+    if (write && address == ADDR_SEG_PUSH && host_acked && !host_core_reset && !host_in_reset
         && access_done_edge - access_drive_edge > push_span_max)
       push_span_max = int'(access_done_edge - access_drive_edge);
     if (trace)
@@ -453,7 +566,7 @@
                write ? data : host_rdata, access_start_pulse, pulses);
     rdata = host_rdata;
     if (host_acked) begin
-      outcome = host_core_reset ? OUTCOME_AFTER_CORE_RESET : OUTCOME_ACKED;
+      outcome = host_in_reset ? OUTCOME_ACKED_IN_RESET : host_core_reset ? OUTCOME_AFTER_CORE_RESET : OUTCOME_ACKED;
       drive_now = 1'b1;
     end else begin
       outcome = OUTCOME_ABANDONED;
@@ -544,11 +657,16 @@
   int last_outcome = 0;
   int race_drops = 0;                             // pushes of the race run that a full queue dropped
 
+  // An access acknowledged in the first edges of a core reset was carried out before it
+  function automatic bit done_before(input int outcome);
+    return outcome == OUTCOME_ACKED || outcome == OUTCOME_ACKED_IN_RESET;
+  endfunction
+
   // Mode 3 adds the pushes that the race run saw dropped.
   function automatic logic [31:0] pick(input int mode, input logic [31:0] first, input logic [31:0] second);
     if (mode == 3)
       return first + 32'(race_drops);
-    return (mode == 2 && last_outcome != OUTCOME_ACKED) ? second : first;
+    return (mode == 2 && !done_before(last_outcome)) ? second : first;
   endfunction
 
   task automatic check_sample_read(input int base);
@@ -564,12 +682,61 @@
       fail($sformatf("SAMPLE reads %0d, expected %0d to %0d", value, low, high));
   endtask
 
+  // RESETS AT THEIR MINIMUM LENGTH
+  // Each pin is low for exactly its minimum number of rising edges of its own clock and is released
+  // inside its window after the last of them, off the edges of the other clock, which its raw pin
+  // also reaches.
+  real fall_core_phase_ns = 0.0;                  // where the latest reset fell in each clock's period
+  real fall_reg_phase_ns = 0.0;
+  int falls_on_valid = 0;                         // resets that fell while dac_valid or reg_ack was high
+  int falls_on_ack = 0;
+  int falls_on_sample = 0;                        // and while dac_sample was not 0
+
+  task automatic apply_min_reset(input int which);
+    reset_busy = 1'b1;
+    clear_of_edges();
+    fall_core_phase_ns = $realtime - last_rise_ns;
+    fall_reg_phase_ns = $realtime - reg_rise_ns;
+    falls_on_valid += int'(dac_valid === 1'b1);
+    falls_on_ack += int'(reg_ack === 1'b1);
+    falls_on_sample += int'(dac_sample !== '0);
+    if ((which & RESET_CORE) != 0)
+      core_rst_n = 1'b0;
+    if ((which & RESET_REG) != 0)
+      reg_rst_n = 1'b0;
+    fork
+      if ((which & RESET_CORE) != 0) begin
+        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
+        #(CORE_RELEASE_NS);
+        while (near_reg_edge())
+          #(2.0 * EDGE_GUARD_NS);
+        core_rst_n = 1'b1;
+      end
+      if ((which & RESET_REG) != 0) begin
+        repeat (REG_RESET_CYCLES) @(posedge reg_clk);
+        #(REG_RELEASE_NS);
+        clear_of_edges();
+        reg_rst_n = 1'b1;
+      end
+    join
+    reset_busy = 1'b0;
+  endtask
+
+  // A minimum-length reset launched a given time after the next request is driven
+  task automatic reset_at_offset(input int which, input real offset_ns, input int serial);
+    wait (drive_serial != serial);
+    #(offset_ns);
+    apply_min_reset(which);
+  endtask
+
   // RESET SWEEP
-  int sweep_outcomes [3];
+  int sweep_outcomes [4];
 
   // Each point resets in a later core_clk cycle of one access and then checks what the
   // specification allows for that access, by its kind and by whether the host saw reg_ack.
-  task automatic sweep_point(input int which, input int delay, input int kind);
+  // With an offset the reset comes that long after the request, at its minimum length, and
+  // every reset is followed by an access in its first cycle.
+  task automatic sweep_point(input int which, input int delay, input int kind, input real offset_ns = -1.0);
     logic [31:0] data;
     logic [31:0] mark;
     int outcome;
@@ -613,9 +780,14 @@
 
     serial = drive_serial;
     reset_busy = 1'b1;
-    fork
-      reset_after_drive(which, delay, CORE_RESET_CYCLES, REG_RESET_CYCLES, serial);
-    join_none
+    if (offset_ns < 0.0)
+      fork
+        reset_after_drive(which, delay, CORE_RESET_CYCLES, REG_RESET_CYCLES, serial);
+      join_none
+    else
+      fork
+        reset_at_offset(which, offset_ns, serial);
+      join_none
     host_access(write, address, wdata, data, outcome);
     sweep_outcomes[outcome]++;
     start_pulse = access_start_pulse;
@@ -624,16 +796,16 @@
     wait (!reset_busy);
 
     // First access in the first cycle after the reset, for the register side's resets
-    if ((which & RESET_REG) != 0) begin
+    if ((which & RESET_REG) != 0 || offset_ns >= 0.0) begin
       drive_now = 1'b1;
       reg_write(ADDR_SEG_WORD0, ~mark);
-      check_read(ADDR_SEG_WORD0, ~mark, "access after a register reset");
+      check_read(ADDR_SEG_WORD0, ~mark, "access after a reset");
     end
 
     case (kind)
       0: begin
         if (which == RESET_CORE) begin
-          check_read(ADDR_LATE_COUNT, outcome == OUTCOME_ACKED ? 32'd0 : 32'd1, "push across a core reset");
+          check_read(ADDR_LATE_COUNT, done_before(outcome) ? 32'd0 : 32'd1, "push across a core reset");
           check_read(ADDR_DROP_COUNT, 32'd0, "push across a core reset");
         end else if (which == RESET_REG) begin
           reg_read(ADDR_DROP_COUNT, data);
@@ -646,8 +818,8 @@
         end
       end
       1: begin
-        if (outcome == OUTCOME_ACKED && data != mark)
-          fail($sformatf("read before a reset returned 0x%08h", data));
+        if (done_before(outcome) && data != mark)
+          fail($sformatf("read before a reset returned 0x%08h, outcome %0d", data, outcome));
         if (outcome == OUTCOME_AFTER_CORE_RESET && data != 0)
           fail($sformatf("read completed after a core reset returned 0x%08h, not the reset value", data));
       end
@@ -655,11 +827,15 @@
         if (outcome == OUTCOME_AFTER_CORE_RESET && int'(data) > ack_pulse + SYNC_LATENCY / 2 + 1)
           fail($sformatf("SAMPLE read completed after a core reset returned %0d, over %0d",
                          data, ack_pulse + SYNC_LATENCY / 2 + 1));
+        if (done_before(outcome) && (int'(data) < start_pulse + COUNT_LEAD
+                                     || int'(data) > ack_pulse + SYNC_LATENCY / 2 + 1))
+          fail($sformatf("SAMPLE read before a reset returned %0d, expected %0d to %0d, outcome %0d", data,
+                         start_pulse + COUNT_LEAD, ack_pulse + SYNC_LATENCY / 2 + 1, outcome));
       end
       default: begin
         reg_read(ADDR_SEG_WORD1, data);
         if (which == RESET_CORE) begin
-          if (data != (outcome == OUTCOME_ACKED ? 32'h0 : mark))
+          if (data != (done_before(outcome) ? 32'h0 : mark))
             fail($sformatf("write across a core reset left 0x%08h, outcome %0d", data, outcome));
         end else if (which == RESET_REG) begin
           if (data != mark && (outcome == OUTCOME_ACKED || data != ~mark))
@@ -683,7 +859,7 @@
     for (int kind = 0; kind < 4; kind++)
       if (rotated[kind])
         turn.push_back(kind);
-    sweep_outcomes = '{0, 0, 0};
+    sweep_outcomes = '{0, 0, 0, 0};
     for (int delay = 0; delay <= length + extra; delay++) begin
       for (int kind = 0; kind < 4; kind++)
         if (every[kind])
@@ -691,8 +867,100 @@
       if (turn.size() > 0)
         sweep_point(which, delay, turn[delay % turn.size()]);
     end
-    $display("[%0t] reset %0d: %0d accesses acknowledged before it, %0d after a core reset, %0d dropped",
-             $time, which, sweep_outcomes[0], sweep_outcomes[1], sweep_outcomes[2]);
+    $display("[%0t] reset %0d: %0d accesses acknowledged before it, %0d in its first edges, %0d after a core reset, %0d dropped",
+             $time, which, sweep_outcomes[0], sweep_outcomes[3], sweep_outcomes[1], sweep_outcomes[2]);
+  endtask
+
+  // PHASE SWEEP
+  // Minimum-length resets at offsets from a request that step by (phases - 1) / phases of a core_clk
+  // period, so they fall in every core_clk cycle of the access and its crossing and at every phase of
+  // both clocks. A tone runs through every point, re-armed after each core reset, so dac_sample moves.
+  bit tone_on = 1'b0;
+  logic [31:0] tone_frequency = '0;
+  logic [15:0] tone_amplitude = '0;
+  int tone_number = 0;
+
+  task automatic arm_tone();
+    logic [31:0] data;
+    int start;
+    reg_read(ADDR_SAMPLE, data);
+    start = int'(data) + TONE_LEAD;
+    reg_write(ADDR_SEG_WORD3, {21'(start), 7'(tone_number), tone_frequency[31:28]});
+    reg_write(ADDR_SEG_WORD2, {tone_frequency[27:0], 4'h0});
+    reg_write(ADDR_SEG_WORD1, 32'h0);
+    reg_write(ADDR_SEG_WORD0, {16'h0, tone_amplitude});
+    reg_write(ADDR_SEG_PUSH, 32'h0);
+    host_idle();
+    wait_pulses(start + 1);
+    check_read(ADDR_ACTIVE0 + 16'(tone_number / 32), 32'h1 << (tone_number % 32), "re-armed tone");
+    host_idle();
+    tone_on = 1'b1;
+  endtask
+
+  task automatic phase_sweep(input int which, input int points, input int phases);
+    real step_ns;
+    real offset_ns;
+    int kind;
+    int core_bins [PHASE_BINS_CORE];
+    int reg_bins [PHASE_BINS_REG];
+    int core_hit;
+    int reg_hit;
+    int length;
+
+    check_read(ADDR_ID, ID_VALUE, "before the phase sweep");
+    host_idle();
+    length = int'(access_done_edge - access_drive_edge);
+    step_ns = rise_period_ns * real'(phases - 1) / real'(phases);
+    for (int bin = 0; bin < PHASE_BINS_CORE; bin++)
+      core_bins[bin] = 0;
+    for (int bin = 0; bin < PHASE_BINS_REG; bin++)
+      reg_bins[bin] = 0;
+    sweep_outcomes = '{0, 0, 0, 0};
+    falls_on_valid = 0;
+    falls_on_ack = 0;
+    falls_on_sample = 0;
+
+    for (int point = 0; point < points; point++) begin
+      if (!tone_on)
+        arm_tone();
+      if ((which & RESET_CORE) != 0) begin
+        next_base = epoch_base;
+        next_length = epoch_length;
+        next_silent = epoch_silent;
+        next_unchecked = epoch_unchecked;
+      end
+      offset_ns = step_ns * real'(point);
+      kind = (point + point / phases) % 4;
+      sweep_point(which, point, kind, offset_ns);
+      if ((which & RESET_CORE) != 0)
+        tone_on = 1'b0;
+      core_bins[int'($floor(fall_core_phase_ns / rise_period_ns * PHASE_BINS_CORE)) % PHASE_BINS_CORE]++;
+      reg_bins[int'($floor(fall_reg_phase_ns / REG_PERIOD_NS * PHASE_BINS_REG)) % PHASE_BINS_REG]++;
+    end
+
+    core_hit = 0;
+    reg_hit = 0;
+    foreach (core_bins[bin])
+      if (core_bins[bin] > 0)
+        core_hit++;
+    foreach (reg_bins[bin])
+      if (reg_bins[bin] > 0)
+        reg_hit++;
+    $display("[%0t] reset %0d at %0d offsets up to %0.3f ns after a request (access %0d core_clk cycles): %0d of %0d core_clk phases, %0d of %0d reg_clk phases",
+             $time, which, points, step_ns * real'(points - 1), length, core_hit, PHASE_BINS_CORE, reg_hit,
+             PHASE_BINS_REG);
+    $display("[%0t] reset %0d: %0d accesses acknowledged before it, %0d in its first edges, %0d after a core reset, %0d dropped",
+             $time, which, sweep_outcomes[0], sweep_outcomes[3], sweep_outcomes[1], sweep_outcomes[2]);
+    $display("[%0t] reset %0d fell %0d times with dac_valid high, %0d with reg_ack high, %0d with dac_sample not 0",
+             $time, which, falls_on_valid, falls_on_ack, falls_on_sample);
+    $display("FIGURE reset_%0d_points %0d", which, points);
+    if (falls_on_valid == 0 || falls_on_ack == 0 || falls_on_sample == 0)
+      fail($sformatf("reset %0d never fell with dac_valid, reg_ack or dac_sample up", which));
+    if (core_hit < PHASE_BINS_CORE || reg_hit < PHASE_BINS_REG)
+      fail($sformatf("reset %0d fell in %0d of %0d core_clk phases and %0d of %0d reg_clk phases", which,
+                     core_hit, PHASE_BINS_CORE, reg_hit, PHASE_BINS_REG));
+    if (step_ns * real'(points - 1) < real'(length) * rise_period_ns)
+      fail($sformatf("reset %0d offsets end before the access does", which));
   endtask
 
   // QUEUE RACE
@@ -973,6 +1241,7 @@
           next_base = int'(next_word());
           next_length = int'(next_word());
           next_silent = argument[0];
+          next_unchecked = argument[1];
         end
 
         OP_CANDIDATES: begin
@@ -1063,6 +1332,16 @@
           race_end();
         end
 
+        OP_PHASES: begin
+          index = int'(next_word());
+          delay = int'(next_word());
+          tone_frequency = next_word();
+          data = next_word();
+          tone_number = int'(data[22:16]);
+          tone_amplitude = data[15:0];
+          phase_sweep(int'(argument[3:0]), index, delay);
+        end
+
         OP_WINDOW: begin
           if (argument == 0) begin
             window_edge = core_edges;
