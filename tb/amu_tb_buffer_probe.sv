// write buffer events for the bench's report. only the RTL builds list this file (tb/amu_tb.f), because the
// flattened and gate-level netlists keep no write buffer instance to bind to, so no check may depend on it.
module amu_tb_buffer_probe #(
  parameter int DEPTH = 4
) (
  input logic                  clk,
  input logic                  reset,
  input logic                  forced,
  input logic                  want_valid,
  input logic [3:0]            want_queue,
  input logic                  want_bank,
  input logic [DEPTH-1:0]      entry_valid,
  input logic [DEPTH-1:0][3:0] entry_queue,
  input logic [DEPTH-1:0]      entry_bank
);

  initial begin
    amu_tb_slots::forced_writes = 0;
    amu_tb_slots::other_queue_held = 0;
  end

  always @(posedge clk) begin
    bit other;
    other = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      other = other || (entry_valid[i] === 1'b1 && entry_queue[i] !== want_queue && entry_bank[i] === want_bank);
    end
    if (amu_tb_slots::counting && reset === 1'b0) begin
      if (forced === 1'b1) begin
        amu_tb_slots::forced_writes++;
      end
      if (want_valid === 1'b1 && other) begin
        amu_tb_slots::other_queue_held++;
      end
    end
  end

endmodule

bind amu_write_buffer amu_tb_buffer_probe u_buffer_probe (.*);
