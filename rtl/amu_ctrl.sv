module amu_ctrl #(
  parameter int NUM_QUEUES = 8
) (
  input  logic         clk,
  input  logic         clk_ctrl,
  input  logic         rst_ctrl_n,
  input  logic         core_reset,
  input  logic         ctrl_reset,
  input  logic         scan_en,

  input  logic [11:0]  axil_awaddr,
  input  logic         axil_awvalid,
  output logic         axil_awready,
  input  logic [31:0]  axil_wdata,
  input  logic [3:0]   axil_wstrb,
  input  logic         axil_wvalid,
  output logic         axil_wready,
  output logic [1:0]   axil_bresp,
  output logic         axil_bvalid,
  input  logic         axil_bready,
  input  logic [11:0]  axil_araddr,
  input  logic         axil_arvalid,
  output logic         axil_arready,
  output logic [31:0]  axil_rdata,
  output logic [1:0]   axil_rresp,
  output logic         axil_rvalid,
  input  logic         axil_rready,

  input  logic         core_ready,

  output logic         tbl_req_valid,
  output logic         tbl_req_write,
  output logic [7:0]   tbl_req_index,
  output logic [31:0]  tbl_req_wdata,
  input  logic         tbl_req_done,
  input  logic [31:0]  tbl_rsp_rdata,

  output logic [127:0] credit_limit,
  input  logic [127:0] credit_in_use,

  input  logic         err_length,
  input  logic         err_source,
  input  logic         err_handler,
  input  logic         err_truncated,
  input  logic         err_credit
);

  logic        ctrl_reset_local;
  logic        ctrl_reset_core;
  logic        core_reset_local;
  logic        core_ready_local;
  logic        core_idle;

  logic        req_toggle;
  logic        req_write;
  logic        req_error_count;
  logic        req_credit_limit;
  logic        req_credit_in_use;
  logic        req_table_entry;
  logic [7:0]  req_index;
  logic [31:0] req_wdata;
  logic        rsp_toggle;
  logic        rsp_error;
  logic [31:0] rsp_rdata;

  // local resets
  always_ff @(posedge clk_ctrl) begin
    ctrl_reset_local <= ctrl_reset;
  end

  always_ff @(posedge clk) begin
    core_reset_local <= core_reset;
  end

  // the control reset carried into clk reaches the core side at the clk_ctrl edge where the slave resets
  always_ff @(posedge clk) begin
    ctrl_reset_core <= ctrl_reset_local;
  end

  amu_ctrl_slave #(
    .NUM_QUEUES (NUM_QUEUES)
  ) u_slave (
    .clk_ctrl          (clk_ctrl),
    .rst_ctrl_n        (rst_ctrl_n),
    .reset             (ctrl_reset_local),
    .ready_reset       (ctrl_reset),
    .axil_awaddr       (axil_awaddr),
    .axil_awvalid      (axil_awvalid),
    .axil_awready      (axil_awready),
    .axil_wdata        (axil_wdata),
    .axil_wstrb        (axil_wstrb),
    .axil_wvalid       (axil_wvalid),
    .axil_wready       (axil_wready),
    .axil_bresp        (axil_bresp),
    .axil_bvalid       (axil_bvalid),
    .axil_bready       (axil_bready),
    .axil_araddr       (axil_araddr),
    .axil_arvalid      (axil_arvalid),
    .axil_arready      (axil_arready),
    .axil_rdata        (axil_rdata),
    .axil_rresp        (axil_rresp),
    .axil_rvalid       (axil_rvalid),
    .axil_rready       (axil_rready),
    .core_idle         (core_idle),
    .core_ready        (core_ready_local),
    .core_in_reset     (core_reset_local),
    .req_toggle        (req_toggle),
    .req_write         (req_write),
    .req_error_count   (req_error_count),
    .req_credit_limit  (req_credit_limit),
    .req_credit_in_use (req_credit_in_use),
    .req_table_entry   (req_table_entry),
    .req_index         (req_index),
    .req_wdata         (req_wdata),
    .rsp_toggle        (rsp_toggle),
    .rsp_error         (rsp_error),
    .rsp_rdata         (rsp_rdata)
  );

  amu_ctrl_core u_core (
    .clk               (clk),
    .rst_ctrl_n        (rst_ctrl_n),
    .reset             (ctrl_reset_core),
    .core_reset        (core_reset_local),
    .scan_en           (scan_en),
    .core_ready        (core_ready),
    .core_ready_local  (core_ready_local),
    .core_idle         (core_idle),
    .req_toggle        (req_toggle),
    .req_write         (req_write),
    .req_error_count   (req_error_count),
    .req_credit_limit  (req_credit_limit),
    .req_credit_in_use (req_credit_in_use),
    .req_table_entry   (req_table_entry),
    .req_index         (req_index),
    .req_wdata         (req_wdata),
    .rsp_toggle        (rsp_toggle),
    .rsp_error         (rsp_error),
    .rsp_rdata         (rsp_rdata),
    .tbl_req_valid     (tbl_req_valid),
    .tbl_req_write     (tbl_req_write),
    .tbl_req_index     (tbl_req_index),
    .tbl_req_wdata     (tbl_req_wdata),
    .tbl_req_done      (tbl_req_done),
    .tbl_rsp_rdata     (tbl_rsp_rdata),
    .credit_limit      (credit_limit),
    .credit_in_use     (credit_in_use),
    .err_length        (err_length),
    .err_source        (err_source),
    .err_handler       (err_handler),
    .err_truncated     (err_truncated),
    .err_credit        (err_credit)
  );

endmodule
