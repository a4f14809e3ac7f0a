module amu_ingress_skid (
  input  logic         clk,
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

  output logic         main_valid,
  output logic [255:0] main_data,
  output logic [31:0]  main_keep,
  output logic [1:0]   main_tid,
  output logic         main_last,
  input  logic         main_take
);

  logic         extra_valid;
  logic [255:0] extra_data;
  logic [31:0]  extra_keep;
  logic [1:0]   extra_tid;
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
      extra_valid <= 1'b0;
      ing_tready  <= 1'b0;
    end else begin
      main_valid  <= main_valid_next;
      extra_valid <= extra_valid_next;
      ing_tready  <= ~core_reset & table_ready & order_ready & ~(main_valid_next & extra_valid_next);
    end
  end

  // main takes the older beat
  always_ff @(posedge clk) begin
    if (main_free) begin
      if (extra_valid) begin
        main_data <= extra_data;
        main_keep <= extra_keep;
        main_tid  <= extra_tid;
        main_last <= extra_last;
      end else begin
        main_data <= ing_tdata;
        main_keep <= ing_tkeep;
        main_tid  <= ing_tid;
        main_last <= ing_tlast;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept & (extra_valid | ~main_free)) begin
      extra_data <= ing_tdata;
      extra_keep <= ing_tkeep;
      extra_tid  <= ing_tid;
      extra_last <= ing_tlast;
    end
  end

  a_no_overflow: assert property (@(posedge clk) disable iff (reset)
    accept |-> ~(main_valid & extra_valid & ~main_take));

endmodule
