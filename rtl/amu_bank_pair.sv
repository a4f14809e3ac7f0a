module amu_bank_pair #(
  parameter int QUEUE = 0
) (
  input  logic         clk,
  input  logic         rst_core_n,
  input  logic         core_reset,
  input  logic         scan_en,

  input  logic         wr_valid,
  input  logic [3:0]   wr_queue,
  input  logic         wr_bank,
  input  logic [5:0]   wr_row,
  input  logic [255:0] wr_data,

  input  logic         read_valid,
  input  logic         read_bank,
  input  logic [5:0]   read_row,
  output logic [255:0] read_data
);

  logic       write_here;
  logic [1:0] bank_write;
  logic [1:0] bank_read;

  assign write_here = wr_valid && wr_queue == 4'(QUEUE);

  // even and odd banks
  logic [1:0][255:0] bank_data;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign bank_write[b] = write_here && wr_bank == 1'(b);
    assign bank_read[b]  = read_valid && read_bank == 1'(b);

    amu_bank_ram u_ram (
      .clk        (clk),
      .enable     (bank_write[b] || bank_read[b]),
      .write      (bank_write[b]),
      .address    (bank_write[b] ? wr_row : read_row),
      .write_data (wr_data),
      .read_data  (bank_data[b])
    );
  end

  // read data register after the 2:1 stage
  logic read_done;
  logic read_done_bank;
  logic read_clk;

  always_ff @(posedge clk) begin
    read_done      <= read_valid;
    read_done_bank <= read_bank;
  end

  amu_clock_gate u_gate (
    .clk         (clk),
    .enable      (read_done),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= bank_data[read_done_bank];
  end

  // the write goes ahead, so a read must never meet it
  assert property (@(posedge clk) disable iff (rst_core_n !== 1'b1 || core_reset !== 1'b0)
    !(|(bank_write & bank_read)));

endmodule
