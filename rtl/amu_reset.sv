module amu_reset (
  input  logic clk,
  input  logic clk_ctrl,
  input  logic rst_core_n,
  input  logic rst_ctrl_n,
  output logic core_reset,
  output logic ctrl_reset
);

  logic core_synced_n;
  logic ctrl_synced_n;

  // synchronizers
  amu_sync u_core_sync (
    .clk      (clk),
    .clear_n  (rst_core_n),
    .synced_n (core_synced_n)
  );

  amu_sync u_ctrl_sync (
    .clk      (clk_ctrl),
    .clear_n  (rst_ctrl_n),
    .synced_n (ctrl_synced_n)
  );

  // central registers
  always_ff @(posedge clk) begin
    core_reset <= ~core_synced_n;
  end

  always_ff @(posedge clk_ctrl) begin
    ctrl_reset <= ~ctrl_synced_n;
  end

endmodule
