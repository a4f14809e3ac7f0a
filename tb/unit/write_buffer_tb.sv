module write_buffer_tb;

  localparam int NUM_QUEUES = 8;
  localparam int DEPTH = 4;

  logic                       clk = 1'b0;
  logic                       core_reset;
  logic                       in_valid;
  logic [3:0]                 in_queue;
  logic                       in_bank;
  logic [5:0]                 in_row;
  logic [255:0]               in_data;
  logic                       want_valid;
  logic [3:0]                 want_queue;
  logic                       want_bank;
  logic [NUM_QUEUES-1:0]      head_valid;
  logic [NUM_QUEUES-1:0][3:0] head_slot;
  logic [NUM_QUEUES-1:0]      pending;
  logic                       wr_next_valid;
  logic [3:0]                 wr_next_queue;
  logic                       wr_next_bank;
  logic                       wr_valid;
  logic [3:0]                 wr_queue;
  logic                       wr_bank;
  logic [5:0]                 wr_row;
  logic [255:0]               wr_data;

  always #0.5 clk = ~clk;

  amu_write_buffer #(
    .NUM_QUEUES (NUM_QUEUES),
    .DEPTH      (DEPTH)
  ) dut (
    .clk           (clk),
    .core_reset    (core_reset),
    .scan_en       (1'b0),
    .in_valid      (in_valid),
    .in_queue      (in_queue),
    .in_bank       (in_bank),
    .in_row        (in_row),
    .in_data       (in_data),
    .want_valid    (want_valid),
    .want_queue    (want_queue),
    .want_bank     (want_bank),
    .head_valid    (head_valid),
    .head_slot     (head_slot),
    .pending       (pending),
    .wr_next_valid (wr_next_valid),
    .wr_next_queue (wr_next_queue),
    .wr_next_bank  (wr_next_bank),
    .wr_valid      (wr_valid),
    .wr_queue      (wr_queue),
    .wr_bank       (wr_bank),
    .wr_row        (wr_row),
    .wr_data       (wr_data)
  );

  // random numbers of the bench's own, so a seed gives the same run in any simulator
  int unsigned state;

  function automatic int unsigned next_random();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int below(input int unsigned limit);
    return int'(next_random() % limit);
  endfunction

  function automatic bit chance(input int percent);
    return below(100) < percent;
  endfunction

  // reference: the waiting beats in arrival order
  typedef struct {
    logic [3:0]   queue;
    logic         bank;
    logic [5:0]   row;
    logic [255:0] data;
  } beat_t;

  beat_t entries [$];

  typedef enum int {NONE, URGENT, STAGE_A, FREE, FORCED} choice_t;

  function automatic bit is_free(input beat_t beat);
    return !(want_valid && beat.queue == want_queue && beat.bank == want_bank);
  endfunction

  function automatic bit is_urgent(input beat_t beat);
    return is_free(beat) && head_valid[beat.queue[2:0]] && int'(beat.queue) < NUM_QUEUES &&
           beat.row[5:2] == head_slot[beat.queue[2:0]];
  endfunction

  function automatic beat_t stage_a();
    beat_t beat;
    beat.queue = in_queue;
    beat.bank = in_bank;
    beat.row = in_row;
    beat.data = in_data;
    return beat;
  endfunction

  // the priority list: urgent entry, stage A beat, free entry, forced write
  choice_t choice;
  int      chosen;

  task automatic choose();
    bit ahead;

    choice = NONE;
    chosen = -1;
    foreach (entries[i]) begin
      if (is_urgent(entries[i])) begin
        choice = URGENT;
        chosen = i;
        return;
      end
    end
    ahead = 1'b0;
    foreach (entries[i]) begin
      ahead |= entries[i].queue == in_queue && entries[i].bank == in_bank;
    end
    if (in_valid && is_free(stage_a()) && !ahead) begin
      choice = STAGE_A;
      return;
    end
    foreach (entries[i]) begin
      if (is_free(entries[i])) begin
        choice = FREE;
        chosen = i;
        return;
      end
    end
    if (entries.size() == DEPTH && in_valid) begin
      choice = FORCED;
      chosen = 0;
    end
  endtask

  // counts
  int cycles;
  int errors;
  int counts [5];
  int other_queue_writes;
  int idle_other_queue_writes;
  int full_cycles;
  int announced;
  int resets;
  int pending_checks;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("write_buffer_tb: ERROR cycle %0d: %s", cycles, message);
    end
  endtask

  // expected stage B after the edge
  bit    expect_valid;
  beat_t expect_beat;
  bit    checking;
  bit    reset_inside;

  task automatic check_stage_b();
    if (wr_valid !== expect_valid) begin
      fail($sformatf("wr_valid %b, expected %b", wr_valid, expect_valid));
    end else if (expect_valid) begin
      if (wr_queue !== expect_beat.queue || wr_bank !== expect_beat.bank || wr_row !== expect_beat.row) begin
        fail($sformatf("write of queue %0d bank %0d row %0d, expected queue %0d bank %0d row %0d", wr_queue,
                       wr_bank, wr_row, expect_beat.queue, expect_beat.bank, expect_beat.row));
      end
      if (wr_data !== expect_beat.data) begin
        fail($sformatf("write data %h, expected %h", wr_data[31:0], expect_beat.data[31:0]));
      end
    end
  endtask

  task automatic check_choice();
    bit    expect_next;
    beat_t beat;
    bit    expect_pending;

    choose();
    if (choice == STAGE_A) begin
      beat = stage_a();
    end else if (chosen >= 0) begin
      beat = entries[chosen];
    end
    expect_next = choice != NONE && (!want_valid || choice == FORCED);
    if (wr_next_valid !== expect_next) begin
      fail($sformatf("wr_next_valid %b, expected %b (choice %s, %0d entries)", wr_next_valid, expect_next,
                     choice.name(), entries.size()));
    end else if (expect_next && (wr_next_queue !== beat.queue || wr_next_bank !== beat.bank)) begin
      fail($sformatf("announced queue %0d bank %0d, expected queue %0d bank %0d", wr_next_queue, wr_next_bank,
                     beat.queue, beat.bank));
    end

    // a head is held while an entry holds a beat of its slot
    for (int q = 0; q < NUM_QUEUES; q++) begin
      if (head_valid[q]) begin
        expect_pending = 1'b0;
        foreach (entries[i]) begin
          expect_pending |= entries[i].queue == 4'(q) && entries[i].row[5:2] == head_slot[q];
        end
        pending_checks++;
        if (pending[q] !== expect_pending) begin
          fail($sformatf("pending[%0d] %b, expected %b", q, pending[q], expect_pending));
        end
      end
    end

    counts[choice]++;
    announced += int'(expect_next);
    if (entries.size() == DEPTH) begin
      full_cycles++;
    end
    if (want_valid && chosen >= 0 && choice != FORCED && beat.queue != want_queue && beat.bank == want_bank) begin
      other_queue_writes++;
      if (choice == FREE && !in_valid) begin
        idle_other_queue_writes++;
      end
    end
  endtask

  // reference update at the clock edge
  task automatic update();
    beat_t arriving;

    if (reset_inside) begin
      entries = {};
      expect_valid = 1'b0;
      checking = 1'b1;
    end else if (checking) begin
      arriving = stage_a();
      expect_valid = choice != NONE;
      if (choice == STAGE_A) begin
        expect_beat = arriving;
      end else if (chosen >= 0) begin
        expect_beat = entries[chosen];
        entries.delete(chosen);
      end
      if (in_valid && choice != STAGE_A) begin
        entries.push_back(arriving);
      end
      if (entries.size() > DEPTH) begin
        fail("a stage A beat found no free entry");
        entries.delete(DEPTH);
      end
    end
    reset_inside = core_reset;
  endtask

  // traffic: bursts of stage A beats, a wanted bank that stays a while, heads that move
  int in_rate;
  int queue_span;
  int wanted_share;

  task automatic drive();
    in_valid = chance(in_rate);
    in_queue = 4'(below(queue_span));
    in_bank = 1'(below(2));
    in_row = 6'(4 * below(4) + below(4));
    if (want_valid && chance(wanted_share)) begin
      in_queue = want_queue;
      in_bank = want_bank;
    end
    for (int i = 0; i < 8; i++) begin
      in_data[32 * i +: 32] = next_random();
    end

    if (chance(12)) begin
      want_valid = chance(80);
      want_queue = 4'(below(queue_span));
      want_bank = 1'(below(2));
    end

    for (int q = 0; q < NUM_QUEUES; q++) begin
      if (chance(8)) begin
        head_valid[q] = chance(60);
        head_slot[q] = 4'(below(4));
      end
    end
  endtask

  int unsigned seed;
  int          length;
  bit          trace;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("cycles=%d", length)) begin
      length = 6000;
    end
    trace = $test$plusargs("trace");
    state = seed * 32'h9e3779b9 + 32'h7654321;
    if (state == 0) begin
      state = 1;
    end
    $display("write_buffer_tb: seed %0d, %0d cycles", seed, length);

    in_rate = 80;
    queue_span = 3;
    wanted_share = 30;
    want_valid = 1'b0;
    want_queue = '0;
    want_bank = 1'b0;
    head_valid = '0;
    head_slot = '0;
    core_reset = 1'b1;
    drive();

    while (cycles < length) begin
      @(negedge clk);
      if (checking && !reset_inside) begin
        check_stage_b();
      end

      // load, queue spread and resets change now and then
      if (chance(3)) begin
        in_rate = 20 + 10 * below(8);
        queue_span = 2 + below(7);
        wanted_share = 10 * below(6);
      end
      if (cycles > 2 && chance(1) && chance(25)) begin
        core_reset = 1'b1;
        resets++;
      end else if (cycles > 2 && chance(50)) begin
        core_reset = 1'b0;
      end
      drive();

      #0.2;
      if (checking && !reset_inside) begin
        check_choice();
      end
      if (trace) begin
        $display("cycle %0d reset %b/%b in %b q%0d b%0d r%0d want %b q%0d b%0d heads %b | next %b q%0d b%0d pending %b | entries %0d choice %s %0d",
                 cycles, core_reset, reset_inside, in_valid, in_queue, in_bank, in_row, want_valid, want_queue,
                 want_bank, head_valid, wr_next_valid, wr_next_queue, wr_next_bank, pending, entries.size(),
                 choice.name(), chosen);
      end

      @(posedge clk);
      update();
      cycles++;
      if (errors > 10) begin
        break;
      end
    end

    $display("write_buffer_tb: choices: %0d urgent entry, %0d stage A beat, %0d free entry, %0d forced, %0d none",
             counts[URGENT], counts[STAGE_A], counts[FREE], counts[FORCED], counts[NONE]);
    $display("write_buffer_tb: %0d writes of another queue on the wanted bank's number (%0d with stage A empty), %0d announced, %0d cycles full, %0d pending checks, %0d resets",
             other_queue_writes, idle_other_queue_writes, announced, full_cycles, pending_checks, resets);

    // a run that missed a case checks too little
    if (counts[URGENT] < 100 || counts[STAGE_A] < 100 || counts[FREE] < 100 || counts[FORCED] < 20 ||
        idle_other_queue_writes < 20 || full_cycles < 100 || resets < 3) begin
      fail("too few cases of some kind were reached");
    end

    if (errors == 0) begin
      $display("write_buffer_tb: PASS seed %0d", seed);
    end else begin
      $display("write_buffer_tb: FAIL seed %0d, %0d errors", seed, errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
