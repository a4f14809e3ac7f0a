module amu_dispatch_credit (
  input  logic         clk,
  input  logic         rst_core_n,
  input  logic         core_reset,
  input  logic         reset,

  input  logic         crd_valid,
  output logic         crd_ready,
  input  logic [3:0]   crd_core,
  input  logic [3:0]   crd_count,

  input  logic [15:0]  grant_core,
  input  logic [127:0] credit_limit,
  output logic [15:0]  eligible_kept,
  output logic [15:0]  eligible_taken,
  output logic [127:0] credit_in_use,
  output logic         err_credit
);

  // return port
  logic [15:0] return_here;
  logic [3:0]  return_count;

  always_ff @(posedge clk) begin
    crd_ready <= !core_reset;
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 16; c++) begin
      if (reset) begin
        return_here[c] <= 1'b0;
      end else begin
        return_here[c] <= crd_valid && crd_ready && crd_core == 4'(c);
      end
    end
  end

  always_ff @(posedge clk) begin
    return_count <= crd_count;
  end

  // in-use counts
  logic [15:0] overdrawn;

  for (genvar c = 0; c < 16; c++) begin : g_core
    logic [7:0] in_use;
    logic [7:0] limit;
    logic [9:0] kept;
    logic [9:0] taken;
    logic [7:0] next_kept;
    logic [7:0] next_taken;

    assign limit         = credit_limit[8*c +: 8];

    // both outcomes of this cycle's grant are formed ahead of it
    assign kept       = {2'b00, in_use} - {6'b000000, return_count & {4{return_here[c]}}};
    assign taken      = kept + 10'd1;
    assign next_kept  = kept[9] ? 8'd0 : kept[7:0];
    assign next_taken = taken[9] ? 8'd0 : taken[7:0] | {8{taken[8]}};

    // eligibility leaves out this cycle's return, which counts a cycle later through in_use. this keeps the
    // subtraction out of the grant loop and can only delay a grant.
    assign eligible_kept[c]  = in_use < limit;
    assign eligible_taken[c] = {1'b0, in_use} + 9'd1 < {1'b0, limit};
    assign overdrawn[c]   = grant_core[c] ? taken[9] : kept[9];

    always_ff @(posedge clk) begin
      if (reset) begin
        in_use <= '0;
      end else begin
        in_use <= grant_core[c] ? next_taken : next_kept;
      end
    end

    assign credit_in_use[8*c +: 8] = in_use;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      err_credit <= 1'b0;
    end else begin
      err_credit <= |overdrawn;
    end
  end

  // invariants, held off by the reset pin until the reset tree has reached this unit
  assert property (@(posedge clk) disable iff (rst_core_n !== 1'b1 || reset !== 1'b0) $onehot0(grant_core));

endmodule
