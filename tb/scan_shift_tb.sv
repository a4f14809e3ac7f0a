`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS  = 16;
  localparam int COMPARE = 256;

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

  amu u_amu (.*);

  // shift mode: both clocks at 100 MHz, rising together
  initial begin
    clk = 0;
    forever #5 clk = ~clk;
  end
  assign clk_ctrl = clk;

  // every functional input held low, resets released
  initial begin
    rst_core_n   = 1;
    rst_ctrl_n   = 1;
    ing_tdata    = '0;
    ing_tkeep    = '0;
    ing_tid      = '0;
    ing_tlast    = 0;
    ing_tvalid   = 0;
    dsp_tready   = 0;
    crd_valid    = 0;
    crd_core     = '0;
    crd_count    = '0;
    axil_awaddr  = '0;
    axil_awvalid = 0;
    axil_wdata   = '0;
    axil_wstrb   = '0;
    axil_wvalid  = 0;
    axil_bready  = 0;
    axil_araddr  = '0;
    axil_arvalid = 0;
    axil_rready  = 0;
    scan_en      = 1;
    scan_in      = '0;
  end

  int  length [CHAINS];
  bit  inverted [CHAINS];
  bit  sent [CHAINS][$];
  int  compared [CHAINS];
  int  mismatches [CHAINS];
  int  first_mismatch [CHAINS];
  bit  loaded [CHAINS];

  function automatic string polarity(int chain);
    return inverted[chain] ? "inverting" : "not inverting";
  endfunction

  // chain lengths and inversions, one chain a line, from the trace of the netlist
  initial begin
    string path;
    int file;
    int chain;
    int chain_length;
    int chain_inverted;
    int longest;
    int failed;

    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "scan_shift: no +chains=FILE given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan_shift: cannot read %s", path);
    end
    while ($fscanf(file, "%d %d %d\n", chain, chain_length, chain_inverted) == 3) begin
      if (chain < 0 || chain >= CHAINS || loaded[chain] || chain_length < 1) begin
        $fatal(1, "scan_shift: bad line for chain %0d in %s", chain, path);
      end
      length[chain]   = chain_length;
      inverted[chain] = chain_inverted != 0;
      loaded[chain]   = 1;
    end
    $fclose(file);
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!loaded[c]) begin
        $fatal(1, "scan_shift: chain %0d missing from %s", c, path);
      end
      longest = length[c] > longest ? length[c] : longest;
      first_mismatch[c] = -1;
    end

    // A random bit enters each chain at every falling edge. After exactly the chain's length in rising
    // edges it must stand at scan_out, inverted where the chain inverts. The flops start from random
    // values, so a wrong length or a break shows as mismatches on about half of the compared bits.
    for (int cycle = 0; cycle < longest + COMPARE; cycle++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (cycle >= length[c] && compared[c] < COMPARE) begin
          compared[c]++;
          if (scan_out[c] != (sent[c][cycle - length[c]] ^ inverted[c])) begin
            mismatches[c]++;
            if (first_mismatch[c] < 0) begin
              first_mismatch[c] = cycle;
            end
          end
        end
        sent[c].push_back(1'($urandom));
        scan_in[c] = sent[c][cycle];
      end
    end

    // result by chain
    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (mismatches[c] == 0 && compared[c] == COMPARE) begin
        $display("scan_shift: chain %2d: %4d flops, %s, %0d bits out as sent", c, length[c], polarity(c),
                 compared[c]);
      end else begin
        failed++;
        $display("scan_shift: chain %2d: %4d flops, %s, %0d of %0d bits wrong, first at cycle %0d", c,
                 length[c], polarity(c), mismatches[c], compared[c], first_mismatch[c]);
      end
    end
    if (failed > 0) begin
      $display("scan_shift: FAIL, %0d chains", failed);
    end else begin
      $display("scan_shift: pass");
    end
    $finish;
  end

endmodule
