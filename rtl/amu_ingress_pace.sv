module amu_ingress_pace #(
  parameter int INFO_BITS = 21
) (
  input  logic                 clk,
  input  logic                 rst_core_n,
  input  logic                 reset,

  input  logic                 accept,
  input  logic                 waiting,
  input  logic [255:0]         ing_tdata,
  input  logic [31:0]          ing_tkeep,
  input  logic [1:0]           ing_tid,
  input  logic                 ing_tlast,
  output logic [INFO_BITS-1:0] ing_info,

  input  logic                 main_valid,
  input  logic                 main_new,
  input  logic [255:0]         main_data,
  input  logic [31:0]          main_keep,
  input  logic [1:0]           main_tid,
  input  logic                 main_last,
  input  logic [INFO_BITS-1:0] main_info,
  input  logic [224:0]         main_end,
  input  logic                 extra_valid,

  input  logic                 main_take,
  input  logic                 take,
  input  logic                 step_done,
  input  logic [1:0]           step_items,
  input  logic                 pending0_valid,
  input  logic                 pending1_valid,

  output logic                 allow
);

  // A beat costs the finder one cycle a step and the operation stage one cycle a write, and a write
  // never leaves before its step. The port costs beats of one step and tracks where each context's next
  // beat starts; the input register costs every beat again and follows the beats of more steps.
  localparam logic [4:0] WORK_UNKNOWN = 5'd6;

  typedef struct packed {
    logic [8:0] end1;
    logic       two;
    logic       tail;
    logic       separate;
    logic [8:0] first;
  } info_t;

  function automatic logic [31:0] position_hot(input logic [8:0] position);
    return (position < 9'd32) ? (32'd1 << position[4:0]) : 32'd0;
  endfunction

  // each context's next beat
  logic [3:0] track_open;
  logic [3:0] track_straddle;
  logic [7:0] track_remain [0:3];
  logic [4:0] track_rotate [0:3];
  logic [7:0] track_length [0:3];

  // The port's entry for an accepted beat waits a cycle as a candidate before it is stored, so that
  // no tracking register waits for the port's valid and context.
  logic [3:0] stored_open;
  logic [3:0] stored_straddle;
  logic [7:0] stored_remain [0:3];
  logic [4:0] stored_rotate [0:3];
  logic [7:0] stored_length [0:3];
  logic       candidate_valid;
  logic [1:0] candidate_context;
  logic       candidate_open;
  logic       candidate_straddle;
  logic [7:0] candidate_remain;
  logic [4:0] candidate_rotate;
  logic [7:0] candidate_length;

  for (genvar c = 0; c < 4; c++) begin : g_track
    logic current;

    assign current           = candidate_valid & (candidate_context == 2'(c));
    assign track_open[c]     = current ? candidate_open : stored_open[c];
    assign track_straddle[c] = current ? candidate_straddle : stored_straddle[c];
    assign track_remain[c]   = current ? candidate_remain : stored_remain[c];
    assign track_rotate[c]   = current ? candidate_rotate : stored_rotate[c];
    assign track_length[c]   = current ? candidate_length : stored_length[c];
  end

  // beat on the port
  logic [7:0]  port_byte [0:31];
  logic [24:0] port_more;
  logic [23:0] port_more_last;
  logic [24:0] port_fits;
  logic [7:0]  port_five;

  for (genvar j = 0; j < 32; j++) begin : g_port_byte
    assign port_byte[j] = ing_tdata[8*j +: 8];
  end

  // header at each position
  for (genvar p = 0; p < 25; p++) begin : g_port_position
    assign port_more[p] = (p <= 16) && (port_byte[p+1] <= 8'(16 - p));
    assign port_fits[p] = port_byte[p+1] <= 8'(24 - p);
  end

  for (genvar p = 0; p < 24; p++) begin : g_port_last
    logic [31:0] keep_after;

    assign keep_after        = ing_tkeep >> (p + 8);
    assign port_more_last[p] = (port_byte[p+1] < 8'(24 - p)) && keep_after[port_byte[p+1][4:0]];
  end

  for (genvar p = 0; p < 8; p++) begin : g_port_five
    assign port_five[p] = (p >= 1) && (port_byte[p+1] >= 8'd25) && (port_byte[p+1] <= 8'(32 - p));
  end

  // header with one byte in the last beat
  logic [8:0] straddle_first;
  logic       straddle_run;
  logic       straddle_next_open;
  logic       straddle_next_straddle;
  logic [7:0] straddle_next_remain;
  logic [4:0] straddle_next_rotate;
  logic [7:0] straddle_next_length;
  logic [31:0] keep_after_straddle;

  assign keep_after_straddle = ing_tkeep >> 7;
  assign straddle_first      = 9'(port_byte[0]) + 9'd7;
  assign straddle_run        = ing_tlast ? ((port_byte[0] < 8'd25) && keep_after_straddle[port_byte[0][4:0]]) :
                                           (port_byte[0] < 8'd18);

  assign straddle_next_open     = port_byte[0] != 8'd25;
  assign straddle_next_straddle = (port_byte[0] >= 8'd18) && (port_byte[0] <= 8'd24);
  assign straddle_next_remain   = port_byte[0] - 8'd25;
  assign straddle_next_rotate   = straddle_next_straddle ? straddle_first[4:0] : 5'd31;

  always_comb begin
    straddle_next_length = '0;
    for (int q = 25; q < 31; q++) begin
      straddle_next_length = straddle_next_length | ({8{port_byte[0] == 8'(q - 7)}} & port_byte[q+1]);
    end
  end

  // The end of the beat's first own header is found here, so the input register never holds the beat.
  logic [8:0] straddle_end1;

  always_comb begin
    straddle_end1 = (port_byte[0] > 8'd17) ? 9'(port_byte[0]) + 9'd15 : 9'd0;
    for (int q = 7; q < 25; q++) begin
      straddle_end1 = straddle_end1 | ({9{port_byte[0] == 8'(q - 7)}} & (9'(port_byte[q+1]) + 9'(q + 8)));
    end
  end

  // Each context works the beat out as if it were its own, so that the port's context is chosen last.
  logic [3:0] context_simple;
  logic [3:0] context_extra;
  logic [3:0] context_two;
  logic [3:0] context_five;
  logic [3:0] context_five_after;
  logic [3:0] context_from_byte0;
  logic [3:0] context_separate;
  logic [8:0] context_first      [0:3];
  logic [8:0] context_end1       [0:3];
  logic [3:0] context_next_open;
  logic [3:0] context_next_straddle;
  logic [7:0] context_next_remain [0:3];
  logic [4:0] context_next_rotate [0:3];
  logic [7:0] context_next_length [0:3];

  for (genvar c = 0; c < 4; c++) begin : g_context
    logic [8:0]  first;
    logic [31:0] at;
    logic        two;
    logic [7:0]  length;
    logic        more;
    logic        fits;
    logic        run;
    logic [8:0]  boundary;

    // first header
    always_comb begin
      first = 9'd0;
      if (track_straddle[c]) begin
        first = 9'(track_length[c]) + 9'(track_rotate[c]) - 9'd24;
      end else if (track_open[c]) begin
        first = {1'b0, track_remain[c]};
      end
    end

    assign at  = position_hot(first);
    assign two = track_open[c] && (track_rotate[c] != 5'd0) && (first <= 9'd32) && (first > 9'(track_rotate[c]));

    assign context_first[c]      = first;
    assign context_two[c]        = two;
    assign context_separate[c]   = track_straddle[c] | two;
    assign context_from_byte0[c] = track_straddle[c] & (track_rotate[c] == 5'd31);
    assign context_five[c]       = two & (first <= 9'd8);

    // cost
    always_comb begin
      length = '0;
      for (int p = 0; p < 25; p++) begin
        length = length | ({8{at[p]}} & port_byte[p+1]);
      end
    end

    assign context_end1[c] = first + 9'd8 + 9'(length);

    assign more = ing_tlast ? |(at[23:0] & port_more_last) : |(at[24:0] & port_more);
    assign fits = |(at[24:0] & port_fits);
    assign run  = ing_tlast ? |(at & ing_tkeep) : |at[24:0];

    assign context_simple[c] = context_from_byte0[c] ? ~straddle_run : (~run | (~context_separate[c] & ~more));
    assign context_extra[c]  = context_from_byte0[c] ? (port_byte[0] == 8'd25) :
                               run ? (track_open[c] & (ing_tlast | fits | at[0])) : two;
    assign boundary          = run ? context_end1[c] : first;

    // next beat
    logic       next_straddle;
    logic [7:0] next_length;

    assign next_straddle = (boundary >= 9'd25) & (boundary <= 9'd31);

    always_comb begin
      next_length = '0;
      for (int q = 25; q < 31; q++) begin
        next_length = next_length | ({8{boundary[4:0] == 5'(q)}} & port_byte[q+1]);
      end
    end

    assign context_next_open[c]     = context_from_byte0[c] ? straddle_next_open : (boundary != 9'd32);
    assign context_next_straddle[c] = context_from_byte0[c] ? straddle_next_straddle : next_straddle;
    assign context_next_remain[c]   = context_from_byte0[c] ? straddle_next_remain : 8'(boundary - 9'd32);
    assign context_next_rotate[c]   = context_from_byte0[c] ? straddle_next_rotate :
                                      next_straddle ? boundary[4:0] : run ? first[4:0] : track_rotate[c];
    assign context_next_length[c]   = context_from_byte0[c] ? straddle_next_length : next_length;

    // two writes ahead of three headers
    assign context_five_after[c] = ~context_from_byte0[c] &
                                   (run ? |(at[7:0] & port_five) :
                                          (track_open[c] && (track_rotate[c] != 5'd0) && (first >= 9'd33) &&
                                           (first <= 9'd40) && (first - 9'd32 > 9'(track_rotate[c]))));
  end

  // port's context
  logic [3:0] port_context;
  info_t      port_info;

  assign port_context = 4'd1 << ing_tid;

  always_comb begin
    port_info = '0;
    for (int c = 0; c < 4; c++) begin
      if (port_context[c]) begin
        port_info.first      = context_from_byte0[c] ? straddle_first : context_first[c];
        port_info.end1       = context_from_byte0[c] ? straddle_end1 : context_end1[c];
        port_info.separate   = context_separate[c];
        port_info.tail       = track_open[c];
        port_info.two        = context_from_byte0[c] ? context_extra[c] : context_two[c];
      end
    end
  end

  assign ing_info = port_info;

  // beat in the input register
  info_t       held;
  logic [7:0]  held_byte [0:31];
  logic [8:0]  held_end  [0:24];
  logic [24:0] held_more;
  logic [24:0] held_fits;
  logic [7:0]  held_five;

  assign held = info_t'(main_info);

  for (genvar j = 0; j < 32; j++) begin : g_held_byte
    assign held_byte[j] = main_data[8*j +: 8];
  end

  for (genvar p = 0; p < 25; p++) begin : g_held_position
    logic [31:0] keep_after;

    assign keep_after   = main_keep >> (p + 8);
    assign held_end[p]  = main_end[9*p +: 9];
    assign held_more[p] = main_last ? ((p < 24) && (held_byte[p+1] < 8'(24 - p)) && keep_after[held_byte[p+1][4:0]]) :
                                      ((p <= 16) && (held_byte[p+1] <= 8'(16 - p)));
    assign held_fits[p] = held_byte[p+1] <= 8'(24 - p);
  end

  for (genvar p = 0; p < 8; p++) begin : g_held_five
    assign held_five[p] = (p >= 1) && (held_byte[p+1] >= 8'd25) && (held_byte[p+1] <= 8'(32 - p));
  end

  function automatic logic [8:0] end_at(input logic [31:0] at, input logic [8:0] ends [0:24]);
    logic [8:0] result;
    result = '0;
    for (int p = 0; p < 25; p++) begin
      result = result | ({9{at[p]}} & ends[p]);
    end
    return result;
  endfunction

  // header chain
  logic [8:0]  held_first;
  logic [31:0] held_at0;
  logic [8:0]  held_end1;
  logic [31:0] held_at1;
  logic [8:0]  held_end2;
  logic [31:0] held_at2;
  logic [8:0]  held_end3;
  logic        held_run;
  logic        held_more1;
  logic        held_more2;
  logic        held_more3;
  logic        held_own_first;
  logic        held_own_second;
  logic [1:0]  held_first_writes;
  logic        held_unknown;

  assign held_first = held.first;
  assign held_at0   = position_hot(held_first);
  assign held_end1  = held.end1;

  assign held_at1   = position_hot(held_end1);
  assign held_end2  = end_at(held_at1, held_end);
  assign held_at2   = position_hot(held_end2);
  assign held_end3  = end_at(held_at2, held_end);

  assign held_run   = main_last ? |(held_at0 & main_keep) : |held_at0[24:0];
  assign held_more1 = held_run & |(held_at0[24:0] & held_more);
  assign held_more2 = held_more1 & |(held_at1[24:0] & held_more);
  assign held_more3 = held_more2 & |(held_at2[24:0] & held_more);

  assign held_own_first    = main_last | |(held_at0[24:0] & held_fits) | held_at0[0];
  assign held_own_second   = main_last | |(held_at1[24:0] & held_fits);
  assign held_first_writes = {1'b0, held.tail} + {1'b0, held.two} + {1'b0, ~held.separate & held_run & held_own_first};

  // beats of up to two steps
  logic       held_steps_one;
  logic       held_steps_two;
  logic       held_second_writes;
  logic [4:0] held_k;
  logic [4:0] held_w;
  logic [4:0] held_m;

  assign held_steps_one     = ~held_run | (~held.separate & ~held_more1);
  assign held_unknown       = ~held_steps_one;
  assign held_steps_two     = held_run & ((held.separate & ~held_more1) | (~held.separate & held_more1 & ~held_more2));
  assign held_second_writes = held.separate ? held_own_first : held_own_second;

  always_comb begin
    held_k = WORK_UNKNOWN;
    held_w = WORK_UNKNOWN;
    held_m = WORK_UNKNOWN;
    if (held_steps_one) begin
      held_k = 5'd1;
      held_w = 5'(held_first_writes);
      held_m = 5'(held_first_writes);
    end else if (held_steps_two) begin
      held_k = 5'd2;
      held_w = 5'(held_first_writes) + 5'(held_second_writes);
      held_m = 5'd1 + 5'(held_second_writes) + 5'(held_first_writes == 2'd2);
    end
  end

  // whole cost and next state
  logic [2:0]  held_steps;
  logic [8:0]  held_boundary;
  logic [4:0]  held_boundary_rotate;
  logic        held_own_last;
  logic        held_five_after;

  assign held_steps = held_run ? 3'(held.separate) + 3'd1 + 3'(held_more1) + 3'(held_more2) + 3'(held_more3) : 3'd1;

  always_comb begin
    held_boundary        = held_first;
    held_boundary_rotate = track_rotate[main_tid];
    if (held_more3) begin
      held_boundary        = held_end[24];
      held_boundary_rotate = held_end3[4:0];
    end else if (held_more2) begin
      held_boundary        = held_end3;
      held_boundary_rotate = held_end2[4:0];
    end else if (held_more1) begin
      held_boundary        = held_end2;
      held_boundary_rotate = held_end1[4:0];
    end else if (held_run) begin
      held_boundary        = held_end1;
      held_boundary_rotate = held_first[4:0];
    end
  end

  assign held_own_last    = main_last | (held_more3 ? held_fits[24] :
                                         held_more2 ? |(held_at2[24:0] & held_fits) :
                                         held_more1 ? held_own_second : held_own_first);
  assign held_five_after  = ~main_last & held_run & ~held_more1 & |(held_at0[7:0] & held_five);

  logic [7:0] held_straddle_length;

  always_comb begin
    held_straddle_length = '0;
    for (int q = 25; q < 31; q++) begin
      held_straddle_length = held_straddle_length | ({8{held_boundary[4:0] == 5'(q)}} & held_byte[q+1]);
    end
  end

  // An entry that the port writes for a beat of more steps is read by no one before the input
  // register replaces it, since the next beat waits for that.
  logic resolving;
  logic port_enter;
  logic held_straddle;

  assign resolving     = main_valid & held_unknown & ~main_last & main_new;
  assign port_enter    = accept;
  assign held_straddle = (held_boundary >= 9'd25) & (held_boundary <= 9'd31);

  always_ff @(posedge clk) begin
    if (reset) begin
      stored_open     <= '0;
      stored_straddle <= '0;
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= port_enter;
      for (int c = 0; c < 4; c++) begin
        if (resolving && (main_tid == 2'(c))) begin
          stored_open[c]     <= held_boundary != 9'd32;
          stored_straddle[c] <= held_straddle;
        end else if (candidate_valid && (candidate_context == 2'(c))) begin
          stored_open[c]     <= candidate_open;
          stored_straddle[c] <= candidate_straddle;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (resolving && (main_tid == 2'(c))) begin
        stored_remain[c] <= 8'(held_boundary - 9'd32);
        stored_rotate[c] <= held_straddle ? held_boundary[4:0] : held_boundary_rotate;
        stored_length[c] <= held_straddle_length;
      end else if (candidate_valid && (candidate_context == 2'(c))) begin
        stored_remain[c] <= candidate_remain;
        stored_rotate[c] <= candidate_rotate;
        stored_length[c] <= candidate_length;
      end
    end
  end

  // candidate entry
  always_ff @(posedge clk) begin
    candidate_context  <= ing_tid;
    candidate_open     <= 1'b0;
    candidate_straddle <= 1'b0;
    candidate_remain   <= '0;
    candidate_rotate   <= '0;
    candidate_length   <= '0;
    for (int c = 0; c < 4; c++) begin
      if (port_context[c]) begin
        candidate_open     <= ~ing_tlast & context_next_open[c];
        candidate_straddle <= ~ing_tlast & context_next_straddle[c];
        candidate_remain   <= context_next_remain[c];
        candidate_rotate   <= context_next_rotate[c];
        candidate_length   <= context_next_length[c];
      end
    end
  end

  // work left under the finder
  logic [2:0] finder_steps;
  logic       finder_first;
  logic [1:0] finder_first_writes;
  logic       finder_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      finder_steps <= '0;
      finder_first <= 1'b0;
    end else if (main_take) begin
      finder_steps <= held_steps;
      finder_first <= 1'b1;
    end else if (take & step_done) begin
      finder_steps <= '0;
      finder_first <= 1'b0;
    end else if (take) begin
      finder_steps <= (finder_steps > 3'd1) ? finder_steps - 3'd1 : finder_steps;
      finder_first <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (main_take) begin
      finder_first_writes <= held_first_writes;
      finder_last         <= held_own_last;
    end
  end

  // work ahead, part by part
  logic [4:0] finder_k;
  logic [4:0] finder_w;
  logic [4:0] finder_m;
  logic [4:0] extra_k;
  logic [4:0] extra_w;
  logic [4:0] before_pending;
  logic [4:0] before_finder;
  logic [4:0] before_main;
  logic [4:0] before_steps;
  logic [4:0] main_k;
  logic [4:0] main_w;
  logic [4:0] main_m;

  always_comb begin
    finder_k = 5'(finder_steps);
    finder_w = 5'd0;
    finder_m = 5'd0;
    if (finder_steps == 3'd1) begin
      finder_w = finder_first ? 5'(finder_first_writes) : 5'(finder_last);
      finder_m = finder_w;
    end else if (finder_steps != 3'd0) begin
      finder_w = finder_k - 5'd2 + 5'(finder_last) + (finder_first ? 5'(finder_first_writes) : 5'd1);
      finder_m = finder_k - 5'd1 + 5'(finder_last) + 5'(finder_first & (finder_first_writes == 2'd2));
    end
  end
  // A beat in the skid register came in during a stall and is not costed; it holds the next one back.
  assign extra_k  = extra_valid ? WORK_UNKNOWN : 5'd0;
  assign extra_w  = extra_valid ? WORK_UNKNOWN : 5'd0;

  assign before_pending = 5'(pending0_valid) + 5'(pending1_valid) + finder_w + extra_w;
  assign before_finder  = finder_m + extra_w;
  assign before_main    = finder_k + extra_w;
  assign before_steps   = finder_k + extra_k;

  assign main_k = main_valid ? held_k : 5'd0;
  assign main_w = main_valid ? held_w : 5'd0;
  assign main_m = main_valid ? held_m : 5'd0;

  // The held beat's counts are late and take few values, so each of them selects a comparison of the
  // early part instead of being added.
  function automatic logic fits_within(input int steps, input int writes, input logic [4:0] k,
                                       input logic [4:0] w, input logic [4:0] m, input logic [4:0] early_steps,
                                       input logic [4:0] early_pending, input logic [4:0] early_finder,
                                       input logic [4:0] early_main);
    logic steps_fit;
    logic writes_fit;
    logic finish_late;

    steps_fit   = 1'b0;
    writes_fit  = 1'b0;
    finish_late = (m > 5'(writes)) | (k > 5'(writes));
    for (int x = 0; x <= 6; x++) begin
      if (x <= steps) begin
        steps_fit = steps_fit | ((k == 5'(x)) & (early_steps <= 5'(steps - x)));
      end
      if (x <= writes) begin
        writes_fit  = writes_fit | ((w == 5'(x)) & (early_pending <= 5'(writes - x)) &
                                    (early_finder <= 5'(writes - x)));
        finish_late = finish_late | (((m == 5'(x)) | (k == 5'(x))) & (early_main > 5'(writes - x)));
      end
    end
    return steps_fit & writes_fit & ~finish_late;
  endfunction

  // The next beat is accepted only if the steps ahead of it end within three cycles and the writes
  // within four, which keeps its last message within 13 cycles. A beat held on the port is the next
  // one accepted, so its own cost is used instead, and its writes must end within six cycles.
  logic fit_idle;
  logic fit_idle_five;
  logic fit_one;
  logic fit_one_five;
  logic fit_two;
  logic fit_two_five;
  logic fit_held_one;
  logic fit_held_two;

  assign fit_idle      = fits_within(3, 4, main_k, main_w, main_m, before_steps, before_pending, before_finder, before_main);
  assign fit_idle_five = fits_within(3, 3, main_k, main_w, main_m, before_steps, before_pending, before_finder, before_main);
  assign fit_one       = fits_within(2, 3, main_k, main_w, main_m, before_steps, before_pending, before_finder, before_main);
  assign fit_one_five  = fits_within(2, 2, main_k, main_w, main_m, before_steps, before_pending, before_finder, before_main);
  assign fit_two       = fits_within(2, 2, main_k, main_w, main_m, before_steps, before_pending, before_finder, before_main);
  assign fit_two_five  = fits_within(1, 1, main_k, main_w, main_m, before_steps, before_pending, before_finder, before_main);
  assign fit_held_one  = fits_within(6, 6, main_k, main_w, main_m, before_steps, before_pending, before_finder, before_main);
  assign fit_held_two  = fits_within(5, 5, main_k, main_w, main_m, before_steps, before_pending, before_finder, before_main);

  // A beat that may need five write cycles lowers the write limit while any context could start one.
  logic five_early;
  logic five_others [0:3];
  logic [3:0] context_allow_accept;
  logic [3:0] context_allow_waiting;
  logic       allow_accept;
  logic       allow_waiting;

  assign five_early = resolving & held_five_after;

  for (genvar c = 0; c < 4; c++) begin : g_allow
    logic five_then;

    always_comb begin
      five_others[c] = five_early;
      for (int d = 0; d < 4; d++) begin
        if ((d != c) && !(resolving && (main_tid == 2'(d)))) begin
          five_others[c] = five_others[c] | context_five[d];
        end
      end
    end

    assign five_then = five_others[c] | (~ing_tlast & context_five_after[c]);

    assign context_allow_accept[c]  = context_simple[c] & (context_extra[c] ? (five_then ? fit_two_five : fit_two) :
                                                                              (five_then ? fit_one_five : fit_one));
    assign context_allow_waiting[c] = context_simple[c] & (context_extra[c] ? fit_held_two : fit_held_one);
  end

  always_comb begin
    allow_accept  = 1'b0;
    allow_waiting = 1'b0;
    for (int c = 0; c < 4; c++) begin
      allow_accept  = allow_accept | (port_context[c] & context_allow_accept[c]);
      allow_waiting = allow_waiting | (port_context[c] & context_allow_waiting[c]);
    end
  end

  // acceptance
  logic five;

  assign five = |(context_five & ~({4{resolving}} & (4'd1 << main_tid))) | five_early;

  always_comb begin
    allow = five ? fit_idle_five : fit_idle;
    if (accept) begin
      allow = allow_accept;
    end else if (waiting && !resolving) begin
      allow = allow_waiting | (five ? fit_idle_five : fit_idle);
    end
  end

  // invariants, held off by the reset pin until the reset tree has reached this unit
  a_steps_predicted: assert property (@(posedge clk) disable iff (rst_core_n !== 1'b1 || reset !== 1'b0)
    (take & ~step_done) |-> (finder_steps > 3'd1));
  a_first_writes_predicted: assert property (@(posedge clk) disable iff (rst_core_n !== 1'b1 || reset !== 1'b0)
    (take & finder_first) |-> ({1'b0, step_items[0]} + {1'b0, step_items[1]} <= finder_first_writes));
  a_last_writes_predicted: assert property (@(posedge clk) disable iff (rst_core_n !== 1'b1 || reset !== 1'b0)
    (take & ~finder_first & (finder_steps == 3'd1)) |-> ({1'b0, step_items[0]} <= {1'b0, finder_last}));

endmodule
