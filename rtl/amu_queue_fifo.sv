module amu_queue_fifo (
  input  logic        clk,
  input  logic        rst_core_n,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        push,
  input  logic        push_ready,
  input  logic [8:0]  push_source,
  input  logic [15:0] push_seq,
  input  logic [7:0]  push_length,
  input  logic [22:0] push_handler_addr,
  input  logic [7:0]  push_handler_id,
  input  logic [3:0]  push_core,
  input  logic [3:0]  push_slot,
  input  logic        push_start_bank,

  input  logic        release_valid,
  input  logic [8:0]  release_source,
  input  logic [6:0]  release_seq,
  input  logic        head_release_valid,
  input  logic [8:0]  head_release_source,
  input  logic [6:0]  head_release_seq,

  output logic        head_valid,
  output logic        head_ready,
  output logic [8:0]  head_source,
  output logic [15:0] head_seq,
  output logic [7:0]  head_length,
  output logic [22:0] head_handler_addr,
  output logic [7:0]  head_handler_id,
  output logic [3:0]  head_core,
  output logic [3:0]  head_slot,
  output logic        head_start_bank,
  output logic [3:0]  head_core_if_held,
  output logic [3:0]  head_core_if_popped,
  input  logic        pop
);

  typedef struct packed {
    logic [8:0]  source;
    logic [15:0] seq;
    logic [7:0]  length;
    logic [22:0] handler_addr;
    logic [7:0]  handler_id;
    logic [3:0]  core;
    logic [3:0]  slot;
    logic        start_bank;
  } descriptor_t;

  descriptor_t incoming;

  assign incoming = {push_source, push_seq, push_length, push_handler_addr, push_handler_id, push_core, push_slot, push_start_bank};

  // occupancy, head included
  logic [3:0] count;
  logic       deep;
  logic       ring_push;
  logic       ring_pop;

  assign deep      = count > 4'd1;
  assign ring_push = push && (deep || (count == 4'd1 && !pop));
  assign ring_pop  = pop && deep;

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
    end else begin
      count <= count + {3'b000, push} - {3'b000, pop};
    end
  end

  // ring pointers, one-hot
  logic [6:0] write_select;
  logic [6:0] read_select;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_select <= 7'd1;
      read_select  <= 7'd1;
    end else begin
      if (ring_push) begin
        write_select <= {write_select[5:0], write_select[6]};
      end
      if (ring_pop) begin
        read_select <= {read_select[5:0], read_select[6]};
      end
    end
  end

  // ring entries behind the head
  // every push is written at the write pointer, also one that goes straight to the head, so that the entry
  // gates see only push and the pointer and never the late pop. that entry is free whenever a push arrives.
  descriptor_t [6:0] ring;
  logic [6:0]        ring_write;

  assign ring_write = {7{push}} & write_select;

  for (genvar i = 0; i < 7; i++) begin : g_entry
    logic        entry_clk;
    descriptor_t value;

    amu_clock_gate u_gate (
      .clk         (clk),
      .enable      (ring_write[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= incoming;
    end

    assign ring[i] = value;
  end

  // oldest ring entry
  descriptor_t ring_out;

  always_comb begin
    ring_out = '0;
    for (int i = 0; i < 7; i++) begin
      ring_out = ring_out | ({$bits(descriptor_t){read_select[i]}} & ring[i]);
    end
  end

  // readiness by the registered release broadcast
  // only the low seven sequence bits are compared, since the unreleased numbers of one source all sit in
  // the 8 x NUM_QUEUES reserved entries, fewer than 128
  descriptor_t head;
  logic        head_ready_kept;
  logic        head_match;
  logic [6:0]  ring_ready;
  logic [6:0]  ring_match;
  logic [6:0]  ring_ready_now;

  always_comb begin
    for (int i = 0; i < 7; i++) begin
      ring_match[i] = release_valid && ring[i].source == release_source && ring[i].seq[6:0] == release_seq;
    end
  end

  assign head_match     = head_release_valid && head.source == head_release_source && head.seq[6:0] == head_release_seq;
  assign ring_ready_now = ring_ready | ring_match;

  // head register
  logic        fifo_enable;
  logic        fifo_clk;
  logic        head_load;
  descriptor_t successor;
  logic        successor_ready;

  assign fifo_enable     = push || count != 4'd0;
  assign head_load       = pop || count == 4'd0;
  assign successor       = deep ? ring_out : incoming;
  assign successor_ready = deep ? |(read_select & ring_ready_now) : push_ready;

  amu_clock_gate u_gate (
    .clk         (clk),
    .enable      (fifo_enable),
    .test_enable (scan_en),
    .gated_clk   (fifo_clk)
  );

  always_ff @(posedge fifo_clk) begin
    if (head_load) begin
      head            <= successor;
      head_ready_kept <= successor_ready;
    end else begin
      head_ready_kept <= head_ready;
    end
  end

  always_ff @(posedge fifo_clk) begin
    for (int i = 0; i < 7; i++) begin
      ring_ready[i] <= ring_write[i] ? push_ready : ring_ready_now[i];
    end
  end

  // head
  assign head_valid        = count != 4'd0;
  assign head_ready        = head_ready_kept || head_match;
  assign head_source       = head.source;
  assign head_seq          = head.seq;
  assign head_length       = head.length;
  assign head_handler_addr = head.handler_addr;
  assign head_handler_id   = head.handler_id;
  assign head_core         = head.core;
  assign head_slot         = head.slot;
  assign head_start_bank   = head.start_bank;

  // core of the next head for either outcome of this cycle's grant
  assign head_core_if_held   = count == 4'd0 ? push_core : head.core;
  assign head_core_if_popped = deep ? ring_out.core : push_core;

  // invariants, held off by the reset pin until the reset tree has reached this unit
  assert property (@(posedge clk) disable iff (rst_core_n !== 1'b1 || reset !== 1'b0) pop |-> count != 4'd0);
  assert property (@(posedge clk) disable iff (rst_core_n !== 1'b1 || reset !== 1'b0) push |-> count < 4'd8);

endmodule
