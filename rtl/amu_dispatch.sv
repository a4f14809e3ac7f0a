module amu_dispatch #(
  parameter int NUM_QUEUES = 8
) (
  input  logic                         clk,
  input  logic                         rst_core_n,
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
  input  logic [NUM_QUEUES-1:0]        write_pending,
  output logic                         want_valid,
  output logic [3:0]                   want_queue,
  output logic                         want_bank,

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
    .rst_core_n         (rst_core_n),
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
  logic                  engine_on_last;
  logic                  engine_plain;
  logic                  engine_defer;
  logic                  late_valid;
  logic                  space;
  logic                  grant_enable;
  logic [NUM_QUEUES-1:0] head_credit;
  logic [NUM_QUEUES-1:0] request;
  logic [NUM_QUEUES-1:0] grant;
  logic                  grant_any;

  // the next message may be granted while the engine has one beat left to read, its first beat included.
  // a grant does not look at the next bank write, since a first read that would meet one is left to the
  // engine, but a head with a beat still in the write buffer waits.
  assign grant_enable = (!engine_busy || engine_on_last) && !late_valid && space;

  always_comb begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      request[q] = head_valid[q] && head_ready[q] && head_credit[q] && !write_pending[q] && grant_enable;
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
  logic [NUM_QUEUES-1:0]       head_start_written;
  logic [NUM_QUEUES-1:0]       head_read_first;
  logic [NUM_QUEUES-1:0]       head_read_second;
  logic [NUM_QUEUES-1:0]       head_read_bank;
  logic [NUM_QUEUES-1:0]       head_read_last;
  logic [NUM_QUEUES-1:0][4:0]  head_read_keep;
  logic [8:0]                  granted_source;
  logic [15:0]                 granted_seq;
  logic [15:0]                 granted_seq_next;
  logic [7:0]                  granted_length;
  logic [7:0]                  granted_extent;
  logic [22:0]                 granted_handler_addr;
  logic [7:0]                  granted_handler_id;
  logic [3:0]                  granted_core;
  logic [3:0]                  granted_slot;
  logic [3:0]                  granted_queue;
  logic                        granted_start_bank;
  logic                        granted_read_first;
  logic                        granted_read_second;
  logic                        granted_read_bank;
  logic                        granted_read_last;
  logic [4:0]                  granted_read_keep;

  // the extent (length + 7) gives the last beat in bits 7:5 and its last byte in bits 4:0
  always_comb begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      head_seq_next[q] = head_seq[q] + 16'd1;
      head_extent[q]   = head_length[q] + 8'd7;
    end
  end

  // read at the grant, worked out ahead of it: the first beat, or the second beat early when the first
  // meets the next write and the engine is idle, or none
  always_comb begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      head_start_written[q] = wr_next_valid && wr_next_queue == 4'(q) && wr_next_bank == head_start_bank[q];
      head_read_first[q]    = !head_start_written[q] && !engine_defer;
      head_read_second[q]   = head_start_written[q] && !engine_busy && head_extent[q][7:5] != 3'd0;
      head_read_bank[q]     = head_start_bank[q] ^ head_start_written[q];
      head_read_last[q]     = head_extent[q][7:5] == {2'b00, head_start_written[q]};
      head_read_keep[q]     = head_read_last[q] ? head_extent[q][4:0] : 5'd31;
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
    granted_queue        = '0;
    granted_start_bank   = '0;
    granted_read_first   = '0;
    granted_read_second  = '0;
    granted_read_bank    = '0;
    granted_read_last    = '0;
    granted_read_keep    = '0;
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
      granted_queue        = granted_queue | ({4{grant[q]}} & 4'(q));
      granted_start_bank   = granted_start_bank | (grant[q] & head_start_bank[q]);
      granted_read_first   = granted_read_first | (grant[q] & head_read_first[q]);
      granted_read_second  = granted_read_second | (grant[q] & head_read_second[q]);
      granted_read_bank    = granted_read_bank | (grant[q] & head_read_bank[q]);
      granted_read_last    = granted_read_last | (grant[q] & head_read_last[q]);
      granted_read_keep    = granted_read_keep | ({5{grant[q]}} & head_read_keep[q]);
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

  // read engine
  // the engine reads the beats that the grant did not. when its lowest unread beat meets the next write,
  // the beat after it is read early from the other bank, and the output puts the two back in order. the
  // lowest beat is read next, so at most one beat is out of order.
  logic [3:0]            engine_queue;
  logic [3:0]            engine_slot;
  logic                  engine_start;
  logic [2:0]            engine_beat;
  logic                  engine_early;
  logic [2:0]            engine_last;
  logic [4:0]            engine_keep;
  logic [3:0]            engine_core;
  logic [NUM_QUEUES-1:0] engine_select;
  logic [2:0]            engine_beat_next;
  logic [2:0]            engine_top;
  logic                  engine_bank;
  logic                  engine_low_last;
  logic                  engine_next_last;
  logic [4:0]            engine_low_keep;
  logic [4:0]            engine_next_keep;
  logic                  engine_may_issue;
  logic                  engine_blocked;
  logic                  engine_read_early;
  logic                  engine_issue;
  logic                  engine_final;
  logic                  engine_read_first;
  logic                  grant_read;

  assign engine_beat_next = engine_beat + 3'd1;
  assign engine_top       = engine_early ? engine_beat_next : engine_beat;
  assign engine_bank      = engine_start ^ engine_beat[0];
  assign engine_low_last  = engine_beat == engine_last;
  assign engine_next_last = engine_beat_next == engine_last;
  assign engine_low_keep  = engine_low_last ? engine_keep : 5'd31;
  assign engine_next_keep = engine_next_last ? engine_keep : 5'd31;

  // the write compare comes late in the cycle, so it only selects between outcomes formed without it
  assign engine_may_issue  = engine_busy && !late_valid && space;
  assign engine_blocked    = wr_next_valid && wr_next_queue == engine_queue && wr_next_bank == engine_bank;
  assign engine_read_early = engine_blocked && !engine_early && !engine_low_last;
  assign engine_issue      = engine_may_issue && (!engine_blocked || engine_read_early);
  assign engine_final      = !engine_blocked && (engine_early ? engine_next_last : engine_low_last);
  assign engine_read_first = engine_issue && !engine_read_early && engine_beat == 3'd0;

  always_comb begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      engine_select[q] = engine_queue == 4'(q);
    end
  end

  // a grant while the engine has one beat left leaves its first read to the engine, which reads its own
  // beat in that cycle or moves it to the late register. only a blocked last beat behind beat 0 read in
  // order lets the grant read at once, as that beat and no other is then out of order.
  assign engine_plain = !engine_early && engine_beat != 3'd0;
  assign engine_defer = engine_busy && (!engine_blocked || !engine_plain);
  assign grant_read   = granted_read_first || granted_read_second;

  always_ff @(posedge clk) begin
    if (reset) begin
      engine_busy <= 1'b0;
    end else if (grant_any) begin
      engine_busy <= !granted_read_first || granted_extent[7:5] != 3'd0;
    end else if (engine_issue && engine_final) begin
      engine_busy <= 1'b0;
    end
  end

  // one beat left to read, registered to keep the beat compare out of the grant loop
  always_ff @(posedge clk) begin
    if (reset) begin
      engine_on_last <= 1'b0;
    end else if (grant_any) begin
      engine_on_last <= granted_extent[7:5] == {2'b00, grant_read};
    end else if (engine_issue) begin
      engine_on_last <= engine_read_early ? engine_next_last : engine_top + 3'd1 == engine_last;
    end
  end

  always_ff @(posedge clk) begin
    if (grant_any) begin
      engine_queue <= granted_queue;
      engine_slot  <= granted_slot;
      engine_start <= granted_start_bank;
      engine_beat  <= {2'b00, granted_read_first};
      engine_early <= granted_read_second;
      engine_last  <= granted_extent[7:5];
      engine_keep  <= granted_extent[4:0];
      engine_core  <= granted_core;
    end else if (engine_issue) begin
      if (engine_read_early) begin
        engine_early <= 1'b1;
      end else begin
        engine_beat  <= engine_top + 3'd1;
        engine_early <= 1'b0;
      end
    end
  end

  // late beat
  // when the engine's remaining beat meets the next write, a grant moves it here, and it is read before
  // anything else. the grant's first beat, if read, is then early.
  logic [3:0]            late_queue;
  logic                  late_bank;
  logic [5:0]            late_row;
  logic                  late_first;
  logic                  late_last;
  logic [4:0]            late_keep;
  logic [3:0]            late_core;
  logic                  late_blocked;
  logic                  late_issue;
  logic [NUM_QUEUES-1:0] late_select;

  assign late_blocked = wr_next_valid && wr_next_queue == late_queue && wr_next_bank == late_bank;
  assign late_issue   = late_valid && !late_blocked && space;

  always_comb begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      late_select[q] = late_queue == 4'(q);
    end
  end

  // wanted bank
  // the write buffer holds back a write to the bank of a read that has no other beat to take: the late beat,
  // or the lowest unread beat once a beat is read early or the lowest is the last
  assign want_valid = late_valid || (engine_busy && (engine_early || engine_low_last));
  assign want_queue = late_valid ? late_queue : engine_queue;
  assign want_bank  = late_valid ? late_bank : engine_bank;

  always_ff @(posedge clk) begin
    if (reset) begin
      late_valid <= 1'b0;
    end else if (grant_any) begin
      late_valid <= engine_busy && engine_blocked;
    end else if (late_issue) begin
      late_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (grant_any) begin
      late_queue <= engine_queue;
      late_bank  <= engine_bank;
      late_row   <= {engine_slot, engine_beat[2:1]};
      late_first <= engine_beat == 3'd0;
      late_last  <= engine_low_last;
      late_keep  <= engine_low_keep;
      late_core  <= engine_core;
    end
  end

  // read request, presented to the bank pairs in the next cycle
  logic        read_first;
  logic        read_early;
  logic        read_last;
  logic        read_final;
  logic [4:0]  read_keep;
  logic [3:0]  read_core;
  logic [63:0] read_descriptor;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= '0;
    end else begin
      read_valid <= (grant & (head_read_first | head_read_second)) |
                    ({NUM_QUEUES{engine_issue}} & engine_select) |
                    ({NUM_QUEUES{late_issue}} & late_select);
    end
  end

  always_ff @(posedge clk) begin
    if (grant_any && !engine_defer) begin
      read_bank  <= granted_read_bank;
      read_row   <= {granted_slot, 2'b00};
      read_first <= granted_read_first;
      read_early <= granted_read_second || engine_busy;
      read_last  <= granted_read_last;
      read_final <= granted_extent[7:5] == 3'd0;
      read_keep  <= granted_read_keep;
      read_core  <= granted_core;
    end else if (late_valid) begin
      read_bank  <= late_bank;
      read_row   <= late_row;
      read_first <= late_first;
      read_early <= 1'b0;
      read_last  <= late_last;
      read_final <= 1'b1;
      read_keep  <= late_keep;
      read_core  <= late_core;
    end else begin
      read_bank  <= engine_bank ^ engine_blocked;
      read_row   <= {engine_slot, engine_blocked ? engine_beat_next[2:1] : engine_beat[2:1]};
      read_first <= !engine_blocked && engine_beat == 3'd0;
      read_early <= engine_blocked;
      read_last  <= engine_blocked ? engine_next_last : engine_low_last;
      read_final <= engine_final;
      read_keep  <= engine_blocked ? engine_next_keep : engine_low_keep;
      read_core  <= engine_core;
    end
  end

  // descriptors
  // the engine keeps the granted descriptor until its first beat is read, and the read stage takes it
  // with that read, so that a grant in the same cycle does not replace it. while the engine holds an
  // unread first beat, the only first read can be its own, also from the late register. the stages after
  // the read stage have no enable, since each holds the descriptor in exactly the cycle in which the
  // first beat reaches that stage.
  logic [63:0] granted_descriptor;
  logic [63:0] engine_descriptor;
  logic        engine_first_unread;

  assign granted_descriptor  = {granted_handler_id, granted_seq, granted_length, granted_source, granted_handler_addr};
  assign engine_first_unread = engine_busy && engine_beat == 3'd0;

  always_ff @(posedge clk) begin
    if (grant_any) begin
      engine_descriptor <= granted_descriptor;
    end
  end

  always_ff @(posedge clk) begin
    if (grant_any || engine_read_first) begin
      read_descriptor <= engine_first_unread ? engine_descriptor : granted_descriptor;
    end
  end

  // the slot is free once the last read of its message is presented
  assign free_valid = read_valid & {NUM_QUEUES{read_final}};
  assign free_slot  = read_row[5:2];

  // bank stage
  logic                  bank_valid;
  logic [NUM_QUEUES-1:0] bank_queue;
  logic                  bank_first;
  logic                  bank_early;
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
    bank_early <= read_early;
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
  logic                  pair_early;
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
    pair_early <= bank_early;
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
    .rst_core_n (rst_core_n),
    .core_reset (core_reset),
    .reset      (reset),
    .scan_en    (scan_en),
    .reserve    ((grant_any && grant_read) || engine_issue || late_issue),
    .space      (space),
    .beat_valid (pair_valid),
    .beat_early (pair_early),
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

  // invariants, held off by the reset pin until the reset tree has reached this unit
  assert property (@(posedge clk) disable iff (rst_core_n !== 1'b1 || reset !== 1'b0) $onehot0(grant));
  assert property (@(posedge clk) disable iff (rst_core_n !== 1'b1 || reset !== 1'b0)
    !(grant_any && engine_busy && !engine_on_last));
  assert property (@(posedge clk) disable iff (rst_core_n !== 1'b1 || reset !== 1'b0) !(grant_read && engine_issue));
  assert property (@(posedge clk) disable iff (rst_core_n !== 1'b1 || reset !== 1'b0)
                   engine_busy |-> engine_on_last == (engine_early ? engine_next_last : engine_low_last));
  assert property (@(posedge clk) disable iff (rst_core_n !== 1'b1 || reset !== 1'b0) !(grant_any && late_valid));
  assert property (@(posedge clk) disable iff (rst_core_n !== 1'b1 || reset !== 1'b0) !(engine_issue && late_valid));
  assert property (@(posedge clk) disable iff (rst_core_n !== 1'b1 || reset !== 1'b0) $onehot0(read_valid));

endmodule
