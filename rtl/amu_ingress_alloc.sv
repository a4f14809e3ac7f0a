module amu_ingress_alloc #(
  parameter int NUM_QUEUES = 8
) (
  input  logic                    clk,
  input  logic                    rst_core_n,
  input  logic                    reset,

  input  logic                    op_candidate,
  input  logic                    op_push,
  input  logic                    op_header_valid,
  input  logic                    op_header_lookup,
  input  logic                    op_header_no_alloc,
  input  logic                    op_header_err_length,
  input  logic                    op_header_err_source,
  input  logic [1:0]              op_header_context,
  input  logic [7:0]              op_header_handler,
  input  logic [7:0]              op_header_length,
  input  logic                    op_header_beats_odd,
  input  logic                    op_write_valid,
  input  logic                    op_write_truncate,
  input  logic                    op_write_last,
  input  logic                    op_write_new,
  input  logic                    op_write_orphan,
  input  logic [1:0]              op_write_age,
  input  logic [1:0]              op_write_context,
  input  logic [8:0]              op_write_source,
  input  logic [255:0]            op_write_data,
  output logic                    op_room,

  input  logic [31:0]             lookup_entry,

  input  logic [NUM_QUEUES-1:0]   q_slot_avail,
  input  logic [NUM_QUEUES-1:0]   q_fifo_avail,
  input  logic [4*NUM_QUEUES-1:0] q_slot_next,
  input  logic [NUM_QUEUES-1:0]   q_start_bank,
  output logic                    alloc_valid,
  output logic [3:0]              alloc_queue,
  output logic                    alloc_beats_odd,
  output logic                    drop_valid,
  output logic [3:0]              drop_queue,
  output logic [3:0]              drop_slot,

  output logic                    ord_rd_valid,
  output logic [8:0]              ord_rd_source,
  output logic                    ord_commit,
  output logic [3:0]              commit_queue,
  output logic                    cmp_valid,
  output logic [3:0]              cmp_queue,
  output logic [3:0]              cmp_slot,
  output logic                    cmp_start_bank,
  output logic [7:0]              cmp_length,
  output logic [22:0]             cmp_handler_addr,
  output logic [7:0]              cmp_handler_id,
  output logic [3:0]              cmp_core,

  output logic                    wr_next_valid,
  output logic [3:0]              wr_next_queue,
  output logic                    wr_next_bank,
  output logic [5:0]              wr_next_row,
  output logic [255:0]            wr_next_data,

  output logic                    err_length,
  output logic                    err_source,
  output logic                    err_handler,
  output logic                    err_truncated
);

  typedef struct packed {
    logic         header_valid;
    logic         header_lookup;
    logic         header_no_alloc;
    logic         header_err_length;
    logic         header_err_source;
    logic [1:0]   header_context;
    logic [7:0]   header_handler;
    logic [7:0]   header_length;
    logic         header_beats_odd;
    logic         write_valid;
    logic         write_truncate;
    logic         write_last;
    logic         write_new;
    logic         write_orphan;
    logic [1:0]   write_age;
    logic [1:0]   write_context;
    logic [8:0]   write_source;
    logic [255:0] write_data;
  } operation_t;

  operation_t incoming;

  assign incoming.header_valid      = op_header_valid;
  assign incoming.header_lookup     = op_header_lookup;
  assign incoming.header_no_alloc   = op_header_no_alloc;
  assign incoming.header_err_length = op_header_err_length;
  assign incoming.header_err_source = op_header_err_source;
  assign incoming.header_context    = op_header_context;
  assign incoming.header_handler    = op_header_handler;
  assign incoming.header_length     = op_header_length;
  assign incoming.header_beats_odd  = op_header_beats_odd;
  assign incoming.write_valid       = op_write_valid;
  assign incoming.write_truncate    = op_write_truncate;
  assign incoming.write_last        = op_write_last;
  assign incoming.write_new         = op_write_new;
  assign incoming.write_orphan      = op_write_orphan;
  assign incoming.write_age         = op_write_age;
  assign incoming.write_context     = op_write_context;
  assign incoming.write_source      = op_write_source;
  assign incoming.write_data        = op_write_data;

  // operation queue of two entries
  logic        head_valid;
  operation_t  head;
  logic [31:0] head_entry;
  logic        head_fresh;
  logic        head_has_read;
  logic        skid_valid;
  operation_t  skid;
  logic [31:0] skid_entry;
  logic        skid_fresh;

  assign op_room = ~(head_valid & skid_valid);

  // table entry of the head
  logic [31:0] entry;
  logic [3:0]  entry_queue;
  logic        entry_ok;
  logic        slot_available;
  logic [3:0]  slot_offered;
  logic        bank_offered;

  assign entry       = head_fresh ? lookup_entry : head_entry;
  assign entry_queue = entry[30:27];
  assign entry_ok    = entry[31] && ({28'd0, entry_queue} < 32'(NUM_QUEUES));

  always_comb begin
    slot_available = 1'b0;
    slot_offered   = '0;
    bank_offered   = 1'b0;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      if (entry_queue == 4'(q)) begin
        slot_available = q_slot_avail[q];
        slot_offered   = q_slot_next[4*q +: 4];
        bank_offered   = q_start_bank[q];
      end
    end
  end

  // ordering reads
  logic head_need_read;
  logic skid_need_read;
  logic push_need_read;
  logic head_reread;
  logic read_skid;
  logic read_push;

  assign head_need_read = head_valid & head.write_valid & ~head.write_truncate & head.write_last;
  assign skid_need_read = skid_valid & skid.write_valid & ~skid.write_truncate & skid.write_last;
  // the read for an incoming operation is made before its write is known to end a message
  assign push_need_read = op_candidate;
  assign head_reread    = head_need_read & ~head_has_read;
  assign read_skid      = ~head_reread & skid_need_read;
  assign read_push      = ~head_reread & ~skid_valid & push_need_read;

  assign ord_rd_valid  = head_reread | read_skid | read_push;
  assign ord_rd_source = head_reread ? head.write_source : (read_skid ? skid.write_source : op_write_source);

  // the head proceeds once its slot is offered and its ordering read was in the last cycle
  logic header_alloc;
  logic proceed;

  assign header_alloc = head.header_valid & head.header_lookup & ~head.header_no_alloc & entry_ok;

  // message state of each context
  logic [3:0]  message_alloc;
  logic [3:0]  message_dropped;
  logic [3:0]  message_queue     [0:3];
  logic [3:0]  message_slot      [0:3];
  logic [3:0]  message_start;
  logic [2:0]  message_beat      [0:3];
  logic [3:0]  message_core      [0:3];
  logic [22:0] message_addr      [0:3];
  logic [7:0]  message_handler   [0:3];
  logic [7:0]  message_length    [0:3];

  // states of each context's messages before its last header, newest first, for writes that those
  // headers passed
  localparam int OLDER = 3;

  logic [3:0]  older_alloc   [0:OLDER-1];
  logic [3:0]  older_dropped [0:OLDER-1];
  logic [3:0]  older_queue   [0:OLDER-1][0:3];
  logic [3:0]  older_slot    [0:OLDER-1][0:3];
  logic [3:0]  older_start   [0:OLDER-1];
  logic [2:0]  older_beat    [0:OLDER-1][0:3];
  logic [3:0]  older_core    [0:OLDER-1][0:3];
  logic [22:0] older_addr    [0:OLDER-1][0:3];
  logic [7:0]  older_handler [0:OLDER-1][0:3];
  logic [7:0]  older_length  [0:OLDER-1][0:3];

  logic        item_alloc;
  logic        item_dropped;
  logic [3:0]  item_queue;
  logic [3:0]  item_slot;
  logic        item_start;
  logic [2:0]  item_beat;
  logic [3:0]  item_core;
  logic [22:0] item_addr;
  logic [7:0]  item_handler;
  logic [7:0]  item_length;
  logic [1:0]  item_context;
  logic [1:0]  item_age;

  assign item_context = head.write_context;
  assign item_age     = head.write_age;

  always_comb begin
    item_alloc   = message_alloc[item_context];
    item_dropped = message_dropped[item_context];
    item_queue   = message_queue[item_context];
    item_slot    = message_slot[item_context];
    item_start   = message_start[item_context];
    item_beat    = message_beat[item_context];
    item_core    = message_core[item_context];
    item_addr    = message_addr[item_context];
    item_handler = message_handler[item_context];
    item_length  = message_length[item_context];
    for (int k = 0; k < OLDER; k++) begin
      if (item_age == 2'(k + 1)) begin
        item_alloc   = older_alloc[k][item_context];
        item_dropped = older_dropped[k][item_context];
        item_queue   = older_queue[k][item_context];
        item_slot    = older_slot[k][item_context];
        item_start   = older_start[k][item_context];
        item_beat    = older_beat[k][item_context];
        item_core    = older_core[k][item_context];
        item_addr    = older_addr[k][item_context];
        item_handler = older_handler[k][item_context];
        item_length  = older_length[k][item_context];
      end
    end
    if (head.write_new) begin
      item_alloc   = header_alloc;
      item_dropped = ~entry_ok;
      item_queue   = entry_queue;
      item_slot    = slot_offered;
      item_start   = bank_offered;
      item_beat    = '0;
      item_core    = entry[26:23];
      item_addr    = entry[22:0];
      item_handler = head.header_handler;
      item_length  = head.header_length;
    end
  end

  // a message's last write takes a fifo entry of its queue, and waits while none is free
  logic fifo_available_new;
  logic fifo_available_held;
  logic commit_wanted;
  logic fifo_available;

  always_comb begin
    fifo_available_new  = 1'b0;
    fifo_available_held = 1'b0;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      if (entry_queue == 4'(q)) begin
        fifo_available_new = q_fifo_avail[q];
      end
      if (item_queue == 4'(q)) begin
        fifo_available_held = q_fifo_avail[q];
      end
    end
  end

  assign commit_wanted  = head.write_valid & ~head.write_truncate & head.write_last & item_alloc;
  assign fifo_available = head.write_new ? fifo_available_new : fifo_available_held;
  assign proceed        = head_valid & (~header_alloc | slot_available) & (~head_need_read | head_has_read)
                        & (~commit_wanted | fifo_available);

  logic write_data_now;
  logic commit;
  logic truncate_count;
  logic truncate_drop;

  assign write_data_now = proceed & head.write_valid & ~head.write_truncate & item_alloc;
  assign commit         = write_data_now & head.write_last;
  assign truncate_count = proceed & head.write_valid & head.write_truncate & (head.write_orphan | ~item_dropped);
  assign truncate_drop  = proceed & head.write_valid & head.write_truncate & ~head.write_orphan & item_alloc;

  assign alloc_valid     = proceed & header_alloc;
  assign alloc_queue     = entry_queue;
  assign alloc_beats_odd = head.header_beats_odd;
  assign ord_commit      = commit;
  assign commit_queue    = item_queue;

  // queue moves
  logic head_free;

  assign head_free = ~head_valid | proceed;

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (head_free) begin
      head_valid <= skid_valid | op_push;
      skid_valid <= 1'b0;
    end else if (op_push) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (head_free) begin
      if (skid_valid) begin
        head          <= skid;
        head_entry    <= skid_fresh ? lookup_entry : skid_entry;
        head_fresh    <= 1'b0;
        head_has_read <= read_skid;
      end else begin
        head          <= incoming;
        head_fresh    <= 1'b1;
        head_has_read <= read_push;
      end
    end else begin
      head_entry    <= entry;
      head_fresh    <= 1'b0;
      head_has_read <= head_reread;
    end
  end

  always_ff @(posedge clk) begin
    if (~head_free & op_push) begin
      skid       <= incoming;
      skid_fresh <= 1'b1;
    end else begin
      skid_entry <= skid_fresh ? lookup_entry : skid_entry;
      skid_fresh <= 1'b0;
    end
  end

  // message state, replaced by each looked-up header
  always_ff @(posedge clk) begin
    if (reset) begin
      message_alloc   <= '0;
      message_dropped <= '0;
    end else if (proceed & head.header_valid & head.header_lookup) begin
      message_alloc[head.header_context]   <= header_alloc;
      message_dropped[head.header_context] <= ~entry_ok;
    end
  end

  always_ff @(posedge clk) begin
    if (proceed & head.header_valid & head.header_lookup) begin
      message_queue[head.header_context]   <= entry_queue;
      message_slot[head.header_context]    <= slot_offered;
      message_start[head.header_context]   <= bank_offered;
      message_core[head.header_context]    <= entry[26:23];
      message_addr[head.header_context]    <= entry[22:0];
      message_handler[head.header_context] <= head.header_handler;
      message_length[head.header_context]  <= head.header_length;
    end
  end

  // A header shifts its context's states down by one, and the write that shares its operation was aged
  // before the shift, so its beat count lands one state further down.
  logic header_shift;
  logic write_beat;
  logic write_shifted;
  logic [2:0] write_beat_next;

  assign header_shift    = proceed & head.header_valid & head.header_lookup;
  assign write_beat      = write_data_now & ~head.write_new;
  assign write_shifted   = header_shift & (head.header_context == item_context);
  assign write_beat_next = item_beat + 3'd1;

  always_ff @(posedge clk) begin
    if (header_shift) begin
      message_beat[head.header_context] <= '0;
    end
    if (write_data_now & (head.write_new | (~write_shifted & (item_age == 2'd0)))) begin
      message_beat[item_context] <= write_beat_next;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int k = 0; k < OLDER; k++) begin
        older_alloc[k]   <= '0;
        older_dropped[k] <= '0;
      end
    end else if (header_shift) begin
      older_alloc[0][head.header_context]   <= message_alloc[head.header_context];
      older_dropped[0][head.header_context] <= message_dropped[head.header_context];
      for (int k = 1; k < OLDER; k++) begin
        older_alloc[k][head.header_context]   <= older_alloc[k-1][head.header_context];
        older_dropped[k][head.header_context] <= older_dropped[k-1][head.header_context];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (header_shift) begin
      older_queue[0][head.header_context]   <= message_queue[head.header_context];
      older_slot[0][head.header_context]    <= message_slot[head.header_context];
      older_start[0][head.header_context]   <= message_start[head.header_context];
      older_beat[0][head.header_context]    <= message_beat[head.header_context];
      older_core[0][head.header_context]    <= message_core[head.header_context];
      older_addr[0][head.header_context]    <= message_addr[head.header_context];
      older_handler[0][head.header_context] <= message_handler[head.header_context];
      older_length[0][head.header_context]  <= message_length[head.header_context];
      for (int k = 1; k < OLDER; k++) begin
        older_queue[k][head.header_context]   <= older_queue[k-1][head.header_context];
        older_slot[k][head.header_context]    <= older_slot[k-1][head.header_context];
        older_start[k][head.header_context]   <= older_start[k-1][head.header_context];
        older_beat[k][head.header_context]    <= older_beat[k-1][head.header_context];
        older_core[k][head.header_context]    <= older_core[k-1][head.header_context];
        older_addr[k][head.header_context]    <= older_addr[k-1][head.header_context];
        older_handler[k][head.header_context] <= older_handler[k-1][head.header_context];
        older_length[k][head.header_context]  <= older_length[k-1][head.header_context];
      end
    end
    for (int k = 0; k < OLDER; k++) begin
      if (write_beat & (write_shifted ? (item_age == 2'(k)) : (item_age == 2'(k + 1)))) begin
        older_beat[k][item_context] <= write_beat_next;
      end
    end
  end

  // completion record
  always_ff @(posedge clk) begin
    if (reset) begin
      cmp_valid <= 1'b0;
    end else begin
      cmp_valid <= commit;
    end
  end

  always_ff @(posedge clk) begin
    if (commit) begin
      cmp_queue        <= item_queue;
      cmp_slot         <= item_slot;
      cmp_start_bank   <= item_start;
      cmp_length       <= item_length;
      cmp_handler_addr <= item_addr;
      cmp_handler_id   <= item_handler;
      cmp_core         <= item_core;
    end
  end

  // slot release of a cut message
  always_ff @(posedge clk) begin
    if (reset) begin
      drop_valid <= 1'b0;
    end else begin
      drop_valid <= truncate_drop;
    end
  end

  always_ff @(posedge clk) begin
    if (truncate_drop) begin
      drop_queue <= item_queue;
      drop_slot  <= item_slot;
    end
  end

  // write stage A, ahead of the write buffer
  always_ff @(posedge clk) begin
    if (reset) begin
      wr_next_valid <= 1'b0;
    end else begin
      wr_next_valid <= write_data_now;
    end
  end

  always_ff @(posedge clk) begin
    wr_next_queue <= item_queue;
    wr_next_bank  <= item_start ^ item_beat[0];
    wr_next_row   <= {item_slot, item_beat[2:1]};
    wr_next_data  <= head.write_data;
  end

  // error pulses
  always_ff @(posedge clk) begin
    if (reset) begin
      err_length    <= 1'b0;
      err_source    <= 1'b0;
      err_handler   <= 1'b0;
      err_truncated <= 1'b0;
    end else begin
      err_length    <= proceed & head.header_valid & head.header_err_length;
      err_source    <= proceed & head.header_valid & head.header_err_source;
      err_handler   <= proceed & head.header_valid & head.header_lookup & ~entry_ok;
      err_truncated <= truncate_count;
    end
  end

  // invariants, held off by the reset pin until the reset tree has reached this unit
  a_alloc_offered: assert property (@(posedge clk) disable iff (rst_core_n !== 1'b1 || reset !== 1'b0)
    alloc_valid |-> slot_available);
  a_commit_read: assert property (@(posedge clk) disable iff (rst_core_n !== 1'b1 || reset !== 1'b0)
    ord_commit |-> ($past(ord_rd_valid) && ($past(ord_rd_source) == head.write_source)));
  a_new_write_context: assert property (@(posedge clk) disable iff (rst_core_n !== 1'b1 || reset !== 1'b0)
    (head_valid & head.write_valid & head.write_new) |->
      (head.header_valid & head.header_lookup & (head.header_context == head.write_context)));
  a_skid_behind_head: assert property (@(posedge clk) disable iff (rst_core_n !== 1'b1 || reset !== 1'b0)
    skid_valid |-> head_valid);

endmodule
