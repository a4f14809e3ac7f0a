module amu_order #(
  parameter int NUM_QUEUES = 8
) (
  input  logic                  clk,
  input  logic                  rst_core_n,
  input  logic                  core_reset,
  output logic                  order_ready,

  input  logic                  ord_rd_valid,
  input  logic [8:0]            ord_rd_source,
  input  logic                  ord_commit,

  input  logic                  cmp_valid,
  input  logic [3:0]            cmp_queue,
  input  logic [3:0]            cmp_slot,
  input  logic                  cmp_start_bank,
  input  logic [7:0]            cmp_length,
  input  logic [22:0]           cmp_handler_addr,
  input  logic [7:0]            cmp_handler_id,
  input  logic [3:0]            cmp_core,

  input  logic                  release_valid,
  input  logic [8:0]            release_source,
  input  logic [15:0]           release_seq,

  output logic [NUM_QUEUES-1:0] push_valid,
  output logic                  push_ready,
  output logic [8:0]            push_source,
  output logic [15:0]           push_seq,
  output logic [7:0]            push_length,
  output logic [22:0]           push_handler_addr,
  output logic [7:0]            push_handler_id,
  output logic [3:0]            push_core,
  output logic [3:0]            push_slot,
  output logic                  push_start_bank
);

  logic reset;

  always_ff @(posedge clk) begin
    reset <= core_reset;
  end

  // clearing sweep
  logic [6:0] sweep_address;

  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_address <= '0;
      order_ready   <= 1'b0;
    end else if (!order_ready) begin
      sweep_address <= sweep_address + 7'd1;
      order_ready   <= &sweep_address;
    end
  end

  // O0
  logic       o1_valid;
  logic [8:0] o1_source;

  always_ff @(posedge clk) begin
    if (reset) begin
      o1_valid <= 1'b0;
    end else begin
      o1_valid <= ord_rd_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (ord_rd_valid) begin
      o1_source <= ord_rd_source;
    end
  end

  // state files
  logic [63:0] issue_word;
  logic [63:0] release_word;
  logic        issue_write;
  logic [6:0]  issue_write_address;
  logic [63:0] issue_write_data;
  logic [63:0] issue_write_mask;
  logic        release_write;
  logic [6:0]  release_write_address;
  logic [63:0] release_write_data;
  logic [63:0] release_write_mask;

  amu_state_rf u_issue (
    .clk           (clk),
    .read_enable   (ord_rd_valid),
    .read_address  (ord_rd_source[8:2]),
    .read_data     (issue_word),
    .write_enable  (issue_write),
    .write_address (issue_write_address),
    .write_data    (issue_write_data),
    .write_mask    (issue_write_mask)
  );

  amu_state_rf u_release (
    .clk           (clk),
    .read_enable   (ord_rd_valid),
    .read_address  (ord_rd_source[8:2]),
    .read_data     (release_word),
    .write_enable  (release_write),
    .write_address (release_write_address),
    .write_data    (release_write_data),
    .write_mask    (release_write_mask)
  );

  // release writes of this and the last cycle
  logic        release_old_valid;
  logic [8:0]  release_old_source;
  logic [15:0] release_old_seq;

  always_ff @(posedge clk) begin
    if (reset) begin
      release_old_valid <= 1'b0;
    end else begin
      release_old_valid <= release_valid;
    end
  end

  always_ff @(posedge clk) begin
    release_old_source <= release_source;
    release_old_seq    <= release_seq;
  end

  // O1
  logic [15:0] issue_lane;
  logic [15:0] release_lane;
  logic [63:0] o1_mask;
  logic        issue_last_valid;
  logic [8:0]  issue_last_source;
  logic [15:0] issue_last_seq;
  logic        o1_commit;
  logic        o1_bypass;
  logic [15:0] o1_seq;
  logic [15:0] o1_seq_next;
  logic        o1_ready;

  assign issue_lane   = issue_word[{o1_source[1:0], 4'b0000} +: 16];
  assign release_lane = release_word[{o1_source[1:0], 4'b0000} +: 16];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      o1_mask[16*lane +: 16] = {16{o1_source[1:0] == 2'(lane)}};
    end
  end

  assign o1_commit   = o1_valid && ord_commit;
  assign o1_bypass   = issue_last_valid && issue_last_source == o1_source;
  assign o1_seq      = o1_bypass ? issue_last_seq : issue_lane;
  assign o1_seq_next = o1_seq + 16'd1;

  assign o1_ready = (o1_seq == release_lane)
                  | (release_valid && release_source == o1_source && release_seq == o1_seq)
                  | (release_old_valid && release_old_source == o1_source && release_old_seq == o1_seq);

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_last_valid <= 1'b0;
    end else begin
      issue_last_valid <= o1_commit;
    end
  end

  always_ff @(posedge clk) begin
    issue_last_source <= o1_source;
    issue_last_seq    <= o1_seq_next;
  end

  // state file writes
  assign issue_write         = o1_commit || !order_ready;
  assign issue_write_address = order_ready ? o1_source[8:2] : sweep_address;
  assign issue_write_data    = order_ready ? {4{o1_seq_next}} : '0;
  assign issue_write_mask    = order_ready ? o1_mask : '1;

  logic [63:0] release_mask;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      release_mask[16*lane +: 16] = {16{release_source[1:0] == 2'(lane)}};
    end
  end

  assign release_write         = release_valid || !order_ready;
  assign release_write_address = order_ready ? release_source[8:2] : sweep_address;
  assign release_write_data    = order_ready ? {4{release_seq}} : '0;
  assign release_write_mask    = order_ready ? release_mask : '1;

  // O2
  logic        o2_valid;
  logic [8:0]  o2_source;
  logic [15:0] o2_seq;
  logic        o2_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      o2_valid <= 1'b0;
    end else begin
      o2_valid <= o1_commit;
    end
  end

  always_ff @(posedge clk) begin
    o2_source <= o1_source;
    o2_seq    <= o1_seq;
    o2_ready  <= o1_ready;
  end

  // a grant in this cycle reaches the entry in its queue next cycle
  assign push_ready = o2_ready | (release_valid && release_source == o2_source && release_seq == o2_seq);

  always_comb begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      push_valid[q] = cmp_valid && cmp_queue == 4'(q);
    end
  end

  assign push_source       = o2_source;
  assign push_seq          = o2_seq;
  assign push_length       = cmp_length;
  assign push_handler_addr = cmp_handler_addr;
  assign push_handler_id   = cmp_handler_id;
  assign push_core         = cmp_core;
  assign push_slot         = cmp_slot;
  assign push_start_bank   = cmp_start_bank;

  // invariants, held off by the reset pin until the reset tree has reached this unit
  assert property (@(posedge clk) disable iff (rst_core_n !== 1'b1 || reset !== 1'b0) cmp_valid == o2_valid);
  assert property (@(posedge clk) disable iff (rst_core_n !== 1'b1 || reset !== 1'b0) ord_commit |-> o1_valid);
  assert property (@(posedge clk) disable iff (rst_core_n !== 1'b1 || reset !== 1'b0) ord_rd_valid |-> order_ready);

endmodule
