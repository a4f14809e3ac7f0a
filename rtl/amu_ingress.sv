module amu_ingress #(
  parameter int NUM_QUEUES = 8
) (
  input  logic                    clk,
  input  logic                    rst_core_n,
  input  logic                    core_reset,
  input  logic                    scan_en,

  input  logic [255:0]            ing_tdata,
  input  logic [31:0]             ing_tkeep,
  input  logic [1:0]              ing_tid,
  input  logic                    ing_tlast,
  input  logic                    ing_tvalid,
  output logic                    ing_tready,

  input  logic                    table_ready,
  input  logic                    order_ready,

  output logic                    lookup_valid,
  output logic [7:0]              lookup_handler,
  input  logic [31:0]             lookup_entry,
  input  logic                    lookup_hold,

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

  logic reset;

  always_ff @(posedge clk) begin
    reset <= core_reset;
  end

  // beat buffer
  logic         main_valid;
  logic [255:0] main_data;
  logic [31:0]  main_keep;
  logic [1:0]   main_tid;
  logic         main_last;
  logic         main_take;
  logic [3:0]   main_take_copy;

  amu_ingress_buffer u_buffer (
    .clk            (clk),
    .rst_core_n     (rst_core_n),
    .reset          (reset),
    .core_reset     (core_reset),
    .table_ready    (table_ready),
    .order_ready    (order_ready),
    .ing_tdata      (ing_tdata),
    .ing_tkeep      (ing_tkeep),
    .ing_tid        (ing_tid),
    .ing_tlast      (ing_tlast),
    .ing_tvalid     (ing_tvalid),
    .ing_tready     (ing_tready),
    .main_valid     (main_valid),
    .main_data      (main_data),
    .main_keep      (main_keep),
    .main_tid       (main_tid),
    .main_last      (main_last),
    .main_take      (main_take),
    .main_take_copy (main_take_copy)
  );

  // header finder and rotators
  logic         op_room;
  logic         op_candidate;
  logic         op_push;
  logic         op_header_valid;
  logic         op_header_lookup;
  logic         op_header_no_alloc;
  logic         op_header_err_length;
  logic         op_header_err_source;
  logic [1:0]   op_header_context;
  logic [7:0]   op_header_handler;
  logic [7:0]   op_header_length;
  logic         op_header_beats_odd;
  logic         op_write_valid;
  logic         op_write_truncate;
  logic         op_write_last;
  logic         op_write_new;
  logic         op_write_orphan;
  logic [1:0]   op_write_age;
  logic [1:0]   op_write_context;
  logic [8:0]   op_write_source;
  logic [255:0] op_write_data;

  amu_ingress_finder u_finder (
    .clk                  (clk),
    .rst_core_n           (rst_core_n),
    .reset                (reset),
    .scan_en              (scan_en),
    .main_valid           (main_valid),
    .main_data            (main_data),
    .main_keep            (main_keep),
    .main_tid             (main_tid),
    .main_last            (main_last),
    .main_take            (main_take),
    .main_take_copy       (main_take_copy),

    .lookup_hold          (lookup_hold),
    .lookup_valid         (lookup_valid),
    .lookup_handler       (lookup_handler),
    .op_room              (op_room),
    .op_candidate         (op_candidate),
    .op_push              (op_push),
    .op_header_valid      (op_header_valid),
    .op_header_lookup     (op_header_lookup),
    .op_header_no_alloc   (op_header_no_alloc),
    .op_header_err_length (op_header_err_length),
    .op_header_err_source (op_header_err_source),
    .op_header_context    (op_header_context),
    .op_header_handler    (op_header_handler),
    .op_header_length     (op_header_length),
    .op_header_beats_odd  (op_header_beats_odd),
    .op_write_valid       (op_write_valid),
    .op_write_truncate    (op_write_truncate),
    .op_write_last        (op_write_last),
    .op_write_new         (op_write_new),
    .op_write_orphan      (op_write_orphan),
    .op_write_age         (op_write_age),
    .op_write_context     (op_write_context),
    .op_write_source      (op_write_source),
    .op_write_data        (op_write_data)
  );

  // allocation, completion and bank writes
  amu_ingress_alloc #(
    .NUM_QUEUES (NUM_QUEUES)
  ) u_alloc (
    .clk                  (clk),
    .rst_core_n           (rst_core_n),
    .reset                (reset),
    .op_candidate         (op_candidate),
    .op_push              (op_push),
    .op_header_valid      (op_header_valid),
    .op_header_lookup     (op_header_lookup),
    .op_header_no_alloc   (op_header_no_alloc),
    .op_header_err_length (op_header_err_length),
    .op_header_err_source (op_header_err_source),
    .op_header_context    (op_header_context),
    .op_header_handler    (op_header_handler),
    .op_header_length     (op_header_length),
    .op_header_beats_odd  (op_header_beats_odd),
    .op_write_valid       (op_write_valid),
    .op_write_truncate    (op_write_truncate),
    .op_write_last        (op_write_last),
    .op_write_new         (op_write_new),
    .op_write_orphan      (op_write_orphan),
    .op_write_age         (op_write_age),
    .op_write_context     (op_write_context),
    .op_write_source      (op_write_source),
    .op_write_data        (op_write_data),
    .op_room              (op_room),
    .lookup_entry         (lookup_entry),
    .q_slot_avail         (q_slot_avail),
    .q_fifo_avail         (q_fifo_avail),
    .q_slot_next          (q_slot_next),
    .q_start_bank         (q_start_bank),
    .alloc_valid          (alloc_valid),
    .alloc_queue          (alloc_queue),
    .alloc_beats_odd      (alloc_beats_odd),
    .drop_valid           (drop_valid),
    .drop_queue           (drop_queue),
    .drop_slot            (drop_slot),
    .ord_rd_valid         (ord_rd_valid),
    .ord_rd_source        (ord_rd_source),
    .ord_commit           (ord_commit),
    .commit_queue         (commit_queue),
    .cmp_valid            (cmp_valid),
    .cmp_queue            (cmp_queue),
    .cmp_slot             (cmp_slot),
    .cmp_start_bank       (cmp_start_bank),
    .cmp_length           (cmp_length),
    .cmp_handler_addr     (cmp_handler_addr),
    .cmp_handler_id       (cmp_handler_id),
    .cmp_core             (cmp_core),
    .wr_next_valid        (wr_next_valid),
    .wr_next_queue        (wr_next_queue),
    .wr_next_bank         (wr_next_bank),
    .wr_next_row          (wr_next_row),
    .wr_next_data         (wr_next_data),
    .err_length           (err_length),
    .err_source           (err_source),
    .err_handler          (err_handler),
    .err_truncated        (err_truncated)
  );

endmodule
