module amu_ingress_rotator #(
  parameter int COPIES = 1
) (
  input  logic [255:0]        data_in,
  input  logic [5*COPIES-1:0] amount,
  output logic [255:0]        data_out
);

  // Byte j of the output is byte (j + amount) mod 32 of the input. The amount comes in equal copies,
  // and each copy steers its own share of the bits of every stage.
  logic [255:0] stage [0:5];

  assign stage[0] = data_in;

  for (genvar s = 0; s < 5; s++) begin : g_stage
    localparam int BITS = 8 << s;

    for (genvar j = 0; j < 256; j++) begin : g_bit
      localparam int COPY = j * COPIES / 256;

      assign stage[s+1][j] = amount[5*COPY + s] ? stage[s][(j + BITS) % 256] : stage[s][j];
    end
  end

  assign data_out = stage[5];

endmodule
