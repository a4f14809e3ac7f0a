module amu #(
  parameter int NUM_QUEUES = 8
) (
  input  logic         clk,
  input  logic         clk_ctrl,
  input  logic         rst_core_n,
  input  logic         rst_ctrl_n,

  input  logic [255:0] ing_tdata,
  input  logic [31:0]  ing_tkeep,
  input  logic [1:0]   ing_tid,
  input  logic         ing_tlast,
  input  logic         ing_tvalid,
  output logic         ing_tready,

  output logic [255:0] dsp_tdata,
  output logic [31:0]  dsp_tkeep,
  output logic [3:0]   dsp_tdest,
  output logic         dsp_tlast,
  output logic         dsp_tvalid,
  input  logic         dsp_tready,

  input  logic         crd_valid,
  output logic         crd_ready,
  input  logic [3:0]   crd_core,
  input  logic [3:0]   crd_count,

  input  logic [11:0]  axil_awaddr,
  input  logic         axil_awvalid,
  output logic         axil_awready,
  input  logic [31:0]  axil_wdata,
  input  logic [3:0]   axil_wstrb,
  input  logic         axil_wvalid,
  output logic         axil_wready,
  output logic [1:0]   axil_bresp,
  output logic         axil_bvalid,
  input  logic         axil_bready,
  input  logic [11:0]  axil_araddr,
  input  logic         axil_arvalid,
  output logic         axil_arready,
  output logic [31:0]  axil_rdata,
  output logic [1:0]   axil_rresp,
  output logic         axil_rvalid,
  input  logic         axil_rready,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // chains are stitched after placement
  assign scan_out = '0;

  // resets
  logic core_reset;
  logic ctrl_reset;

  amu_reset u_reset (
    .clk        (clk),
    .clk_ctrl   (clk_ctrl),
    .rst_core_n (rst_core_n),
    .rst_ctrl_n (rst_ctrl_n),
    .core_reset (core_reset),
    .ctrl_reset (ctrl_reset)
  );

  // front to back
  logic [NUM_QUEUES-1:0]   q_slot_avail;
  logic [NUM_QUEUES-1:0]   q_fifo_avail;
  logic [4*NUM_QUEUES-1:0] q_slot_next;
  logic [NUM_QUEUES-1:0]   q_start_bank;
  logic         alloc_valid;
  logic [3:0]   alloc_queue;
  logic         alloc_beats_odd;
  logic         drop_valid;
  logic [3:0]   drop_queue;
  logic [3:0]   drop_slot;
  logic         ord_rd_valid;
  logic [8:0]   ord_rd_source;
  logic         ord_commit;
  logic [3:0]   commit_queue;
  logic         cmp_valid;
  logic [3:0]   cmp_queue;
  logic [3:0]   cmp_slot;
  logic         cmp_start_bank;
  logic [7:0]   cmp_length;
  logic [22:0]  cmp_handler_addr;
  logic [7:0]   cmp_handler_id;
  logic [3:0]   cmp_core;
  logic         stage_a_valid;
  logic [3:0]   stage_a_queue;
  logic         stage_a_bank;
  logic [5:0]   stage_a_row;
  logic [255:0] stage_a_data;
  logic         wr_next_valid;
  logic [3:0]   wr_next_queue;
  logic         wr_next_bank;
  logic         wr_valid;
  logic [3:0]   wr_queue;
  logic         wr_bank;
  logic [5:0]   wr_row;
  logic [255:0] wr_data;
  logic         order_ready;
  logic         table_ready;

  // control to core
  logic         tbl_req_valid;
  logic         tbl_req_write;
  logic [7:0]   tbl_req_index;
  logic [31:0]  tbl_req_wdata;
  logic         tbl_req_done;
  logic [31:0]  tbl_rsp_rdata;
  logic [127:0] credit_limit;
  logic [127:0] credit_in_use;
  logic         core_ready;

  // error events
  logic         err_length;
  logic         err_source;
  logic         err_handler;
  logic         err_truncated;
  logic         err_credit;

  // table lookup
  logic         lookup_valid;
  logic [7:0]   lookup_handler;
  logic [31:0]  lookup_entry;
  logic         lookup_hold;

  assign core_ready = table_ready & order_ready & ~core_reset;

  // control
  amu_ctrl #(
    .NUM_QUEUES (NUM_QUEUES)
  ) u_ctrl (
    .clk           (clk),
    .rst_ctrl_n    (rst_ctrl_n),
    .clk_ctrl      (clk_ctrl),
    .core_reset    (core_reset),
    .ctrl_reset    (ctrl_reset),
    .scan_en       (scan_en),
    .axil_awaddr   (axil_awaddr),
    .axil_awvalid  (axil_awvalid),
    .axil_awready  (axil_awready),
    .axil_wdata    (axil_wdata),
    .axil_wstrb    (axil_wstrb),
    .axil_wvalid   (axil_wvalid),
    .axil_wready   (axil_wready),
    .axil_bresp    (axil_bresp),
    .axil_bvalid   (axil_bvalid),
    .axil_bready   (axil_bready),
    .axil_araddr   (axil_araddr),
    .axil_arvalid  (axil_arvalid),
    .axil_arready  (axil_arready),
    .axil_rdata    (axil_rdata),
    .axil_rresp    (axil_rresp),
    .axil_rvalid   (axil_rvalid),
    .axil_rready   (axil_rready),
    .core_ready    (core_ready),
    .tbl_req_valid (tbl_req_valid),
    .tbl_req_write (tbl_req_write),
    .tbl_req_index (tbl_req_index),
    .tbl_req_wdata (tbl_req_wdata),
    .tbl_req_done  (tbl_req_done),
    .tbl_rsp_rdata (tbl_rsp_rdata),
    .credit_limit  (credit_limit),
    .credit_in_use (credit_in_use),
    .err_length    (err_length),
    .err_source    (err_source),
    .err_handler   (err_handler),
    .err_truncated (err_truncated),
    .err_credit    (err_credit)
  );

  // front end: ingress and handler table
  amu_htable #(
    .NUM_QUEUES (NUM_QUEUES)
  ) u_htable (
    .clk            (clk),
    .rst_core_n     (rst_core_n),
    .core_reset     (core_reset),
    .scan_en        (scan_en),
    .lookup_valid   (lookup_valid),
    .lookup_handler (lookup_handler),
    .lookup_entry   (lookup_entry),
    .lookup_hold    (lookup_hold),
    .tbl_req_valid  (tbl_req_valid),
    .tbl_req_write  (tbl_req_write),
    .tbl_req_index  (tbl_req_index),
    .tbl_req_wdata  (tbl_req_wdata),
    .tbl_req_done   (tbl_req_done),
    .tbl_rsp_rdata  (tbl_rsp_rdata),
    .table_ready    (table_ready)
  );

  amu_ingress #(
    .NUM_QUEUES (NUM_QUEUES)
  ) u_ingress (
    .clk              (clk),
    .rst_core_n       (rst_core_n),
    .core_reset       (core_reset),
    .scan_en          (scan_en),
    .ing_tdata        (ing_tdata),
    .ing_tkeep        (ing_tkeep),
    .ing_tid          (ing_tid),
    .ing_tlast        (ing_tlast),
    .ing_tvalid       (ing_tvalid),
    .ing_tready       (ing_tready),
    .table_ready      (table_ready),
    .order_ready      (order_ready),
    .lookup_valid     (lookup_valid),
    .lookup_handler   (lookup_handler),
    .lookup_entry     (lookup_entry),
    .lookup_hold      (lookup_hold),
    .q_slot_avail     (q_slot_avail),
    .q_fifo_avail     (q_fifo_avail),
    .q_slot_next      (q_slot_next),
    .q_start_bank     (q_start_bank),
    .alloc_valid      (alloc_valid),
    .alloc_queue      (alloc_queue),
    .alloc_beats_odd  (alloc_beats_odd),
    .drop_valid       (drop_valid),
    .drop_queue       (drop_queue),
    .drop_slot        (drop_slot),
    .ord_rd_valid     (ord_rd_valid),
    .ord_rd_source    (ord_rd_source),
    .ord_commit       (ord_commit),
    .commit_queue     (commit_queue),
    .cmp_valid        (cmp_valid),
    .cmp_queue        (cmp_queue),
    .cmp_slot         (cmp_slot),
    .cmp_start_bank   (cmp_start_bank),
    .cmp_length       (cmp_length),
    .cmp_handler_addr (cmp_handler_addr),
    .cmp_handler_id   (cmp_handler_id),
    .cmp_core         (cmp_core),
    .wr_next_valid    (stage_a_valid),
    .wr_next_queue    (stage_a_queue),
    .wr_next_bank     (stage_a_bank),
    .wr_next_row      (stage_a_row),
    .wr_next_data     (stage_a_data),
    .err_length       (err_length),
    .err_source       (err_source),
    .err_handler      (err_handler),
    .err_truncated    (err_truncated)
  );

  // back end: ordering, queues, bank pairs and dispatcher
  logic [NUM_QUEUES-1:0]              push_valid;
  logic                               push_ready;
  logic [8:0]                         push_source;
  logic [15:0]                        push_seq;
  logic [7:0]                         push_length;
  logic [22:0]                        push_handler_addr;
  logic [7:0]                         push_handler_id;
  logic [3:0]                         push_core;
  logic [3:0]                         push_slot;
  logic                               push_start_bank;
  logic                               release_valid;
  logic [8:0]                         release_source;
  logic [15:0]                        release_seq;
  logic                               head_release_valid;
  logic [8:0]                         head_release_source;
  logic [6:0]                         head_release_seq;
  logic [NUM_QUEUES-1:0]              head_valid;
  logic [NUM_QUEUES-1:0]              head_ready;
  logic [NUM_QUEUES-1:0][8:0]         head_source;
  logic [NUM_QUEUES-1:0][15:0]        head_seq;
  logic [NUM_QUEUES-1:0][7:0]         head_length;
  logic [NUM_QUEUES-1:0][22:0]        head_handler_addr;
  logic [NUM_QUEUES-1:0][7:0]         head_handler_id;
  logic [NUM_QUEUES-1:0][3:0]         head_core;
  logic [NUM_QUEUES-1:0][3:0]         head_slot;
  logic [NUM_QUEUES-1:0]              head_start_bank;
  logic [NUM_QUEUES-1:0][3:0]         head_core_if_held;
  logic [NUM_QUEUES-1:0][3:0]         head_core_if_popped;
  logic [NUM_QUEUES-1:0]              pop;
  logic [NUM_QUEUES-1:0]              free_valid;
  logic [3:0]                         free_slot;
  logic [NUM_QUEUES-1:0]              read_valid;
  logic                               read_bank;
  logic [5:0]                         read_row;
  logic [NUM_QUEUES-1:0][255:0]       read_data;

  amu_order #(
    .NUM_QUEUES (NUM_QUEUES)
  ) u_order (
    .clk               (clk),
    .rst_core_n        (rst_core_n),
    .core_reset        (core_reset),
    .order_ready       (order_ready),
    .ord_rd_valid      (ord_rd_valid),
    .ord_rd_source     (ord_rd_source),
    .ord_commit        (ord_commit),
    .cmp_valid         (cmp_valid),
    .cmp_queue         (cmp_queue),
    .cmp_slot          (cmp_slot),
    .cmp_start_bank    (cmp_start_bank),
    .cmp_length        (cmp_length),
    .cmp_handler_addr  (cmp_handler_addr),
    .cmp_handler_id    (cmp_handler_id),
    .cmp_core          (cmp_core),
    .release_valid     (release_valid),
    .release_source    (release_source),
    .release_seq       (release_seq),
    .push_valid        (push_valid),
    .push_ready        (push_ready),
    .push_source       (push_source),
    .push_seq          (push_seq),
    .push_length       (push_length),
    .push_handler_addr (push_handler_addr),
    .push_handler_id   (push_handler_id),
    .push_core         (push_core),
    .push_slot         (push_slot),
    .push_start_bank   (push_start_bank)
  );

  for (genvar q = 0; q < NUM_QUEUES; q++) begin : g_queue
    amu_queue #(
      .QUEUE (q)
    ) u_queue (
      .clk               (clk),
      .rst_core_n        (rst_core_n),
      .core_reset        (core_reset),
      .scan_en           (scan_en),
      .slot_avail        (q_slot_avail[q]),
      .fifo_avail        (q_fifo_avail[q]),
      .slot_next         (q_slot_next[4*q +: 4]),
      .start_bank        (q_start_bank[q]),
      .alloc_valid       (alloc_valid),
      .alloc_queue       (alloc_queue),
      .alloc_beats_odd   (alloc_beats_odd),
      .commit_valid      (ord_commit),
      .commit_queue      (commit_queue),
      .drop_valid        (drop_valid),
      .drop_queue        (drop_queue),
      .drop_slot         (drop_slot),
      .push_valid        (push_valid[q]),
      .push_ready        (push_ready),
      .push_source       (push_source),
      .push_seq          (push_seq),
      .push_length       (push_length),
      .push_handler_addr (push_handler_addr),
      .push_handler_id   (push_handler_id),
      .push_core         (push_core),
      .push_slot         (push_slot),
      .push_start_bank   (push_start_bank),
      .release_valid     (release_valid),
      .release_source    (release_source),
      .release_seq       (release_seq[6:0]),
      .head_release_valid  (head_release_valid),
      .head_release_source (head_release_source),
      .head_release_seq    (head_release_seq),
      .head_valid        (head_valid[q]),
      .head_ready        (head_ready[q]),
      .head_source       (head_source[q]),
      .head_seq          (head_seq[q]),
      .head_length       (head_length[q]),
      .head_handler_addr (head_handler_addr[q]),
      .head_handler_id   (head_handler_id[q]),
      .head_core         (head_core[q]),
      .head_slot         (head_slot[q]),
      .head_start_bank   (head_start_bank[q]),
      .head_core_if_held   (head_core_if_held[q]),
      .head_core_if_popped (head_core_if_popped[q]),
      .pop               (pop[q]),
      .free_valid        (free_valid[q]),
      .free_slot         (free_slot)
    );

    amu_bank_pair #(
      .QUEUE (q)
    ) u_bank_pair (
      .clk        (clk),
      .rst_core_n (rst_core_n),
      .core_reset (core_reset),
      .scan_en    (scan_en),
      .wr_valid   (wr_valid),
      .wr_queue   (wr_queue),
      .wr_bank    (wr_bank),
      .wr_row     (wr_row),
      .wr_data    (wr_data),
      .read_valid (read_valid[q]),
      .read_bank  (read_bank),
      .read_row   (read_row),
      .read_data  (read_data[q])
    );
  end

  // write buffer between write stages A and B
  logic                  want_valid;
  logic [3:0]            want_queue;
  logic                  want_bank;
  logic [NUM_QUEUES-1:0] write_pending;

  amu_write_buffer #(
    .NUM_QUEUES (NUM_QUEUES)
  ) u_write_buffer (
    .clk           (clk),
    .core_reset    (core_reset),
    .scan_en       (scan_en),
    .in_valid      (stage_a_valid),
    .in_queue      (stage_a_queue),
    .in_bank       (stage_a_bank),
    .in_row        (stage_a_row),
    .in_data       (stage_a_data),
    .want_valid    (want_valid),
    .want_queue    (want_queue),
    .want_bank     (want_bank),
    .head_valid    (head_valid),
    .head_slot     (head_slot),
    .pending       (write_pending),
    .wr_next_valid (wr_next_valid),
    .wr_next_queue (wr_next_queue),
    .wr_next_bank  (wr_next_bank),
    .wr_valid      (wr_valid),
    .wr_queue      (wr_queue),
    .wr_bank       (wr_bank),
    .wr_row        (wr_row),
    .wr_data       (wr_data)
  );

  amu_dispatch #(
    .NUM_QUEUES (NUM_QUEUES)
  ) u_dispatch (
    .clk               (clk),
    .rst_core_n        (rst_core_n),
    .core_reset        (core_reset),
    .scan_en           (scan_en),
    .head_valid        (head_valid),
    .head_ready        (head_ready),
    .head_source       (head_source),
    .head_seq          (head_seq),
    .head_length       (head_length),
    .head_handler_addr (head_handler_addr),
    .head_handler_id   (head_handler_id),
    .head_core         (head_core),
    .head_slot         (head_slot),
    .head_start_bank   (head_start_bank),
    .head_core_if_held   (head_core_if_held),
    .head_core_if_popped (head_core_if_popped),
    .pop               (pop),
    .release_valid     (release_valid),
    .release_source    (release_source),
    .release_seq       (release_seq),
    .head_release_valid  (head_release_valid),
    .head_release_source (head_release_source),
    .head_release_seq    (head_release_seq),
    .free_valid        (free_valid),
    .free_slot         (free_slot),
    .wr_next_valid     (wr_next_valid),
    .wr_next_queue     (wr_next_queue),
    .wr_next_bank      (wr_next_bank),
    .write_pending     (write_pending),
    .want_valid        (want_valid),
    .want_queue        (want_queue),
    .want_bank         (want_bank),
    .read_valid        (read_valid),
    .read_bank         (read_bank),
    .read_row          (read_row),
    .read_data         (read_data),
    .dsp_tdata         (dsp_tdata),
    .dsp_tkeep         (dsp_tkeep),
    .dsp_tdest         (dsp_tdest),
    .dsp_tlast         (dsp_tlast),
    .dsp_tvalid        (dsp_tvalid),
    .dsp_tready        (dsp_tready),
    .crd_valid         (crd_valid),
    .crd_ready         (crd_ready),
    .crd_core          (crd_core),
    .crd_count         (crd_count),
    .credit_limit      (credit_limit),
    .credit_in_use     (credit_in_use),
    .err_credit        (err_credit)
  );

endmodule
