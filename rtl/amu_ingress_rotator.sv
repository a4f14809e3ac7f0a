module amu_ingress_rotator (
  input  logic [255:0] data_in,
  input  logic [4:0]   amount,
  output logic [255:0] data_out
);

  // byte j of the output is byte (j + amount) mod 32 of the input
  logic [255:0] stage [0:5];

  assign stage[0] = data_in;

  for (genvar s = 0; s < 5; s++) begin : g_stage
    localparam int BITS = 8 << s;
    assign stage[s+1] = amount[s] ? {stage[s][BITS-1:0], stage[s][255:BITS]} : stage[s];
  end

  assign data_out = stage[5];

endmodule
