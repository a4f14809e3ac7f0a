module amu_ctrl_decode (
  input  logic [11:0] address,
  output logic        mapped,
  output logic        status,
  output logic        configuration,
  output logic        error_count,
  output logic        credit_limit,
  output logic        credit_in_use,
  output logic        table_entry,
  output logic [7:0]  index
);

  logic aligned;

  assign aligned       = address[1:0] == 2'b00;
  assign status        = address == 12'h000;
  assign configuration = address == 12'h004;
  assign error_count   = aligned & ((address[11:4] == 8'h01) | (address == 12'h020));
  assign credit_limit  = aligned & (address[11:6] == 6'b000100);
  assign credit_in_use = aligned & (address[11:6] == 6'b000101);
  assign table_entry   = aligned & (address[11:10] == 2'b01);

  assign mapped = status | configuration | error_count | credit_limit | credit_in_use | table_entry;

  // counters at 0x010 to 0x020 become 0 to 4
  always_comb begin
    if (table_entry) begin
      index = address[9:2];
    end else if (error_count) begin
      index = {5'b00000, address[5], address[3:2]};
    end else begin
      index = {4'b0000, address[5:2]};
    end
  end

endmodule
