// Segment queue: a circular buffer in the queue SRAM and a two-entry prefetch of its head.
module yushan_queue
  import yushan_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    push_valid,
  input  logic [SEGMENT_WIDTH-1:0] push_segment,
  output logic                    push_ready,
  output logic                    push_dropped,     // a push into a full queue
  input  logic                    take,             // the head leaves at the end of this cycle
  output logic                    head_valid,
  output logic                    head_slot,        // the prefetch slot that holds the head
  output logic [1:0][SEGMENT_WIDTH-1:0] slot_segment,
  output logic [9:0]              level,
  output logic                    full
);

  localparam int LEVEL_BITS = QUEUE_ADDRESS_BITS + 1;

  logic [QUEUE_ADDRESS_BITS-1:0] write_pointer;
  logic [QUEUE_ADDRESS_BITS-1:0] read_pointer;
  logic [LEVEL_BITS-1:0]         unread;            // written and not yet requested
  logic [LEVEL_BITS-1:0]         queued;            // pushed and not yet taken
  logic                          read_now;          // the SRAM reads in this cycle
  logic                          read_slot;
  logic                          arrive_now;        // read data arrives in this cycle
  logic                          arrive_slot;
  logic [1:0]                    slot_full;
  logic [1:0]                    slot_pending;
  logic                          tail_slot;
  logic [SEGMENT_WIDTH-1:0]       read_data;
  logic                          push_fire;
  logic                          push_write;
  logic                          tail_free;
  logic                          read_request;
  logic [1:0]                    slot_clock;
  logic                          running;          // out of reset, so pushes are taken

  // PUSH
  // A read holds the port for one cycle, and reads are never back to back, so a push waits at most one cycle.
  // A take from a full queue frees the head's SRAM word, which the prefetch has already read, so a push in
  // the same cycle writes there.
  assign push_ready = running && !read_now;
  assign push_fire = push_valid && push_ready;
  assign push_write = push_fire && (!full || take);
  assign push_dropped = push_fire && full && !take;

  // MEMORY
  sram_segment_queue u_memory (
    .clk          (clk),
    .chip_enable  (read_now || push_write),
    .write_enable (push_write),
    .address      (read_now ? read_pointer : write_pointer),
    .write_data   (push_segment),
    .read_data    (read_data)
  );

  // PREFETCH REQUEST
  assign tail_free = (!slot_full[tail_slot] && !slot_pending[tail_slot]) || (take && (head_slot == tail_slot));
  assign read_request = ((unread != '0) || push_write) && tail_free && !read_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      write_pointer <= '0;
      read_pointer <= '0;
      unread <= '0;
      queued <= '0;
      read_now <= 1'b0;
      read_slot <= 1'b0;
      arrive_now <= 1'b0;
      arrive_slot <= 1'b0;
      slot_full <= '0;
      slot_pending <= '0;
      head_slot <= 1'b0;
      tail_slot <= 1'b0;
    end else begin
      running <= 1'b1;
      if (push_write) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (read_now) begin
        read_pointer <= read_pointer + 1'b1;
      end
      unread <= unread + LEVEL_BITS'(push_write) - LEVEL_BITS'(read_request);
      queued <= queued + LEVEL_BITS'(push_write) - LEVEL_BITS'(take);
      read_now <= read_request;
      read_slot <= tail_slot;
      arrive_now <= read_now;
      arrive_slot <= read_slot;
      if (read_request) begin
        tail_slot <= !tail_slot;
      end
      if (take) begin
        head_slot <= !head_slot;
      end
      for (int i = 0; i < 2; i++) begin
        if (read_request && (tail_slot == i[0])) begin
          slot_pending[i] <= 1'b1;
        end else if (arrive_now && (arrive_slot == i[0])) begin
          slot_pending[i] <= 1'b0;
        end
        if (arrive_now && (arrive_slot == i[0])) begin
          slot_full[i] <= 1'b1;
        end else if (take && (head_slot == i[0])) begin
          slot_full[i] <= 1'b0;
        end
      end
    end
  end

  // PREFETCH SLOTS
  for (genvar i = 0; i < 2; i++) begin : g_slot
    yushan_clock_gate u_gate (
      .clk     (clk),
      .enable  (arrive_now && (arrive_slot == i[0])),
      .scan_en (scan_en),
      .gclk    (slot_clock[i])
    );

    logic [SEGMENT_WIDTH-1:0] data;

    always_ff @(posedge slot_clock[i]) begin
      data <= read_data;
    end

    assign slot_segment[i] = data;
  end

  assign head_valid = slot_full[head_slot];
  assign level = 10'(queued);
  assign full = queued[LEVEL_BITS-1];

endmodule
