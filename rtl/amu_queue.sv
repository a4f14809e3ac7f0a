module amu_queue #(
  parameter int QUEUE = 0
) (
  input  logic        clk,
  input  logic        rst_core_n,
  input  logic        core_reset,
  input  logic        scan_en,

  output logic        slot_avail,
  output logic        fifo_avail,
  output logic [3:0]  slot_next,
  output logic        start_bank,
  input  logic        alloc_valid,
  input  logic [3:0]  alloc_queue,
  input  logic        alloc_beats_odd,
  input  logic        commit_valid,
  input  logic [3:0]  commit_queue,
  input  logic        drop_valid,
  input  logic [3:0]  drop_queue,
  input  logic [3:0]  drop_slot,

  input  logic        push_valid,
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
  input  logic        pop,
  input  logic        free_valid,
  input  logic [3:0]  free_slot
);

  logic reset;

  always_ff @(posedge clk) begin
    reset <= core_reset;
  end

  amu_queue_slots #(
    .QUEUE (QUEUE)
  ) u_slots (
    .clk             (clk),
    .rst_core_n      (rst_core_n),
    .reset           (reset),
    .slot_avail      (slot_avail),
    .fifo_avail      (fifo_avail),
    .slot_next       (slot_next),
    .start_bank      (start_bank),
    .alloc_valid     (alloc_valid),
    .alloc_queue     (alloc_queue),
    .alloc_beats_odd (alloc_beats_odd),
    .commit_valid    (commit_valid),
    .commit_queue    (commit_queue),
    .drop_valid      (drop_valid),
    .drop_queue      (drop_queue),
    .drop_slot       (drop_slot),
    .free_valid      (free_valid),
    .free_slot       (free_slot),
    .pop             (pop)
  );

  amu_queue_fifo u_fifo (
    .clk               (clk),
    .rst_core_n        (rst_core_n),
    .reset             (reset),
    .scan_en           (scan_en),
    .push              (push_valid),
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
    .release_seq       (release_seq),
    .head_release_valid  (head_release_valid),
    .head_release_source (head_release_source),
    .head_release_seq    (head_release_seq),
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
    .pop               (pop)
  );

endmodule
