`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam int CORE_RESET_CYCLES = 16;
  localparam int CTRL_RESET_CYCLES = 8;
  localparam int CHECK_CYCLES      = 600;

  logic         clk;
  logic         clk_ctrl;
  logic         rst_core_n;
  logic         rst_ctrl_n;

  logic [255:0] ing_tdata;
  logic [31:0]  ing_tkeep;
  logic [1:0]   ing_tid;
  logic         ing_tlast;
  logic         ing_tvalid;
  logic         ing_tready;
  logic [255:0] dsp_tdata;
  logic [31:0]  dsp_tkeep;
  logic [3:0]   dsp_tdest;
  logic         dsp_tlast;
  logic         dsp_tvalid;
  logic         dsp_tready;
  logic         crd_valid;
  logic         crd_ready;
  logic [3:0]   crd_core;
  logic [3:0]   crd_count;

  logic [11:0]  axil_awaddr;
  logic         axil_awvalid;
  logic         axil_awready;
  logic [31:0]  axil_wdata;
  logic [3:0]   axil_wstrb;
  logic         axil_wvalid;
  logic         axil_wready;
  logic [1:0]   axil_bresp;
  logic         axil_bvalid;
  logic         axil_bready;
  logic [11:0]  axil_araddr;
  logic         axil_arvalid;
  logic         axil_arready;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;
  logic         axil_rvalid;
  logic         axil_rready;

  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  int failures;
  int checks;
  bit checking;

  amu u_amu (.*);

  // both clocks rise together in one time step, so neither sees the other's new values
  initial begin
    clk = 1'b0;
    #0.5;
    forever begin
      clk = 1'b1;
      #0.5;
      clk = 1'b0;
      #0.5;
    end
  end

  initial begin
    clk_ctrl = 1'b0;
    #0.5;
    forever begin
      clk_ctrl = 1'b1;
      #1.0;
      clk_ctrl = 1'b0;
      #1.0;
    end
  end

  // idle inputs
  initial begin
    ing_tdata    = '0;
    ing_tkeep    = '0;
    ing_tid      = '0;
    ing_tlast    = 1'b0;
    ing_tvalid   = 1'b0;
    dsp_tready   = 1'b1;
    crd_valid    = 1'b0;
    crd_core     = '0;
    crd_count    = '0;
    axil_awaddr  = '0;
    axil_awvalid = 1'b0;
    axil_wdata   = '0;
    axil_wstrb   = '0;
    axil_wvalid  = 1'b0;
    axil_bready  = 1'b1;
    axil_araddr  = '0;
    axil_arvalid = 1'b0;
    axil_rready  = 1'b1;
    scan_en      = 1'b0;
    scan_in      = '0;
  end

  // minimum reset pulses from the first edge
  initial begin
    rst_core_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    #0.1;
    rst_core_n = 1'b1;
  end

  initial begin
    rst_ctrl_n = 1'b0;
    repeat (CTRL_RESET_CYCLES) @(posedge clk_ctrl);
    #0.1;
    rst_ctrl_n = 1'b1;
  end

  task automatic expect_known(input string name, input logic [15:0] value);
    checks++;
    if ($isunknown(value)) begin
      failures++;
      if (failures <= 20) begin
        $display("reset_xcheck: %s is %b at %0t", name, value, $time);
      end
    end
  endtask

  // sampled mid-cycle, away from both edges
  always @(negedge clk) begin
    if (checking) begin
      expect_known("ing_tready", 16'(ing_tready));
      expect_known("dsp_tvalid", 16'(dsp_tvalid));
      expect_known("dsp_tlast", 16'(dsp_tlast));
      expect_known("crd_ready", 16'(crd_ready));
      expect_known("axil_awready", 16'(axil_awready));
      expect_known("axil_wready", 16'(axil_wready));
      expect_known("axil_arready", 16'(axil_arready));
      expect_known("axil_bvalid", 16'(axil_bvalid));
      expect_known("axil_rvalid", 16'(axil_rvalid));
      expect_known("scan_out", scan_out);
    end
  end

  initial begin
    failures = 0;
    checks   = 0;
    checking = 1'b0;
    wait (rst_core_n === 1'b1 && rst_ctrl_n === 1'b1);
    checking = 1'b1;
    repeat (CHECK_CYCLES) @(posedge clk);
    checking = 1'b0;
    if (failures == 0 && checks > 0) begin
      $display("reset_xcheck: pass, %0d checks over %0d cycles", checks, CHECK_CYCLES);
    end else begin
      $error("reset_xcheck: fail, %0d unknown values in %0d checks", failures, checks);
    end
    $finish;
  end

endmodule
