module amu_queue_slots #(
  parameter int QUEUE = 0
) (
  input  logic       clk,
  input  logic       rst_core_n,
  input  logic       reset,

  output logic       slot_avail,
  output logic       fifo_avail,
  output logic [3:0] slot_next,
  output logic       start_bank,

  input  logic       alloc_valid,
  input  logic [3:0] alloc_queue,
  input  logic       alloc_beats_odd,
  input  logic       commit_valid,
  input  logic [3:0] commit_queue,
  input  logic       drop_valid,
  input  logic [3:0] drop_queue,
  input  logic [3:0] drop_slot,
  input  logic       free_valid,
  input  logic [3:0] free_slot,
  input  logic       pop
);

  function automatic logic [15:0] first_free(input logic [15:0] free, input logic [15:0] after);
    logic [31:0] doubled;
    logic [31:0] prefix;
    logic [31:0] first;
    doubled = {free, free & after};
    prefix = doubled;
    for (int step = 1; step < 32; step = step * 2) begin
      prefix = prefix | (prefix << step);
    end
    first = doubled & ~(prefix << 1);
    return first[31:16] | first[15:0];
  endfunction

  function automatic logic [3:0] encode(input logic [15:0] onehot);
    logic [3:0] index;
    index = '0;
    for (int i = 0; i < 16; i++) begin
      index = index | ({4{onehot[i]}} & 4'(i));
    end
    return index;
  endfunction

  function automatic logic [15:0] above(input logic [3:0] position);
    logic [15:0] mask;
    for (int i = 0; i < 16; i++) begin
      mask[i] = 4'(i) > position;
    end
    return mask;
  endfunction

  logic allocate;

  assign allocate = alloc_valid && alloc_queue == 4'(QUEUE);

  logic commit;

  assign commit = commit_valid && commit_queue == 4'(QUEUE);

  // a free is applied one cycle late, from local registers, and a drop in the cycle of its port
  logic       free_pending;
  logic [3:0] free_pending_slot;
  logic       drop;

  assign drop = drop_valid && drop_queue == 4'(QUEUE);

  always_ff @(posedge clk) begin
    if (reset) begin
      free_pending <= 1'b0;
    end else begin
      free_pending <= free_valid;
    end
  end

  always_ff @(posedge clk) begin
    free_pending_slot <= free_slot;
  end

  // slot mask
  logic [15:0] used;
  logic [15:0] released;
  logic [15:0] used_kept;
  logic [15:0] used_taken;
  logic [3:0]  last_alloc;
  logic [3:0]  next_if_kept;
  logic [3:0]  next_if_taken;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      released[i] = (free_pending && free_pending_slot == 4'(i)) || (drop && drop_slot == 4'(i));
    end
  end

  assign used_kept  = used & ~released;
  assign used_taken = used_kept | (16'd1 << slot_next);

  // both candidates are ready before the late allocation arrives
  assign next_if_kept  = encode(first_free(~used_kept, above(last_alloc)));
  assign next_if_taken = encode(first_free(~used_taken, above(slot_next)));

  // fifo reservations, taken by a message's last write and returned by its pop
  logic [3:0] occupied;
  logic       room;

  always_comb begin
    if (commit && !pop) begin
      room = occupied < 4'd7;
    end else if (commit == pop) begin
      room = occupied < 4'd8;
    end else begin
      room = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      used       <= '0;
      last_alloc <= 4'd15;
      slot_next  <= 4'd0;
      slot_avail <= 1'b0;
      fifo_avail <= 1'b0;
      start_bank <= 1'b0;
      occupied   <= '0;
    end else begin
      used       <= allocate ? used_taken : used_kept;
      slot_next  <= allocate ? next_if_taken : next_if_kept;
      slot_avail <= allocate ? !(&used_taken) : !(&used_kept);
      fifo_avail <= room;
      occupied   <= occupied + {3'b000, commit} - {3'b000, pop};
      if (allocate) begin
        last_alloc <= slot_next;
        start_bank <= start_bank ^ alloc_beats_odd;
      end
    end
  end

  // invariants, held off by the reset pin until the reset tree has reached this unit
  assert property (@(posedge clk) disable iff (rst_core_n !== 1'b1 || reset !== 1'b0) allocate |-> slot_avail);
  assert property (@(posedge clk) disable iff (rst_core_n !== 1'b1 || reset !== 1'b0) commit |-> fifo_avail);
  assert property (@(posedge clk) disable iff (rst_core_n !== 1'b1 || reset !== 1'b0) occupied <= 4'd8);
  assert property (@(posedge clk) disable iff (rst_core_n !== 1'b1 || reset !== 1'b0)
    free_pending |-> used[free_pending_slot]);
  assert property (@(posedge clk) disable iff (rst_core_n !== 1'b1 || reset !== 1'b0)
    drop |-> used[drop_slot]);

endmodule
