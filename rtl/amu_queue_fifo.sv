module amu_queue_fifo (
  input  logic        clk,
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

  descriptor_t [7:0] entry;
  descriptor_t [7:0] entry_above;
  descriptor_t [7:0] entry_next;
  descriptor_t       incoming;
  logic [7:0]        ready;
  logic [7:0]        ready_now;
  logic [7:0]        ready_above;
  logic [7:0]        ready_next;
  logic [7:0]        match;
  logic [7:0]        load;
  logic [3:0]        count;

  assign incoming = {push_source, push_seq, push_length, push_handler_addr, push_handler_id, push_core, push_slot, push_start_bank};

  // only the low seven sequence bits are compared, since the unreleased numbers of one source all sit in
  // the 8 x NUM_QUEUES reserved entries, fewer than 128
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      match[i] = release_valid && entry[i].source == release_source && entry[i].seq[6:0] == release_seq;
    end
  end

  assign ready_now   = ready | match;
  assign ready_above = {ready_now[7], ready_now[7:1]};
  assign entry_above = {entry[7], entry[7:1]};

  // shift on pop, write behind the last entry
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      load[i] = push && (pop ? count == 4'(i + 1) : count == 4'(i));
      if (load[i]) begin
        entry_next[i] = incoming;
        ready_next[i] = push_ready;
      end else if (pop) begin
        entry_next[i] = entry_above[i];
        ready_next[i] = ready_above[i];
      end else begin
        entry_next[i] = entry[i];
        ready_next[i] = ready_now[i];
      end
    end
  end

  // entry registers
  logic fifo_enable;
  logic fifo_clk;

  assign fifo_enable = push || count != 4'd0;

  amu_clock_gate u_gate (
    .clk         (clk),
    .enable      (fifo_enable),
    .test_enable (scan_en),
    .gated_clk   (fifo_clk)
  );

  always_ff @(posedge fifo_clk) begin
    entry <= entry_next;
    ready <= ready_next;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
    end else begin
      count <= count + {3'b000, push} - {3'b000, pop};
    end
  end

  // head
  assign head_valid        = count != 4'd0;
  assign head_ready        = ready[0];
  assign head_source       = entry[0].source;
  assign head_seq          = entry[0].seq;
  assign head_length       = entry[0].length;
  assign head_handler_addr = entry[0].handler_addr;
  assign head_handler_id   = entry[0].handler_id;
  assign head_core         = entry[0].core;
  assign head_slot         = entry[0].slot;
  assign head_start_bank   = entry[0].start_bank;

  // core of the next head for either outcome of this cycle's grant
  assign head_core_if_held   = (push && count == 4'd0) ? push_core : entry[0].core;
  assign head_core_if_popped = (push && count == 4'd1) ? push_core : entry[1].core;

  // invariants
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(push && !pop && count == 4'd8));
  assert property (@(posedge clk) disable iff (reset !== 1'b0) pop |-> count != 4'd0);

endmodule
