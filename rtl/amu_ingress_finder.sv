module amu_ingress_finder (
  input  logic         clk,
  input  logic         rst_core_n,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         main_valid,
  input  logic [255:0] main_data,
  input  logic [31:0]  main_keep,
  input  logic [1:0]   main_tid,
  input  logic         main_last,
  output logic         main_take,
  output logic [3:0]   main_take_copy,

  input  logic         lookup_hold,
  output logic         lookup_valid,
  output logic [7:0]   lookup_handler,

  input  logic         op_room,
  output logic         op_candidate,
  output logic         op_push,
  output logic         op_header_valid,
  output logic         op_header_lookup,
  output logic         op_header_no_alloc,
  output logic         op_header_err_length,
  output logic         op_header_err_source,
  output logic [1:0]   op_header_context,
  output logic [7:0]   op_header_handler,
  output logic [7:0]   op_header_length,
  output logic         op_header_beats_odd,
  output logic         op_write_valid,
  output logic         op_write_truncate,
  output logic         op_write_last,
  output logic         op_write_new,
  output logic         op_write_orphan,
  output logic [1:0]   op_write_age,
  output logic [1:0]   op_write_context,
  output logic [8:0]   op_write_source,
  output logic [255:0] op_write_data
);

  localparam logic [1:0] KIND_END      = 2'd0;
  localparam logic [1:0] KIND_HEADER   = 2'd1;
  localparam logic [1:0] KIND_PARTIAL  = 2'd2;
  localparam logic [1:0] KIND_STRADDLE = 2'd3;

  localparam logic [1:0] STAGE_CONT     = 2'd0;
  localparam logic [1:0] STAGE_HEAD     = 2'd1;
  localparam logic [1:0] STAGE_STRADDLE = 2'd2;

  // what starts at a byte position of the beat
  function automatic logic [1:0] position_kind(
    input logic [8:0] position,
    input logic [5:0] nbytes,
    input logic       last
  );
    if (position >= {3'b000, nbytes}) begin
      return KIND_END;
    end
    if (last && (position + 9'd8 > {3'b000, nbytes})) begin
      return KIND_PARTIAL;
    end
    if (position >= 9'd25) begin
      return KIND_STRADDLE;
    end
    return KIND_HEADER;
  endfunction

  // precompute on the input register for every position that can hold a whole header
  logic [8:0] main_end        [0:24];
  logic       main_length_bad [0:24];
  logic       main_source_bad [0:24];
  logic [5:0] main_nbytes;

  for (genvar p = 0; p < 25; p++) begin : g_precompute
    assign main_end[p]        = {1'b0, main_data[8*p+8 +: 8]} + 9'(p + 8);
    assign main_length_bad[p] = main_data[8*p+8 +: 8] > 8'd248;
    assign main_source_bad[p] = |main_data[8*p+25 +: 7];
  end

  always_comb begin
    main_nbytes = 6'd32;
    if (main_last) begin
      main_nbytes = '0;
      for (int i = 0; i < 32; i++) begin
        if (main_keep[i]) begin
          main_nbytes = 6'(i + 1);
        end
      end
    end
  end

  // beat under the finder
  logic         beat_valid;
  logic [255:0] beat_data;
  logic [5:0]   beat_nbytes;
  logic         beat_last;
  logic [1:0]   beat_context;
  logic [8:0]   beat_end        [0:24];
  logic         beat_length_bad [0:24];
  logic         beat_source_bad [0:24];
  logic         step_first;
  logic [4:0]   step_position;
  logic         step_partial;
  logic [7:0]   beat_byte       [0:31];

  for (genvar j = 0; j < 32; j++) begin : g_byte
    assign beat_byte[j] = beat_data[8*j +: 8];
  end

  // context state
  logic [3:0] context_open;
  logic [3:0] context_straddle;
  logic [3:0] context_skip;
  logic [3:0] context_discard;
  logic [7:0] context_remain [0:3];
  logic [4:0] context_rotate [0:3];
  logic [8:0] context_source [0:3];

  // copy of the beat's context, taken when the beat is loaded
  logic       start_open;
  logic       start_straddle;
  logic       start_skip;
  logic       start_discard;
  logic [7:0] start_remain;
  logic [4:0] start_rotate;
  logic [8:0] start_source;

  // residues, written one cycle after the step that produced them
  logic         stage_valid;
  logic [1:0]   stage_context;
  logic [247:0] stage_data;
  logic [247:0] residue_data [0:3];
  logic [247:0] residue_view;

  for (genvar c = 0; c < 4; c++) begin : g_residue
    amu_ingress_residue u_residue (
      .clk      (clk),
      .scan_en  (scan_en),
      .load     (stage_valid && (stage_context == 2'(c))),
      .data_in  (stage_data),
      .data_out (residue_data[c])
    );
  end

  assign residue_view = (stage_valid && (stage_context == beat_context)) ? stage_data : residue_data[beat_context];

  // header that straddled into this beat
  logic [2:0] straddled_have;
  logic [7:0] straddled_byte0;
  logic [7:0] straddled_byte1;
  logic [7:0] straddled_byte2;
  logic [7:0] straddled_byte3;
  logic       straddled_partial;
  logic       straddled_length_bad;
  logic       straddled_source_bad;
  logic [8:0] straddled_source;
  logic [8:0] straddled_remain;

  assign straddled_have  = 3'(6'd32 - {1'b0, start_rotate});
  assign straddled_byte0 = residue_view[7:0];
  assign straddled_byte1 = (straddled_have >= 3'd2) ? residue_view[15:8] : beat_byte[0];

  always_comb begin
    case (straddled_have)
      3'd1:    straddled_byte2 = beat_byte[1];
      3'd2:    straddled_byte2 = beat_byte[0];
      default: straddled_byte2 = residue_view[23:16];
    endcase
    case (straddled_have)
      3'd1:    straddled_byte3 = beat_byte[2];
      3'd2:    straddled_byte3 = beat_byte[1];
      3'd3:    straddled_byte3 = beat_byte[0];
      default: straddled_byte3 = residue_view[31:24];
    endcase
  end

  assign straddled_partial    = beat_last && ({3'b000, beat_nbytes} < 9'd8 - 9'(straddled_have));
  assign straddled_length_bad = straddled_byte1 > 8'd248;
  assign straddled_source_bad = |straddled_byte3[7:1];
  assign straddled_source     = {straddled_byte3[0], straddled_byte2};
  assign straddled_remain     = 9'(straddled_byte1) + 9'd8 - 9'(straddled_have);

  // continuation of the open message
  logic [8:0] open_remain;
  logic       open_skip;
  logic [8:0] open_source;
  logic       open_ends;
  logic       open_truncate;
  logic       open_two;
  logic [1:0] open_kind;

  assign open_remain   = start_straddle ? straddled_remain : {1'b0, start_remain};
  assign open_skip     = start_straddle ? straddled_source_bad : start_skip;
  assign open_source   = start_straddle ? straddled_source : start_source;
  assign open_ends     = open_remain <= {3'b000, beat_nbytes};
  assign open_truncate = ~open_ends & beat_last;
  assign open_two      = open_ends && (start_rotate != 5'd0) && (open_remain > {4'b0000, start_rotate});
  assign open_kind     = position_kind(open_remain, beat_nbytes, beat_last);

  // header at a position of this beat
  logic [4:0] header_position;
  logic [7:0] header_byte0;
  logic [7:0] header_byte1;
  logic [8:0] header_source;
  logic [8:0] header_end;
  logic       header_length_bad;
  logic       header_source_bad;
  logic       header_fits;
  logic [1:0] header_end_kind;

  assign header_position = step_position;
  assign header_byte0    = beat_byte[header_position];
  assign header_byte1    = beat_byte[header_position + 5'd1];
  assign header_source   = {beat_byte[header_position + 5'd3][0], beat_byte[header_position + 5'd2]};

  // header end, through a copy of the position
  logic [4:0]  end_position;
  logic [24:0] end_at;

  assign end_at = 25'(32'd1 << end_position);

  always_comb begin
    header_end        = '0;
    header_length_bad = 1'b0;
    header_source_bad = 1'b0;
    for (int p = 0; p < 25; p++) begin
      header_end        = header_end | ({9{end_at[p]}} & beat_end[p]);
      header_length_bad = header_length_bad | (end_at[p] & beat_length_bad[p]);
      header_source_bad = header_source_bad | (end_at[p] & beat_source_bad[p]);
    end
  end

  assign header_fits     = header_end <= {3'b000, beat_nbytes};
  assign header_end_kind = position_kind(header_end, beat_nbytes, beat_last);

  // rotated views
  logic [255:0] rotate_cont;
  logic [255:0] rotate_head;
  logic [255:0] merged;

  // Each eighth of a rotator's bits has its own copy of the amount register, since one register would
  // drive some 1,300 selects.
  localparam int AMOUNT_COPIES = 8;

  logic [4:0]                 cont_amount [0:AMOUNT_COPIES-1];
  logic [4:0]                 head_amount [0:AMOUNT_COPIES-1];
  logic [5*AMOUNT_COPIES-1:0] cont_amounts;
  logic [5*AMOUNT_COPIES-1:0] head_amounts;

  for (genvar k = 0; k < AMOUNT_COPIES; k++) begin : g_amount
    assign cont_amounts[5*k +: 5] = cont_amount[k];
    assign head_amounts[5*k +: 5] = head_amount[k];
  end

  amu_ingress_rotator #(
    .COPIES (AMOUNT_COPIES)
  ) u_rotate_cont (
    .data_in  (beat_data),
    .amount   (cont_amounts),
    .data_out (rotate_cont)
  );

  amu_ingress_rotator #(
    .COPIES (AMOUNT_COPIES)
  ) u_rotate_head (
    .data_in  (beat_data),
    .amount   (head_amounts),
    .data_out (rotate_head)
  );

  for (genvar j = 0; j < 32; j++) begin : g_merge
    if (j < 31) begin : g_residue_byte
      logic from_residue;
      assign from_residue = (start_rotate != 5'd0) && (6'(j) + {1'b0, start_rotate} < 6'd32);
      assign merged[8*j +: 8] = from_residue ? residue_view[8*j +: 8] : rotate_cont[8*j +: 8];
    end else begin : g_beat_byte
      assign merged[8*j +: 8] = rotate_cont[8*j +: 8];
    end
  end

  // one step takes the open message and at most one header
  logic       step_done;
  logic [4:0] step_next_position;
  logic       step_next_partial;
  logic       found_valid;
  logic       found_lookup;
  logic       found_no_alloc;
  logic       found_err_length;
  logic       found_err_source;
  logic [7:0] found_handler;
  logic [7:0] found_length;
  logic       open0_valid;
  logic       open0_truncate;
  logic       open0_last;
  logic       open0_orphan;
  logic       open1_valid;
  logic       own_valid;
  logic       own_truncate;
  logic       own_last;
  logic       own_orphan;
  logic       run_header;
  logic [1:0] header_kind;
  logic       next_open;
  logic       next_straddle;
  logic       next_skip;
  logic       next_discard;
  logic [7:0] next_remain;
  logic [4:0] next_rotate;
  logic [8:0] next_source;
  logic       stage_load;
  logic [1:0] stage_select;
  logic [4:0] straddle_position;

  always_comb begin
    step_done          = 1'b0;
    step_next_position = '0;
    step_next_partial  = 1'b0;
    found_valid        = 1'b0;
    found_lookup       = 1'b0;
    found_no_alloc     = 1'b0;
    found_err_length   = 1'b0;
    found_err_source   = 1'b0;
    found_handler      = header_byte0;
    found_length       = header_byte1;
    open0_valid        = 1'b0;
    open0_truncate     = 1'b0;
    open0_last         = 1'b0;
    open0_orphan       = 1'b0;
    open1_valid        = 1'b0;
    own_valid          = 1'b0;
    own_truncate       = 1'b0;
    own_last           = 1'b0;
    own_orphan         = 1'b0;
    run_header         = 1'b0;
    header_kind        = KIND_HEADER;
    next_open          = 1'b0;
    next_straddle      = 1'b0;
    next_skip          = 1'b0;
    next_discard       = 1'b0;
    next_remain        = '0;
    next_rotate        = '0;
    next_source        = open_source;
    stage_load         = 1'b0;
    stage_select       = STAGE_HEAD;
    straddle_position  = header_end[4:0];

    if (step_first && start_discard) begin
      step_done    = 1'b1;
      next_discard = ~beat_last;
    end else if (step_first && start_open && start_straddle && straddled_partial) begin
      open0_valid    = 1'b1;
      open0_truncate = 1'b1;
      open0_orphan   = 1'b1;
      step_done      = 1'b1;
    end else if (step_first && start_open && start_straddle && straddled_length_bad) begin
      found_valid      = 1'b1;
      found_err_length = 1'b1;
      step_done        = 1'b1;
      next_discard     = ~beat_last;
    end else if (step_first && start_open) begin
      if (start_straddle) begin
        found_valid      = 1'b1;
        found_handler    = straddled_byte0;
        found_length     = straddled_byte1;
        found_err_source = straddled_source_bad;
        found_lookup     = ~straddled_source_bad;
        found_no_alloc   = open_truncate;
      end

      // items of the open message
      if (!open_skip) begin
        open0_valid    = 1'b1;
        open0_truncate = open_truncate;
        open0_last     = open_ends & ~open_two;
        open1_valid    = open_two;
      end

      if (!open_ends) begin
        step_done = 1'b1;
        if (!beat_last) begin
          next_open    = 1'b1;
          next_skip    = open_skip;
          next_remain  = 8'(open_remain - 9'd32);
          next_rotate  = start_rotate;
          stage_load   = ~open_skip & (start_rotate != 5'd0);
          stage_select = STAGE_CONT;
        end
      end else begin
        case (open_kind)
          KIND_END: begin
            step_done = 1'b1;
          end
          KIND_STRADDLE: begin
            step_done         = 1'b1;
            next_open         = 1'b1;
            next_straddle     = 1'b1;
            next_rotate       = open_remain[4:0];
            stage_load        = 1'b1;
            stage_select      = STAGE_STRADDLE;
            straddle_position = open_remain[4:0];
          end
          default: begin
            // a straddled header or a second argument beat takes the whole step
            if (start_straddle || (open_two && !open_skip)) begin
              step_next_position = open_remain[4:0];
              step_next_partial  = open_kind == KIND_PARTIAL;
            end else begin
              run_header  = 1'b1;
              header_kind = open_kind;
            end
          end
        endcase
      end
    end else if (step_first) begin
      header_kind = position_kind(9'd0, beat_nbytes, beat_last);
      if (header_kind == KIND_END) begin
        step_done = 1'b1;
      end else begin
        run_header = 1'b1;
      end
    end else begin
      run_header  = 1'b1;
      header_kind = step_partial ? KIND_PARTIAL : KIND_HEADER;
    end

    if (run_header) begin
      if (header_kind == KIND_PARTIAL) begin
        own_valid    = 1'b1;
        own_truncate = 1'b1;
        own_orphan   = 1'b1;
        step_done    = 1'b1;
      end else if (header_length_bad) begin
        found_valid      = 1'b1;
        found_err_length = 1'b1;
        step_done        = 1'b1;
        next_discard     = ~beat_last;
      end else begin
        found_valid      = 1'b1;
        found_handler    = header_byte0;
        found_length     = header_byte1;
        found_err_source = header_source_bad;
        found_lookup     = ~header_source_bad;
        if (header_fits) begin
          own_valid = ~header_source_bad;
          own_last  = 1'b1;
          case (header_end_kind)
            KIND_END: begin
              step_done = 1'b1;
            end
            KIND_STRADDLE: begin
              step_done     = 1'b1;
              next_open     = 1'b1;
              next_straddle = 1'b1;
              next_rotate   = header_end[4:0];
              stage_load    = 1'b1;
              stage_select  = STAGE_STRADDLE;
            end
            default: begin
              step_next_position = header_end[4:0];
              step_next_partial  = header_end_kind == KIND_PARTIAL;
            end
          endcase
        end else if (beat_last) begin
          step_done      = 1'b1;
          found_no_alloc = ~header_source_bad;
          own_valid      = ~header_source_bad;
          own_truncate   = 1'b1;
        end else begin
          step_done    = 1'b1;
          next_open    = 1'b1;
          next_skip    = header_source_bad;
          next_remain  = 8'(header_end - 9'd32);
          next_rotate  = header_position;
          next_source  = header_source;
          own_valid    = ~header_source_bad & (header_position == 5'd0);
          stage_load   = ~header_source_bad & (header_position != 5'd0);
          stage_select = STAGE_HEAD;
        end
      end
    end
  end

  // candidate items in byte order
  logic         item0_valid;
  logic         item0_truncate;
  logic         item0_last;
  logic         item0_new;
  logic         item0_orphan;
  logic         item0_old;
  logic [8:0]   item0_source;
  logic [255:0] item0_data;
  logic         item1_valid;
  logic         item1_truncate;
  logic         item1_last;
  logic         item1_orphan;
  logic         item1_old;
  logic [8:0]   item1_source;
  logic [255:0] item1_data;
  logic         open_old;

  assign open_old       = ~start_straddle & ~open0_orphan;
  assign item0_valid    = beat_valid & (open0_valid | own_valid);
  assign item0_truncate = open0_valid ? open0_truncate : own_truncate;
  assign item0_last     = open0_valid ? open0_last : own_last;
  assign item0_new      = open0_valid ? (start_straddle & ~open0_orphan) : ~own_orphan;
  assign item0_orphan   = open0_valid ? open0_orphan : own_orphan;
  assign item0_old      = open0_valid & open_old;
  assign item0_source   = open0_valid ? open_source : header_source;
  assign item0_data     = open0_valid ? merged : rotate_head;
  assign item1_valid    = beat_valid & open0_valid & (open1_valid | own_valid);
  assign item1_truncate = ~open1_valid & own_truncate;
  assign item1_last     = open1_valid | own_last;
  assign item1_orphan   = ~open1_valid & own_orphan;
  assign item1_old      = open1_valid & open_old;
  assign item1_source   = open1_valid ? open_source : header_source;
  assign item1_data     = open1_valid ? rotate_cont : rotate_head;

  // writes waiting for an operation slot, oldest first, each with the number of its context's headers
  // that passed it
  localparam int         ENTRIES      = 4;
  localparam logic [1:0] OLDER_STATES = 2'd3;

  logic [ENTRIES:0] pending_valid;
  logic             pending_truncate [0:ENTRIES-1];
  logic             pending_last     [0:ENTRIES-1];
  logic             pending_orphan   [0:ENTRIES-1];
  logic [1:0]       pending_age      [0:ENTRIES-1];
  logic [1:0]       pending_context  [0:ENTRIES-1];
  logic [8:0]       pending_source   [0:ENTRIES-1];
  logic [255:0]     pending_data     [0:ENTRIES-1];

  // conditions for taking the step
  logic need_op;
  logic capacity_ok;
  logic old_ok;
  logic header_passes;
  logic take;
  logic drain;

  assign need_op     = found_valid | item0_valid | pending_valid[0];
  assign capacity_ok = ~(pending_valid[ENTRIES-1] & item1_valid);

  // A header may pass waiting writes of its own context, which then use the older states that allocation
  // keeps of the messages before it. A write that has passed as many headers as there are older states
  // holds back the next header of its context. The oldest entry leaves with the header and needs none.
  logic [ENTRIES-1:0] pending_mine;
  logic [ENTRIES-1:0] pending_oldest;

  for (genvar k = 0; k < ENTRIES; k++) begin : g_mine
    assign pending_mine[k]   = pending_valid[k] & ~pending_orphan[k] & (pending_context[k] == beat_context);
    assign pending_oldest[k] = pending_mine[k] & (pending_age[k] == OLDER_STATES);
  end

  assign old_ok = ~found_lookup | ~(|pending_oldest[ENTRIES-1:1]);

  assign take  = beat_valid & (~need_op | op_room) & ~(found_lookup & lookup_hold) & capacity_ok & old_ok;
  assign drain = ~take & pending_valid[0] & op_room;

  assign header_passes = take & found_lookup;

  // The load of a new beat is late and reaches some 1,100 registers, so each group gets its own copy
  // of it, formed from its own copy of the valid register so that the copies stay apart.
  logic       take_done;
  logic [7:0] beat_valid_copy;
  logic [7:0] main_take_group;

  assign take_done       = take & step_done;
  assign main_take       = main_valid & (~beat_valid | take_done);
  assign main_take_group = {8{main_valid}} & (~beat_valid_copy | {8{take_done}});
  assign main_take_copy  = {main_take_group[7], main_take_group[5:3]};

  // operation to the allocation stage
  assign op_candidate         = beat_valid | pending_valid[0];
  assign op_push              = (take & need_op) | drain;
  assign op_header_valid      = take & beat_valid & found_valid;
  assign op_header_lookup     = found_lookup;
  assign op_header_no_alloc   = found_no_alloc;
  assign op_header_err_length = found_err_length;
  assign op_header_err_source = found_err_source;
  assign op_header_context    = beat_context;
  assign op_header_handler    = found_handler;
  assign op_header_length     = found_length;
  assign op_header_beats_odd  = 1'((9'(found_length) + 9'd39) >> 5);
  assign op_write_valid       = pending_valid[0] | item0_valid;
  assign op_write_truncate    = pending_valid[0] ? pending_truncate[0] : item0_truncate;
  assign op_write_last        = pending_valid[0] ? pending_last[0] : item0_last;
  assign op_write_new         = ~pending_valid[0] & item0_new;
  assign op_write_orphan      = pending_valid[0] ? pending_orphan[0] : item0_orphan;
  assign op_write_age         = pending_valid[0] ? pending_age[0] : 2'd0;
  assign op_write_context     = pending_valid[0] ? pending_context[0] : beat_context;
  assign op_write_source      = pending_valid[0] ? pending_source[0] : item0_source;
  assign op_write_data        = pending_valid[0] ? pending_data[0] : item0_data;

  // the table is read whenever a header may be found, since a read has no effect
  assign lookup_valid   = beat_valid & ~lookup_hold;
  assign lookup_handler = found_handler;

  // beat and step registers
  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid      <= 1'b0;
      beat_valid_copy <= '0;
    end else if (main_take) begin
      beat_valid      <= 1'b1;
      beat_valid_copy <= '1;
    end else if (take_done) begin
      beat_valid      <= 1'b0;
      beat_valid_copy <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (main_take_group[0]) begin
      beat_data[127:0] <= main_data[127:0];
    end
    if (main_take_group[1]) begin
      beat_data[255:128] <= main_data[255:128];
    end
  end

  always_ff @(posedge clk) begin
    if (main_take_group[2]) begin
      for (int p = 0; p < 13; p++) begin
        beat_end[p] <= main_end[p];
      end
    end
    if (main_take_group[6]) begin
      beat_nbytes  <= main_nbytes;
      beat_last    <= main_last;
      beat_context <= main_tid;
      for (int p = 13; p < 25; p++) begin
        beat_end[p] <= main_end[p];
      end
      for (int p = 0; p < 25; p++) begin
        beat_length_bad[p] <= main_length_bad[p];
        beat_source_bad[p] <= main_source_bad[p];
      end
    end
  end

  // a beat that follows its own context in the finder takes the state that the last step leaves
  logic       same_context;
  logic       load_open;
  logic       load_straddle;
  logic       load_skip;
  logic       load_discard;
  logic [7:0] load_remain;
  logic [4:0] load_rotate;
  logic [8:0] load_source;

  assign same_context  = beat_valid & (beat_context == main_tid);
  assign load_open     = same_context ? next_open : context_open[main_tid];
  assign load_straddle = same_context ? next_straddle : context_straddle[main_tid];
  assign load_skip     = same_context ? next_skip : context_skip[main_tid];
  assign load_discard  = same_context ? next_discard : context_discard[main_tid];
  assign load_remain   = same_context ? next_remain : context_remain[main_tid];
  assign load_rotate   = same_context ? next_rotate : context_rotate[main_tid];
  assign load_source   = same_context ? next_source : context_source[main_tid];

  always_ff @(posedge clk) begin
    if (main_take) begin
      start_open     <= load_open;
      start_straddle <= load_straddle;
      start_skip     <= load_skip;
      start_discard  <= load_discard;
      start_remain   <= load_remain;
      start_rotate   <= load_rotate;
      start_source   <= load_source;
      for (int k = 0; k < AMOUNT_COPIES; k++) begin
        cont_amount[k] <= load_rotate;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (main_take) begin
      step_first    <= 1'b1;
      step_position <= (load_open & ~load_straddle) ? load_remain[4:0] : 5'd0;
      end_position  <= (load_open & ~load_straddle) ? load_remain[4:0] : 5'd0;
      for (int k = 0; k < AMOUNT_COPIES; k++) begin
        head_amount[k] <= (load_open & ~load_straddle) ? load_remain[4:0] : 5'd0;
      end
    end else if (take) begin
      step_first    <= 1'b0;
      step_position <= step_next_position;
      end_position  <= step_next_position;
      step_partial  <= step_next_partial;
      for (int k = 0; k < AMOUNT_COPIES; k++) begin
        head_amount[k] <= step_next_position;
      end
    end
  end

  // context registers
  always_ff @(posedge clk) begin
    if (reset) begin
      context_open     <= '0;
      context_straddle <= '0;
      context_skip     <= '0;
      context_discard  <= '0;
    end else if (take) begin
      context_open[beat_context]     <= next_open;
      context_straddle[beat_context] <= next_straddle;
      context_skip[beat_context]     <= next_skip;
      context_discard[beat_context]  <= next_discard;
    end
  end

  always_ff @(posedge clk) begin
    if (take & next_open) begin
      context_remain[beat_context] <= next_remain;
      context_rotate[beat_context] <= next_rotate;
      context_source[beat_context] <= next_source;
    end
  end

  // a straddled header keeps only the bytes from its position on
  logic [55:0] straddle_bytes;

  always_comb begin
    straddle_bytes = '0;
    for (int j = 0; j < 7; j++) begin
      for (int q = 25; q < 32; q++) begin
        if ((straddle_position == 5'(q)) && (q + j < 32)) begin
          straddle_bytes[8*j +: 8] = beat_byte[q + j];
        end
      end
    end
  end

  // residue staging
  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= take & stage_load;
    end
  end

  // Only the low bytes need the step's late choice. Above them a staged beat comes from one of the two
  // rotators, which the open message decides early.
  logic stage_from_cont;

  assign stage_from_cont = step_first & start_open & ~open_ends & ~beat_last;

  always_ff @(posedge clk) begin
    stage_context     <= beat_context;
    stage_data[247:56] <= stage_from_cont ? rotate_cont[247:56] : rotate_head[247:56];
    case (stage_select)
      STAGE_CONT: stage_data[55:0] <= rotate_cont[55:0];
      STAGE_HEAD: stage_data[55:0] <= rotate_head[55:0];
      default:    stage_data[55:0] <= straddle_bytes;
    endcase
  end

  // pending writes
  // Entry k takes the entry above it, else the step's first or second write, chosen by the registered
  // valid bits alone, so the late step decision is only a load enable.
  logic [ENTRIES-1:0] pending_valid_next;

  assign pending_valid[ENTRIES] = 1'b0;

  for (genvar k = 0; k < ENTRIES; k++) begin : g_pending
    logic below;

    if (k == 0) begin : g_first
      assign below = 1'b1;
    end else begin : g_rest
      assign below = pending_valid[k-1];
    end

    always_comb begin
      if (take) begin
        pending_valid_next[k] = pending_valid[k+1] | (pending_valid[k] & item0_valid)
                              | (below & ~pending_valid[k] & item1_valid);
      end else if (drain) begin
        pending_valid_next[k] = pending_valid[k+1];
      end else begin
        pending_valid_next[k] = pending_valid[k];
      end
    end

    if (k < ENTRIES - 1) begin : g_shift
      always_ff @(posedge clk) begin
        if (take | drain) begin
          if (pending_valid[k+1]) begin
            pending_truncate[k] <= pending_truncate[k+1];
            pending_last[k]     <= pending_last[k+1];
            pending_orphan[k]   <= pending_orphan[k+1];
            pending_age[k]      <= pending_age[k+1] + 2'(header_passes & pending_mine[k+1]);
            pending_context[k]  <= pending_context[k+1];
            pending_source[k]   <= pending_source[k+1];
            pending_data[k]     <= pending_data[k+1];
          end else if (pending_valid[k]) begin
            pending_truncate[k] <= item0_truncate;
            pending_last[k]     <= item0_last;
            pending_orphan[k]   <= item0_orphan;
            pending_age[k]      <= 2'(header_passes & item0_old);
            pending_context[k]  <= beat_context;
            pending_source[k]   <= item0_source;
            pending_data[k]     <= item0_data;
          end else begin
            pending_truncate[k] <= item1_truncate;
            pending_last[k]     <= item1_last;
            pending_orphan[k]   <= item1_orphan;
            pending_age[k]      <= 2'd0;
            pending_context[k]  <= beat_context;
            pending_source[k]   <= item1_source;
            pending_data[k]     <= item1_data;
          end
        end
      end
    end else begin : g_top
      always_ff @(posedge clk) begin
        if (take | drain) begin
          if (pending_valid[k]) begin
            pending_truncate[k] <= item0_truncate;
            pending_last[k]     <= item0_last;
            pending_orphan[k]   <= item0_orphan;
            pending_age[k]      <= 2'(header_passes & item0_old);
            pending_context[k]  <= beat_context;
            pending_source[k]   <= item0_source;
            pending_data[k]     <= item0_data;
          end else begin
            pending_truncate[k] <= item1_truncate;
            pending_last[k]     <= item1_last;
            pending_orphan[k]   <= item1_orphan;
            pending_age[k]      <= 2'd0;
            pending_context[k]  <= beat_context;
            pending_source[k]   <= item1_source;
            pending_data[k]     <= item1_data;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_valid[ENTRIES-1:0] <= '0;
    end else begin
      pending_valid[ENTRIES-1:0] <= pending_valid_next;
    end
  end

  // invariants, held off by the reset pin until the reset tree has reached this unit
  a_two_items: assert property (@(posedge clk) disable iff (rst_core_n !== 1'b1 || reset !== 1'b0)
    beat_valid |-> ~(open1_valid & own_valid));
  a_push_room: assert property (@(posedge clk) disable iff (rst_core_n !== 1'b1 || reset !== 1'b0)
    op_push |-> op_room);
  a_single_old_item: assert property (@(posedge clk) disable iff (rst_core_n !== 1'b1 || reset !== 1'b0)
    (beat_valid & found_lookup) |-> ~(item1_valid & item1_old));
  a_pending_order: assert property (@(posedge clk) disable iff (rst_core_n !== 1'b1 || reset !== 1'b0)
    &(~pending_valid[ENTRIES-1:1] | pending_valid[ENTRIES-2:0]));
  a_header_position: assert property (@(posedge clk) disable iff (rst_core_n !== 1'b1 || reset !== 1'b0)
    (beat_valid & run_header & (header_kind == KIND_HEADER)) |-> (header_position <= 5'd24));

endmodule
