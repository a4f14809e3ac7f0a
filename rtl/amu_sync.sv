module amu_sync (
  input  logic clk,
  input  logic clear_n,
  output logic synced_n
);

  logic first_stage_n;

  // asynchronous assertion, synchronous release
  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      first_stage_n <= 1'b0;
      synced_n      <= 1'b0;
    end else begin
      first_stage_n <= 1'b1;
      synced_n      <= first_stage_n;
    end
  end

endmodule
