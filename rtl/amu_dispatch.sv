module amu_dispatch #(
  parameter int NUM_QUEUES = 8
) (
  input  logic                         clk,
  input  logic                         core_reset,
  input  logic                         scan_en,

  input  logic [NUM_QUEUES-1:0]        head_valid,
  input  logic [NUM_QUEUES-1:0]        head_ready,
  input  logic [NUM_QUEUES-1:0][8:0]   head_source,
  input  logic [NUM_QUEUES-1:0][15:0]  head_seq,
  input  logic [NUM_QUEUES-1:0][7:0]   head_length,
  input  logic [NUM_QUEUES-1:0][22:0]  head_handler_addr,
  input  logic [NUM_QUEUES-1:0][7:0]   head_handler_id,
  input  logic [NUM_QUEUES-1:0][3:0]   head_core,
  input  logic [NUM_QUEUES-1:0][3:0]   head_slot,
  input  logic [NUM_QUEUES-1:0]        head_start_bank,
  input  logic [NUM_QUEUES-1:0][3:0]   head_core_if_held,
  input  logic [NUM_QUEUES-1:0][3:0]   head_core_if_popped,
  output logic [NUM_QUEUES-1:0]        pop,

  output logic                         release_valid,
  output logic [8:0]                   release_source,
  output logic [15:0]                  release_seq,
  output logic                         head_release_valid,
  output logic [8:0]                   head_release_source,
  output logic [6:0]                   head_release_seq,

  output logic [NUM_QUEUES-1:0]        free_valid,
  output logic [3:0]                   free_slot,

  input  logic                         wr_next_valid,
  input  logic [3:0]                   wr_next_queue,
  input  logic                         wr_next_bank,

  output logic [NUM_QUEUES-1:0]        read_valid,
  output logic                         read_bank,
  output logic [5:0]                   read_row,
  input  logic [NUM_QUEUES-1:0][255:0] read_data,

  output logic [255:0]                 dsp_tdata,
  output logic [31:0]                  dsp_tkeep,
  output logic [3:0]                   dsp_tdest,
  output logic                         dsp_tlast,
  output logic                         dsp_tvalid,
  input  logic                         dsp_tready,

  input  logic                         crd_valid,
  output logic                         crd_ready,
  input  logic [3:0]                   crd_core,
  input  logic [3:0]                   crd_count,
  input  logic [127:0]                 credit_limit,
  output logic [127:0]                 credit_in_use,
  output logic                         err_credit
);

  logic reset;

  always_ff @(posedge clk) begin
    reset <= core_reset;
  end

  // credits
  logic [15:0] eligible_kept;
  logic [15:0] eligible_taken;
  logic [15:0] grant_core;

  amu_dispatch_credit u_credit (
    .clk                (clk),
    .core_reset         (core_reset),
    .reset              (reset),
    .crd_valid          (crd_valid),
    .crd_ready          (crd_ready),
    .crd_core           (crd_core),
    .crd_count          (crd_count),
    .grant_core         (grant_core),
    .credit_limit       (credit_limit),
    .eligible_kept      (eligible_kept),
    .eligible_taken     (eligible_taken),
    .credit_in_use      (credit_in_use),
    .err_credit         (err_credit)
  );

  // eligibility
  logic                  engine_busy;
  logic                  space;
  logic                  grant_enable;
  logic [NUM_QUEUES-1:0] write_next_hit;
  logic [NUM_QUEUES-1:0] head_blocked;
  logic [NUM_QUEUES-1:0] head_credit;
  logic [NUM_QUEUES-1:0] request;
  logic [NUM_QUEUES-1:0] grant;
  logic                  grant_any;

  assign grant_enable = !engine_busy && space;

  always_comb begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      write_next_hit[q] = wr_next_valid && wr_next_queue == 4'(q);
      head_blocked[q]   = write_next_hit[q] && wr_next_bank == head_start_bank[q];
      request[q]        = head_valid[q] && head_ready[q] && head_credit[q] && !head_blocked[q] && grant_enable;
    end
  end

  // credit eligibility is registered per queue for the core of its next head, to keep the 16:1 core select
  // out of the grant loop. a popped queue was granted its own head's core, and a held head's core was
  // granted when the granted head has the same core, so both outcomes are selected ahead of the grant.
  logic [NUM_QUEUES-1:0]                  popped_eligible;
  logic [NUM_QUEUES-1:0]                  held_kept;
  logic [NUM_QUEUES-1:0]                  held_taken;
  logic [NUM_QUEUES-1:0]                  held_granted;
  logic [NUM_QUEUES-1:0][NUM_QUEUES-1:0]  same_core;

  always_comb begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      if (head_core[q] == head_core_if_popped[q]) begin
        popped_eligible[q] = eligible_taken[head_core_if_popped[q]];
      end else begin
        popped_eligible[q] = eligible_kept[head_core_if_popped[q]];
      end
      held_kept[q]  = eligible_kept[head_core_if_held[q]];
      held_taken[q] = eligible_taken[head_core_if_held[q]];
      for (int other = 0; other < NUM_QUEUES; other++) begin
        same_core[q][other] = head_core[other] == head_core_if_held[q];
      end
      held_granted[q] = |(grant & same_core[q]);
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      if (pop[q]) begin
        head_credit[q] <= popped_eligible[q];
      end else begin
        head_credit[q] <= held_granted[q] ? held_taken[q] : held_kept[q];
      end
    end
  end

  amu_dispatch_arbiter #(
    .WIDTH (NUM_QUEUES)
  ) u_arbiter (
    .clk       (clk),
    .reset     (reset),
    .request   (request),
    .grant     (grant),
    .grant_any (grant_any)
  );

  assign pop = grant;

  // granted head
  logic [NUM_QUEUES-1:0][15:0] head_seq_next;
  logic [NUM_QUEUES-1:0][7:0]  head_extent;
  logic [8:0]                  granted_source;
  logic [15:0]                 granted_seq;
  logic [15:0]                 granted_seq_next;
  logic [7:0]                  granted_length;
  logic [7:0]                  granted_extent;
  logic [22:0]                 granted_handler_addr;
  logic [7:0]                  granted_handler_id;
  logic [3:0]                  granted_core;
  logic [3:0]                  granted_slot;
  logic                        granted_start_bank;

  // the extent (length + 7) gives the last beat in bits 7:5 and its last byte in bits 4:0
  always_comb begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      head_seq_next[q] = head_seq[q] + 16'd1;
      head_extent[q]   = head_length[q] + 8'd7;
    end
  end

  always_comb begin
    granted_source       = '0;
    granted_seq          = '0;
    granted_seq_next     = '0;
    granted_length       = '0;
    granted_extent       = '0;
    granted_handler_addr = '0;
    granted_handler_id   = '0;
    granted_core         = '0;
    granted_slot         = '0;
    granted_start_bank   = '0;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      granted_source       = granted_source | ({9{grant[q]}} & head_source[q]);
      granted_seq          = granted_seq | ({16{grant[q]}} & head_seq[q]);
      granted_seq_next     = granted_seq_next | ({16{grant[q]}} & head_seq_next[q]);
      granted_length       = granted_length | ({8{grant[q]}} & head_length[q]);
      granted_extent       = granted_extent | ({8{grant[q]}} & head_extent[q]);
      granted_handler_addr = granted_handler_addr | ({23{grant[q]}} & head_handler_addr[q]);
      granted_handler_id   = granted_handler_id | ({8{grant[q]}} & head_handler_id[q]);
      granted_core         = granted_core | ({4{grant[q]}} & head_core[q]);
      granted_slot         = granted_slot | ({4{grant[q]}} & head_slot[q]);
      granted_start_bank   = granted_start_bank | (grant[q] & head_start_bank[q]);
    end
  end

  always_comb begin
    for (int c = 0; c < 16; c++) begin
      grant_core[c] = 1'b0;
      for (int q = 0; q < NUM_QUEUES; q++) begin
        grant_core[c] = grant_core[c] | (grant[q] && head_core[q] == 4'(c));
      end
    end
  end

  // the release broadcast is registered, which takes the 64-entry compare out of the grant loop. each queue
  // adds its head's match to head_ready in the same cycle, so the next message of a source can still be
  // granted in the next cycle. the heads get a copy of their own, which keeps the load of the entries and
  // the ordering unit off that loop.
  always_ff @(posedge clk) begin
    if (reset) begin
      release_valid      <= 1'b0;
      head_release_valid <= 1'b0;
    end else begin
      release_valid      <= grant_any;
      head_release_valid <= grant_any;
    end
  end

  always_ff @(posedge clk) begin
    release_source      <= granted_source;
    release_seq         <= granted_seq_next;
    head_release_source <= granted_source;
    head_release_seq    <= granted_seq_next[6:0];
  end

  // read engine for the beats after the first
  logic [NUM_QUEUES-1:0] engine_queue;
  logic [3:0]            engine_slot;
  logic                  engine_start;
  logic [2:0]            engine_beat;
  logic [2:0]            engine_last;
  logic [4:0]            engine_keep;
  logic [3:0]            engine_core;
  logic                  engine_bank;
  logic                  engine_blocked;
  logic                  engine_issue;
  logic                  engine_final;

  assign engine_bank    = engine_start ^ engine_beat[0];
  assign engine_blocked = |(engine_queue & write_next_hit) && wr_next_bank == engine_bank;
  assign engine_issue   = engine_busy && !engine_blocked && space;
  assign engine_final   = engine_beat == engine_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      engine_busy <= 1'b0;
    end else if (grant_any) begin
      engine_busy <= granted_extent[7:5] != 3'd0;
    end else if (engine_issue && engine_final) begin
      engine_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (grant_any) begin
      engine_queue <= grant;
      engine_slot  <= granted_slot;
      engine_start <= granted_start_bank;
      engine_beat  <= 3'd1;
      engine_last  <= granted_extent[7:5];
      engine_keep  <= granted_extent[4:0];
      engine_core  <= granted_core;
    end else if (engine_issue) begin
      engine_beat <= engine_beat + 3'd1;
    end
  end

  // read request, presented to the bank pairs in the next cycle
  logic        read_first;
  logic        read_last;
  logic [4:0]  read_keep;
  logic [3:0]  read_core;
  logic [63:0] read_descriptor;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= '0;
    end else begin
      read_valid <= grant | ({NUM_QUEUES{engine_issue}} & engine_queue);
    end
  end

  always_ff @(posedge clk) begin
    if (grant_any) begin
      read_bank  <= granted_start_bank;
      read_row   <= {granted_slot, 2'b00};
      read_first <= 1'b1;
      read_last  <= granted_extent[7:5] == 3'd0;
      read_keep  <= granted_extent[7:5] == 3'd0 ? granted_extent[4:0] : 5'd31;
      read_core  <= granted_core;
    end else begin
      read_bank  <= engine_bank;
      read_row   <= {engine_slot, engine_beat[2:1]};
      read_first <= 1'b0;
      read_last  <= engine_final;
      read_keep  <= engine_final ? engine_keep : 5'd31;
      read_core  <= engine_core;
    end
  end

  // descriptor stages have no enable, since each holds the granted descriptor in exactly the cycle in
  // which the first beat reaches that stage
  always_ff @(posedge clk) begin
    read_descriptor <= {granted_handler_id, granted_seq, granted_length, granted_source, granted_handler_addr};
  end

  // the slot is free once its last read is presented
  assign free_valid = read_valid & {NUM_QUEUES{read_last}};
  assign free_slot  = read_row[5:2];

  // bank stage
  logic                  bank_valid;
  logic [NUM_QUEUES-1:0] bank_queue;
  logic                  bank_first;
  logic                  bank_last;
  logic [4:0]            bank_keep;
  logic [3:0]            bank_core;
  logic [63:0]           bank_descriptor;

  always_ff @(posedge clk) begin
    if (reset) begin
      bank_valid <= 1'b0;
    end else begin
      bank_valid <= |read_valid;
    end
  end

  always_ff @(posedge clk) begin
    bank_queue <= read_valid;
    bank_first <= read_first;
    bank_last  <= read_last;
    bank_keep  <= read_keep;
    bank_core  <= read_core;
  end

  always_ff @(posedge clk) begin
    bank_descriptor <= read_descriptor;
  end

  // bank pair register stage
  logic                  pair_valid;
  logic [NUM_QUEUES-1:0] pair_queue;
  logic                  pair_first;
  logic                  pair_last;
  logic [4:0]            pair_keep;
  logic [3:0]            pair_core;
  logic [63:0]           pair_descriptor;
  logic [255:0]          pair_data;
  logic [255:0]          beat_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= bank_valid;
    end
  end

  always_ff @(posedge clk) begin
    pair_queue <= bank_queue;
    pair_first <= bank_first;
    pair_last  <= bank_last;
    pair_keep  <= bank_keep;
    pair_core  <= bank_core;
  end

  always_ff @(posedge clk) begin
    pair_descriptor <= bank_descriptor;
  end

  always_comb begin
    pair_data = '0;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      pair_data = pair_data | ({256{pair_queue[q]}} & read_data[q]);
    end
  end

  // descriptor over the stored header
  assign beat_data = pair_first ? {pair_data[255:64], pair_descriptor} : pair_data;

  amu_dispatch_output u_output (
    .clk        (clk),
    .core_reset (core_reset),
    .reset      (reset),
    .scan_en    (scan_en),
    .reserve    (grant_any || engine_issue),
    .space      (space),
    .beat_valid (pair_valid),
    .beat_data  (beat_data),
    .beat_keep  (pair_keep),
    .beat_dest  (pair_core),
    .beat_last  (pair_last),
    .dsp_tdata  (dsp_tdata),
    .dsp_tkeep  (dsp_tkeep),
    .dsp_tdest  (dsp_tdest),
    .dsp_tlast  (dsp_tlast),
    .dsp_tvalid (dsp_tvalid),
    .dsp_tready (dsp_tready)
  );

  // invariants
  assert property (@(posedge clk) disable iff (reset !== 1'b0) $onehot0(grant));
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(grant_any && engine_busy));
  assert property (@(posedge clk) disable iff (reset !== 1'b0) $onehot0(read_valid));

endmodule
