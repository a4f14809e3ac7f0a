module amu_dispatch_arbiter #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             reset,
  input  logic [WIDTH-1:0] request,
  output logic [WIDTH-1:0] grant,
  output logic             grant_any
);

  logic [WIDTH-1:0]   priority_mask;
  logic [2*WIDTH-1:0] doubled;
  logic [2*WIDTH-1:0] doubled_prefix;
  logic [2*WIDTH-1:0] doubled_first;
  logic [WIDTH-1:0]   grant_prefix;

  // requests at or above the priority position come before the wrapped ones
  always_comb begin
    doubled = {request, request & priority_mask};
    doubled_prefix = doubled;
    for (int step = 1; step < 2 * WIDTH; step = step * 2) begin
      doubled_prefix = doubled_prefix | (doubled_prefix << step);
    end
    doubled_first = doubled & ~(doubled_prefix << 1);
    grant = doubled_first[WIDTH-1:0] | doubled_first[2*WIDTH-1:WIDTH];
  end

  assign grant_any = |request;

  // priority moves past the granted position
  always_comb begin
    grant_prefix = grant;
    for (int step = 1; step < WIDTH; step = step * 2) begin
      grant_prefix = grant_prefix | (grant_prefix << step);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      priority_mask <= '1;
    end else if (grant_any) begin
      priority_mask <= grant_prefix << 1;
    end
  end

endmodule
