module amu_dispatch_output (
  input  logic         clk,
  input  logic         rst_core_n,
  input  logic         core_reset,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         reserve,
  output logic         space,

  input  logic         beat_valid,
  input  logic         beat_early,
  input  logic [255:0] beat_data,
  input  logic [4:0]   beat_keep,
  input  logic [3:0]   beat_dest,
  input  logic         beat_last,

  output logic [255:0] dsp_tdata,
  output logic [31:0]  dsp_tkeep,
  output logic [3:0]   dsp_tdest,
  output logic         dsp_tlast,
  output logic         dsp_tvalid,
  input  logic         dsp_tready
);

  function automatic logic [31:0] keep_mask(input logic [4:0] last_byte);
    logic [31:0] mask;
    for (int i = 0; i < 32; i++) begin
      mask[i] = 5'(i) <= last_byte;
    end
    return mask;
  endfunction

  // up to five beats are in flight between an issue and its registered accept, and six while a beat waits
  // in the hold register. the output register, four skid entries and the hold register take all six, so
  // issue stops when six are taken.
  logic [2:0] occupancy;
  logic [2:0] occupancy_left;
  logic       accepted;
  logic       below_limit;

  assign occupancy_left = occupancy - {2'b00, accepted};
  assign space          = below_limit || accepted;

  always_ff @(posedge clk) begin
    if (reset) begin
      occupancy   <= '0;
      below_limit <= 1'b1;
      accepted    <= 1'b0;
    end else begin
      occupancy   <= occupancy_left + {2'b00, reserve};
      below_limit <= reserve ? occupancy_left < 3'd5 : occupancy_left < 3'd6;
      accepted    <= dsp_tvalid && dsp_tready;
    end
  end

  // hold register
  // a beat read early waits here for the beat in front of it, and the beats behind it pass through one
  // cycle late until the stream has a gap. a beat also waits here when the skid entries are full, which
  // is judged from the registered count, so that dsp_tready stays out of this stage.
  logic         hold_valid;
  logic         hold_waiting;
  logic         hold_next;
  logic         hold_load;
  logic         hold_clk;
  logic [255:0] hold_data;
  logic [4:0]   hold_keep;
  logic [3:0]   hold_dest;
  logic         hold_last;
  logic         skid_room;
  logic [2:0]   skid_count;

  assign skid_room = skid_count != 3'd4;
  assign hold_next = hold_valid && !hold_waiting;
  assign hold_load = beat_valid && (beat_early || hold_next || !skid_room);

  always_ff @(posedge clk) begin
    if (reset) begin
      hold_valid   <= 1'b0;
      hold_waiting <= 1'b0;
    end else if (hold_load) begin
      hold_valid   <= 1'b1;
      hold_waiting <= beat_early;
    end else if (beat_valid) begin
      hold_waiting <= 1'b0;
    end else if (hold_next && skid_room) begin
      hold_valid <= 1'b0;
    end
  end

  amu_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_load),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_data <= beat_data;
    hold_keep <= beat_keep;
    hold_dest <= beat_dest;
    hold_last <= beat_last;
  end

  // beats in order
  logic         ordered_valid;
  logic [255:0] ordered_data;
  logic [4:0]   ordered_keep;
  logic [3:0]   ordered_dest;
  logic         ordered_last;

  assign ordered_valid = skid_room && (hold_next || (beat_valid && !beat_early));
  assign ordered_data  = hold_next ? hold_data : beat_data;
  assign ordered_keep  = hold_next ? hold_keep : beat_keep;
  assign ordered_dest  = hold_next ? hold_dest : beat_dest;
  assign ordered_last  = hold_next ? hold_last : beat_last;

  // skid entries
  logic [3:0][255:0] skid_data;
  logic [3:0][4:0]   skid_keep;
  logic [3:0][3:0]   skid_dest;
  logic [3:0]        skid_last;
  logic [1:0]        write_pointer;
  logic [1:0]        read_pointer;
  logic              skid_empty;
  logic              output_free;
  logic              store;

  assign skid_empty  = skid_count == 3'd0;
  assign output_free = !dsp_tvalid || dsp_tready;
  assign store       = ordered_valid && !(output_free && skid_empty);

  // each beat is written at the write pointer, which moves only when the beat stays, so that dsp_tready
  // reaches no data enable
  for (genvar i = 0; i < 4; i++) begin : g_skid
    logic         skid_clk;
    logic [255:0] data;
    logic [4:0]   keep;
    logic [3:0]   dest;
    logic         last;

    amu_clock_gate u_gate (
      .clk         (clk),
      .enable      (ordered_valid && write_pointer == 2'(i)),
      .test_enable (scan_en),
      .gated_clk   (skid_clk)
    );

    always_ff @(posedge skid_clk) begin
      data <= ordered_data;
      keep <= ordered_keep;
      dest <= ordered_dest;
      last <= ordered_last;
    end

    assign skid_data[i] = data;
    assign skid_keep[i] = keep;
    assign skid_dest[i] = dest;
    assign skid_last[i] = last;
  end

  // dsp_tready arrives late, so it only selects between outcomes formed without it
  logic [1:0] write_pointer_held;
  logic [1:0] write_pointer_free;
  logic [1:0] read_pointer_free;
  logic [2:0] skid_count_held;
  logic [2:0] skid_count_free;

  assign write_pointer_held = write_pointer + {1'b0, ordered_valid};
  assign write_pointer_free = write_pointer + {1'b0, ordered_valid && !skid_empty};
  assign read_pointer_free  = read_pointer + {1'b0, !skid_empty};
  assign skid_count_held    = skid_count + {2'b00, ordered_valid};
  assign skid_count_free    = skid_empty ? skid_count : skid_count + {2'b00, ordered_valid} - 3'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      skid_count    <= '0;
    end else begin
      write_pointer <= output_free ? write_pointer_free : write_pointer_held;
      read_pointer  <= output_free ? read_pointer_free : read_pointer;
      skid_count    <= output_free ? skid_count_free : skid_count_held;
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (core_reset || reset) begin
      dsp_tvalid <= 1'b0;
    end else if (output_free) begin
      dsp_tvalid <= ordered_valid || !skid_empty;
    end
  end

  // the output register loads only with a beat, and its sideband is reset, so that no output is unknown
  // before the first packet
  logic output_load;
  logic output_clk;

  assign output_load = reset || (output_free && (ordered_valid || !skid_empty));

  amu_clock_gate u_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    dsp_tdata <= skid_empty ? ordered_data : skid_data[read_pointer];
  end

  always_ff @(posedge output_clk) begin
    if (reset) begin
      dsp_tkeep <= '0;
      dsp_tdest <= '0;
      dsp_tlast <= 1'b0;
    end else begin
      dsp_tkeep <= keep_mask(skid_empty ? ordered_keep : skid_keep[read_pointer]);
      dsp_tdest <= skid_empty ? ordered_dest : skid_dest[read_pointer];
      dsp_tlast <= skid_empty ? ordered_last : skid_last[read_pointer];
    end
  end

  // invariants, held off by the reset pin until the reset tree has reached this unit
  assert property (@(posedge clk) disable iff (rst_core_n !== 1'b1 || reset !== 1'b0) !(store && skid_count == 3'd4));
  assert property (@(posedge clk) disable iff (rst_core_n !== 1'b1 || reset !== 1'b0) occupancy <= 3'd6);
  assert property (@(posedge clk) disable iff (rst_core_n !== 1'b1 || reset !== 1'b0)
    !(beat_valid && hold_valid && !skid_room));
  assert property (@(posedge clk) disable iff (rst_core_n !== 1'b1 || reset !== 1'b0)
    !(beat_valid && beat_early && hold_waiting));

endmodule
