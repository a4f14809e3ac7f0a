module amu_write_buffer #(
  parameter int NUM_QUEUES = 8,
  parameter int DEPTH = 4
) (
  input  logic                        clk,
  input  logic                        core_reset,
  input  logic                        scan_en,

  input  logic                        in_valid,
  input  logic [3:0]                  in_queue,
  input  logic                        in_bank,
  input  logic [5:0]                  in_row,
  input  logic [255:0]                in_data,

  input  logic                        want_valid,
  input  logic [3:0]                  want_queue,
  input  logic                        want_bank,

  input  logic [NUM_QUEUES-1:0]       head_valid,
  input  logic [NUM_QUEUES-1:0][3:0]  head_slot,
  output logic [NUM_QUEUES-1:0]       pending,

  output logic                        wr_next_valid,
  output logic [3:0]                  wr_next_queue,
  output logic                        wr_next_bank,

  output logic                        wr_valid,
  output logic [3:0]                  wr_queue,
  output logic                        wr_bank,
  output logic [5:0]                  wr_row,
  output logic [255:0]                wr_data
);

  logic reset;

  always_ff @(posedge clk) begin
    reset <= core_reset;
  end

  // entries
  logic [DEPTH-1:0]            entry_valid;
  logic [DEPTH-1:0][3:0]       entry_queue;
  logic [DEPTH-1:0]            entry_bank;
  logic [DEPTH-1:0][5:0]       entry_row;
  logic [DEPTH-1:0][255:0]     entry_data;

  // age order: age[i][j] for i < j is set when entry i arrived before entry j
  logic [DEPTH-1:0][DEPTH-1:0] age;

  function automatic logic [DEPTH-1:0] oldest(input logic [DEPTH-1:0] mask,
                                              input logic [DEPTH-1:0][DEPTH-1:0] order);
    logic [DEPTH-1:0] first;
    for (int i = 0; i < DEPTH; i++) begin
      first[i] = mask[i];
      for (int j = 0; j < DEPTH; j++) begin
        if (j < i) begin
          first[i] = first[i] && !(mask[j] && order[j][i]);
        end else if (j > i) begin
          first[i] = first[i] && !(mask[j] && !order[i][j]);
        end
      end
    end
    return first;
  endfunction

  // heads whose beats still wait
  logic [DEPTH-1:0][NUM_QUEUES-1:0] head_match;
  logic [DEPTH-1:0]                 at_head;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      at_head[i] = 1'b0;
      for (int q = 0; q < NUM_QUEUES; q++) begin
        head_match[i][q] = entry_valid[i] && entry_queue[i] == 4'(q) && entry_row[i][5:2] == head_slot[q];
        at_head[i] = at_head[i] || (head_match[i][q] && head_valid[q]);
      end
    end
    for (int q = 0; q < NUM_QUEUES; q++) begin
      pending[q] = 1'b0;
      for (int i = 0; i < DEPTH; i++) begin
        pending[q] = pending[q] || head_match[i][q];
      end
    end
  end

  // candidates
  logic [DEPTH-1:0] entry_free;
  logic [DEPTH-1:0] entry_urgent;
  logic [DEPTH-1:0] entry_ahead;
  logic             in_free;
  logic             in_go;
  logic             full;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      entry_free[i]   = entry_valid[i] && !(want_valid && entry_queue[i] == want_queue && entry_bank[i] == want_bank);
      entry_urgent[i] = entry_free[i] && at_head[i];
      entry_ahead[i]  = entry_valid[i] && entry_queue[i] == in_queue && entry_bank[i] == in_bank;
    end
  end

  assign in_free = !(want_valid && in_queue == want_queue && in_bank == want_bank);
  assign in_go   = in_valid && in_free && !(|entry_ahead);
  assign full    = &entry_valid;

  // choice: an urgent entry, the stage A beat, a free entry, or the oldest when full
  logic [DEPTH-1:0] urgent_first;
  logic [DEPTH-1:0] free_first;
  logic [DEPTH-1:0] valid_first;
  logic             forced;
  logic [DEPTH-1:0] take_entry;
  logic             take_in;
  logic             take_any;

  assign urgent_first = oldest(entry_urgent, age);
  assign free_first   = oldest(entry_free, age);
  assign valid_first  = oldest(entry_valid, age);
  assign forced       = full && in_valid && !(|entry_free) && !in_go;

  always_comb begin
    take_entry = '0;
    take_in    = 1'b0;
    if (|entry_urgent) begin
      take_entry = urgent_first;
    end else if (in_go) begin
      take_in = 1'b1;
    end else if (|entry_free) begin
      take_entry = free_first;
    end else if (forced) begin
      take_entry = valid_first;
    end
  end

  assign take_any = take_in || (|take_entry);

  // a write is announced when the dispatcher may read its bank: every write while no bank is
  // wanted, and a forced one
  logic [3:0] take_queue;
  logic       take_bank;
  logic [5:0] take_row;

  always_comb begin
    take_queue = {4{take_in}} & in_queue;
    take_bank  = take_in & in_bank;
    take_row   = {6{take_in}} & in_row;
    for (int i = 0; i < DEPTH; i++) begin
      take_queue = take_queue | ({4{take_entry[i]}} & entry_queue[i]);
      take_bank  = take_bank | (take_entry[i] & entry_bank[i]);
      take_row   = take_row | ({6{take_entry[i]}} & entry_row[i]);
    end
  end

  assign wr_next_valid = take_any && (!want_valid || forced);
  assign wr_next_queue = take_queue;
  assign wr_next_bank  = take_bank;

  // stage A beat into an entry: the lowest empty one, or the one written now when all are full
  logic             store;
  logic [DEPTH-1:0] empty_first;
  logic [DEPTH-1:0] load;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      empty_first[i] = !entry_valid[i];
      for (int j = 0; j < i; j++) begin
        empty_first[i] = empty_first[i] && entry_valid[j];
      end
    end
  end

  assign store = in_valid && !take_in;
  assign load  = {DEPTH{store}} & (full ? take_entry : empty_first);

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= (entry_valid & ~take_entry) | load;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (load[i]) begin
        entry_queue[i] <= in_queue;
        entry_bank[i]  <= in_bank;
        entry_row[i]   <= in_row;
      end
      for (int j = i + 1; j < DEPTH; j++) begin
        if (load[j]) begin
          age[i][j] <= 1'b1;
        end else if (load[i]) begin
          age[i][j] <= 1'b0;
        end
      end
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic         entry_clk;
    logic [255:0] data;

    amu_clock_gate u_gate (
      .clk         (clk),
      .enable      (load[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= in_data;
    end

    assign entry_data[i] = data;
  end

  // stage B
  logic [255:0] take_data;

  always_comb begin
    take_data = {256{take_in}} & in_data;
    for (int i = 0; i < DEPTH; i++) begin
      take_data = take_data | ({256{take_entry[i]}} & entry_data[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      wr_valid <= 1'b0;
    end else begin
      wr_valid <= take_any;
    end
  end

  always_ff @(posedge clk) begin
    wr_queue <= take_queue;
    wr_bank  <= take_bank;
    wr_row   <= take_row;
    wr_data  <= take_data;
  end

  // invariants
  assert property (@(posedge clk) disable iff (reset !== 1'b0) $onehot0({take_entry, take_in}));
  assert property (@(posedge clk) disable iff (reset !== 1'b0) store |-> |load);
  assert property (@(posedge clk) disable iff (reset !== 1'b0)
                   (take_any && want_valid && !forced) |-> !(take_queue == want_queue && take_bank == want_bank));

endmodule
