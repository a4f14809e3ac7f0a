module amu_ctrl_core (
  input  logic         clk,
  input  logic         rst_ctrl_n,
  input  logic         reset,
  input  logic         core_reset,
  input  logic         scan_en,
  input  logic         core_ready,
  output logic         core_ready_local,
  output logic         core_idle,

  input  logic         req_toggle,
  input  logic         req_write,
  input  logic         req_error_count,
  input  logic         req_credit_limit,
  input  logic         req_credit_in_use,
  input  logic         req_table_entry,
  input  logic [7:0]   req_index,
  input  logic [31:0]  req_wdata,
  output logic         rsp_toggle,
  output logic         rsp_error,
  output logic [31:0]  rsp_rdata,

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

  logic        request_seen;
  logic        request_new;
  logic        job_valid;
  logic        job_write;
  logic        job_error_count;
  logic        job_credit_limit;
  logic        job_credit_in_use;
  logic        job_table_entry;
  logic [7:0]  job_index;
  logic [31:0] job_wdata;
  logic        job_abort;
  logic        job_local;
  logic        job_table_done;
  logic        job_finish;
  logic [31:0] read_data;

  logic [4:0]  error_event;
  logic [4:0]  error_clear;
  logic [15:0] error_count [5];
  logic [15:0] error_selected;

  logic        limit_write;
  logic        limit_clock_enable;
  logic        limit_clock;

  always_ff @(posedge clk) begin
    core_ready_local <= core_ready;
  end

  // request capture
  assign request_new = req_toggle ^ request_seen;

  always_ff @(posedge clk) begin
    if (request_new) begin
      job_write         <= req_write;
      job_error_count   <= req_error_count;
      job_credit_limit  <= req_credit_limit;
      job_credit_in_use <= req_credit_in_use;
      job_table_entry   <= req_table_entry;
      job_index         <= req_index;
      job_wdata         <= req_wdata;
    end
  end

  // job completion
  assign job_abort      = job_valid & ~core_ready_local;
  assign job_local      = job_valid & core_ready_local & ~job_table_entry;
  assign job_table_done = job_valid & core_ready_local & tbl_req_valid & tbl_req_done;
  assign job_finish     = job_abort | job_local | job_table_done;

  // the carried control reset cancels a job at once, so the table never sees it again
  always_ff @(posedge clk) begin
    if (reset) begin
      request_seen  <= 1'b0;
      job_valid     <= 1'b0;
      tbl_req_valid <= 1'b0;
      rsp_toggle    <= 1'b0;
      core_idle     <= 1'b0;
    end else begin
      tbl_req_valid <= job_valid & job_table_entry & core_ready_local & ~job_table_done;
      core_idle     <= ~job_valid;
      if (request_new) begin
        request_seen <= req_toggle;
        job_valid    <= 1'b1;
      end else if (job_finish) begin
        job_valid  <= 1'b0;
        rsp_toggle <= request_seen;
      end
    end
  end

  assign tbl_req_write = job_write;
  assign tbl_req_index = job_index;
  assign tbl_req_wdata = job_wdata;

  // read data
  always_comb begin
    case (job_index[2:0])
      3'd0: error_selected = error_count[0];
      3'd1: error_selected = error_count[1];
      3'd2: error_selected = error_count[2];
      3'd3: error_selected = error_count[3];
      default: error_selected = error_count[4];
    endcase
  end

  always_comb begin
    read_data = '0;
    if (job_table_entry) begin
      read_data = tbl_rsp_rdata;
    end else if (job_error_count) begin
      read_data[15:0] = error_selected;
    end else if (job_credit_limit) begin
      read_data[7:0] = credit_limit[8*job_index[3:0] +: 8];
    end else if (job_credit_in_use) begin
      read_data[7:0] = credit_in_use[8*job_index[3:0] +: 8];
    end
  end

  always_ff @(posedge clk) begin
    if (job_finish) begin
      rsp_error <= job_abort;
      rsp_rdata <= job_abort ? '0 : read_data;
    end
  end

  // error counters
  always_ff @(posedge clk) begin
    if (core_reset) begin
      error_event <= '0;
    end else begin
      error_event <= {err_credit, err_truncated, err_handler, err_source, err_length};
    end
  end

  for (genvar i = 0; i < 5; i++) begin : g_error
    assign error_clear[i] = job_local & job_write & job_error_count & (job_index[2:0] == 3'(i));

    always_ff @(posedge clk) begin
      if (core_reset || error_clear[i]) begin
        error_count[i] <= '0;
      end else if (error_event[i] && error_count[i] != 16'hFFFF) begin
        error_count[i] <= error_count[i] + 16'd1;
      end
    end
  end

  // credit limits
  assign limit_write        = job_local & job_write & job_credit_limit;
  assign limit_clock_enable = core_reset | limit_write;

  amu_clock_gate u_limit_gate (
    .clk         (clk),
    .enable      (limit_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (limit_clock)
  );

  always_ff @(posedge limit_clock) begin
    for (int core = 0; core < 16; core++) begin
      if (core_reset) begin
        credit_limit[8*core +: 8] <= '0;
      end else if (limit_write && job_index[3:0] == 4'(core)) begin
        credit_limit[8*core +: 8] <= job_wdata[7:0];
      end
    end
  end

  // invariants, held off by the reset pin until the reset tree has reached this unit
  request_when_idle : assert property (@(posedge clk) disable iff (rst_ctrl_n !== 1'b1 || reset !== 1'b0)
    request_new |-> !job_valid);

  done_when_asked : assert property (@(posedge clk) disable iff (rst_ctrl_n !== 1'b1 || reset !== 1'b0)
    tbl_req_done |-> tbl_req_valid);

endmodule
