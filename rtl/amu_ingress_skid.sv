module amu_ingress_skid #(
  parameter int INFO_BITS = 21
) (
  input  logic                 clk,
  input  logic                 rst_core_n,
  input  logic         reset,
  input  logic         core_reset,
  input  logic         table_ready,
  input  logic         order_ready,

  input  logic [255:0] ing_tdata,
  input  logic [31:0]  ing_tkeep,
  input  logic [1:0]   ing_tid,
  input  logic         ing_tlast,
  input  logic         ing_tvalid,
  output logic         ing_tready,
  input  logic [INFO_BITS-1:0] ing_info,
  input  logic         allow,

  output logic         main_valid,
  output logic [255:0] main_data,
  output logic [31:0]  main_keep,
  output logic [1:0]   main_tid,
  output logic         main_last,
  output logic [INFO_BITS-1:0] main_info,
  output logic         main_new,
  input  logic         main_take,
  input  logic [3:0]   main_take_copy,
  output logic         extra_valid
);

  logic [255:0] extra_data;
  logic [1:0]   extra_tid;
  logic [INFO_BITS-1:0] extra_info;
  logic [31:0]  extra_keep;
  logic         extra_last;
  logic         accept;
  logic         main_free;
  logic         main_valid_next;
  logic         extra_valid_next;

  assign accept    = ing_tvalid & ing_tready;
  assign main_free = main_take | ~main_valid;

  // occupancy
  always_comb begin
    main_valid_next  = main_valid;
    extra_valid_next = extra_valid;
    if (main_free) begin
      main_valid_next  = extra_valid | accept;
      extra_valid_next = extra_valid & accept;
    end else if (accept) begin
      extra_valid_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      main_valid  <= 1'b0;
      main_new    <= 1'b0;
      extra_valid <= 1'b0;
      ing_tready  <= 1'b0;
    end else begin
      main_valid  <= main_valid_next;
      main_new    <= main_free & (extra_valid | accept);
      extra_valid <= extra_valid_next;
      ing_tready  <= ~core_reset & table_ready & order_ready & ~(main_valid_next & extra_valid_next) & allow;
    end
  end

  // main takes the older beat, with a copy of the late take for each group of registers
  logic [3:0] main_free_copy;

  assign main_free_copy = main_take_copy | {4{~main_valid}};

  always_ff @(posedge clk) begin
    if (main_free_copy[0]) begin
      main_data[127:0] <= extra_valid ? extra_data[127:0] : ing_tdata[127:0];
    end
    if (main_free_copy[1]) begin
      main_data[255:128] <= extra_valid ? extra_data[255:128] : ing_tdata[255:128];
    end
    if (main_free_copy[3]) begin
      main_keep          <= extra_valid ? extra_keep : ing_tkeep;
      main_tid           <= extra_valid ? extra_tid : ing_tid;
      main_last          <= extra_valid ? extra_last : ing_tlast;
      main_info          <= extra_valid ? extra_info : ing_info;
    end
  end

  always_ff @(posedge clk) begin
    if (accept & (extra_valid | ~main_free_copy[2])) begin
      extra_data <= ing_tdata;
      extra_keep <= ing_tkeep;
      extra_tid  <= ing_tid;
      extra_last <= ing_tlast;
      extra_info <= ing_info;
    end
  end

  // invariants, held off by the reset pin until the reset tree has reached this unit
  a_no_overflow: assert property (@(posedge clk) disable iff (rst_core_n !== 1'b1 || reset !== 1'b0)
    accept |-> ~(main_valid & extra_valid & ~main_take));

endmodule
