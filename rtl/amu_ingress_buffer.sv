module amu_ingress_buffer #(
  parameter int EXTRA = 2
) (
  input  logic         clk,
  input  logic         rst_core_n,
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
  input  logic         main_take,
  input  logic [3:0]   main_take_copy
);

  localparam int PW = $clog2(EXTRA);

  // beats behind the input register, in a ring
  logic [255:0]  extra_data [0:EXTRA-1];
  logic [31:0]   extra_keep [0:EXTRA-1];
  logic [1:0]    extra_tid  [0:EXTRA-1];
  logic          extra_last [0:EXTRA-1];
  logic [PW-1:0] read_index;
  logic [PW-1:0] write_index;
  logic [PW:0]   extra_count;

  logic accept;
  logic extra_any;
  logic main_free;
  logic push;
  logic pop;

  assign accept    = ing_tvalid & ing_tready;
  assign extra_any = extra_count != '0;
  assign main_free = main_take | ~main_valid;
  assign pop       = main_free & extra_any;
  assign push      = accept & ~(main_free & ~extra_any);

  // occupancy
  logic          main_valid_next;
  logic [PW:0]   extra_count_next;

  assign main_valid_next  = main_free ? (extra_any | accept) : 1'b1;
  assign extra_count_next = extra_count + (PW+1)'(push) - (PW+1)'(pop);

  // The ready register looks only at the room left, so the port never waits on a forecast. A beat can
  // arrive in every cycle that it is high, which the room after this cycle covers.
  always_ff @(posedge clk) begin
    if (reset) begin
      main_valid  <= 1'b0;
      extra_count <= '0;
      read_index  <= '0;
      write_index <= '0;
      ing_tready  <= 1'b0;
    end else begin
      main_valid  <= main_valid_next;
      extra_count <= extra_count_next;
      read_index  <= read_index + PW'(pop);
      write_index <= write_index + PW'(push);
      ing_tready  <= ~core_reset & table_ready & order_ready
                   & ((PW+2)'(main_valid_next) + (PW+2)'(extra_count_next) <= (PW+2)'(EXTRA));
    end
  end

  // a beat is written at the ring's free end whenever it is accepted, and counted only when it stays there
  always_ff @(posedge clk) begin
    for (int e = 0; e < EXTRA; e++) begin
      if (accept && (write_index == PW'(e))) begin
        extra_data[e] <= ing_tdata;
        extra_keep[e] <= ing_tkeep;
        extra_tid[e]  <= ing_tid;
        extra_last[e] <= ing_tlast;
      end
    end
  end

  // the input register takes the oldest beat, with a copy of the late take for each group of registers
  logic [255:0] oldest_data;
  logic [31:0]  oldest_keep;
  logic [1:0]   oldest_tid;
  logic         oldest_last;
  logic [3:0]   main_free_copy;

  assign oldest_data    = extra_any ? extra_data[read_index] : ing_tdata;
  assign oldest_keep    = extra_any ? extra_keep[read_index] : ing_tkeep;
  assign oldest_tid     = extra_any ? extra_tid[read_index] : ing_tid;
  assign oldest_last    = extra_any ? extra_last[read_index] : ing_tlast;
  assign main_free_copy = main_take_copy | {4{~main_valid}};

  always_ff @(posedge clk) begin
    if (main_free_copy[0]) begin
      main_data[127:0] <= oldest_data[127:0];
    end
    if (main_free_copy[1]) begin
      main_data[255:128] <= oldest_data[255:128];
    end
    if (main_free_copy[3]) begin
      main_keep <= oldest_keep;
      main_tid  <= oldest_tid;
      main_last <= oldest_last;
    end
  end

  // invariants, held off by the reset pin until the reset tree has reached this unit
  a_no_overflow: assert property (@(posedge clk) disable iff (rst_core_n !== 1'b1 || reset !== 1'b0)
    accept |-> ~(main_valid & (extra_count == (PW+1)'(EXTRA)) & ~main_take));
  a_ring_bound: assert property (@(posedge clk) disable iff (rst_core_n !== 1'b1 || reset !== 1'b0)
    extra_count <= (PW+1)'(EXTRA));

endmodule
