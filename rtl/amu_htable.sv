module amu_htable #(
  parameter int NUM_QUEUES = 8
) (
  input  logic        clk,
  input  logic        rst_core_n,
  input  logic        core_reset,
  input  logic        scan_en,

  input  logic        lookup_valid,
  input  logic [7:0]  lookup_handler,
  output logic [31:0] lookup_entry,
  output logic        lookup_hold,

  input  logic        tbl_req_valid,
  input  logic        tbl_req_write,
  input  logic [7:0]  tbl_req_index,
  input  logic [31:0] tbl_req_wdata,
  output logic        tbl_req_done,
  output logic [31:0] tbl_rsp_rdata,

  output logic        table_ready
);

  logic reset;

  always_ff @(posedge clk) begin
    reset <= core_reset;
  end

  // clearing sweep
  logic       sweeping;
  logic [7:0] sweep_index;

  always_ff @(posedge clk) begin
    if (reset) begin
      sweeping    <= 1'b1;
      sweep_index <= '0;
      table_ready <= 1'b0;
    end else if (sweeping) begin
      sweep_index <= sweep_index + 8'd1;
      if (sweep_index == 8'd255) begin
        sweeping    <= 1'b0;
        table_ready <= 1'b1;
      end
    end
  end

  // control access, from request to done in four cycles
  // A control reset alone withdraws the request, and the access then stops wherever it is, so that
  // nothing is written after the withdrawal and no done pulse answers a later request.
  logic control_busy;
  logic control_grant;
  logic control_wait;
  logic control_start;

  assign control_start = tbl_req_valid & ~control_busy & table_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      control_busy  <= 1'b0;
      control_grant <= 1'b0;
      control_wait  <= 1'b0;
      tbl_req_done  <= 1'b0;
    end else begin
      control_grant <= control_start;
      control_wait  <= control_grant & tbl_req_valid;
      tbl_req_done  <= control_wait & tbl_req_valid;
      if (control_start) begin
        control_busy <= 1'b1;
      end else if (tbl_req_done | ~tbl_req_valid) begin
        control_busy <= 1'b0;
      end
    end
  end

  // ingress launches no lookup while the port is taken
  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_hold <= 1'b1;
    end else begin
      lookup_hold <= control_start | (sweeping & (sweep_index != 8'd255));
    end
  end

  // table port
  logic        ram_enable;
  logic        ram_write;
  logic [7:0]  ram_address;
  logic [31:0] ram_write_data;

  always_comb begin
    ram_enable     = lookup_valid;
    ram_write      = 1'b0;
    ram_address    = lookup_handler;
    ram_write_data = '0;
    if (reset) begin
      ram_enable = 1'b0;
    end else if (sweeping) begin
      ram_enable  = 1'b1;
      ram_write   = 1'b1;
      ram_address = sweep_index;
    end else if (control_grant & tbl_req_valid) begin
      ram_enable     = 1'b1;
      ram_write      = tbl_req_write;
      ram_address    = tbl_req_index;
      ram_write_data = tbl_req_wdata;
    end
  end

  amu_table_ram u_ram (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data),
    .read_data  (lookup_entry)
  );

  // response register
  logic response_clk;

  amu_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (control_wait),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    tbl_rsp_rdata <= lookup_entry;
  end

  // invariants, held off by the reset pin until the reset tree has reached this unit
  a_grant_held: assert property (@(posedge clk) disable iff (rst_core_n !== 1'b1 || reset !== 1'b0)
    control_grant |-> lookup_hold);
  a_no_lookup_in_hold: assert property (@(posedge clk) disable iff (rst_core_n !== 1'b1 || reset !== 1'b0)
    lookup_hold |-> ~lookup_valid);
  a_queue_in_range: assert property (@(posedge clk) disable iff (rst_core_n !== 1'b1 || reset !== 1'b0)
    (control_grant & tbl_req_write & tbl_req_wdata[31]) |-> ({28'd0, tbl_req_wdata[30:27]} < 32'(NUM_QUEUES)));

endmodule
