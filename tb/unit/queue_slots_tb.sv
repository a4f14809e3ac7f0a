module queue_slots_tb;

  localparam int QUEUE = 5;
  localparam int DEPTH = 8;

  logic       clk = 1'b0;
  logic       rst_core_n;
  logic       reset;
  logic       slot_avail;
  logic       fifo_avail;
  logic [3:0] slot_next;
  logic       start_bank;
  logic       alloc_valid;
  logic [3:0] alloc_queue;
  logic       alloc_beats_odd;
  logic       commit_valid;
  logic [3:0] commit_queue;
  logic       drop_valid;
  logic [3:0] drop_queue;
  logic [3:0] drop_slot;
  logic       free_valid;
  logic [3:0] free_slot;
  logic       pop;

  always #0.5 clk = ~clk;

  amu_queue_slots #(
    .QUEUE (QUEUE)
  ) dut (
    .clk             (clk),
    .rst_core_n      (rst_core_n),
    .reset           (reset),
    .slot_avail      (slot_avail),
    .fifo_avail      (fifo_avail),
    .slot_next       (slot_next),
    .start_bank      (start_bank),
    .alloc_valid     (alloc_valid),
    .alloc_queue     (alloc_queue),
    .alloc_beats_odd (alloc_beats_odd),
    .commit_valid    (commit_valid),
    .commit_queue    (commit_queue),
    .drop_valid      (drop_valid),
    .drop_queue      (drop_queue),
    .drop_slot       (drop_slot),
    .free_valid      (free_valid),
    .free_slot       (free_slot),
    .pop             (pop)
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

  // reference: slots in use, the last allocated, start bank and fifo reservations
  bit [15:0] used;
  int        last;
  bit        bank;
  int        reserved;
  bit        just_reset;

  // a free is offered again from the second cycle after its port and a drop from the next one, as the
  // specification's queue status is registered from the values after the cycle's allocation, commit and drop
  int        free_delay;
  int        drop_delay;
  bit [15:0] free_at [0:3];
  bit [15:0] drop_at [0:3];

  // stimulus: what each slot holds for the driver
  typedef enum logic [2:0] {EMPTY, OPEN, COMMITTED, POPPED, LEAVING} slot_use_t;
  slot_use_t use_of [16];
  int        fifo_order [$];
  int        read_order [$];
  bit        commit_allocated;

  function automatic int first_free_after(input int position);
    for (int step = 1; step <= 16; step++) begin
      if (!used[(position + step) % 16]) begin
        return (position + step) % 16;
      end
    end
    return -1;
  endfunction

  // counts
  int cycles;
  int errors;
  int allocations;
  int after_idle;
  int wraps;
  int commits;
  int other_commits;
  int one_beat_commits;
  int commits_with_pop;
  int commits_after_full_pop;
  int frees;
  int drops;
  int pops;
  int resets;
  int slot_full_cycles;
  int reservation_full_cycles;
  int out_of_order_frees;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("queue_slots_tb: ERROR cycle %0d: %s", cycles, message);
    end
  endtask

  // outputs against the reference
  task automatic check_outputs();
    int expected_next;
    bit expected_slot_avail;
    bit expected_fifo_avail;

    expected_next = first_free_after(last);
    expected_slot_avail = !just_reset && expected_next >= 0;
    expected_fifo_avail = !just_reset && reserved < DEPTH;
    if (slot_avail !== expected_slot_avail) begin
      fail($sformatf("slot_avail %b, expected %b (used %h)", slot_avail, expected_slot_avail, used));
    end
    if (fifo_avail !== expected_fifo_avail) begin
      fail($sformatf("fifo_avail %b, expected %b (reserved %0d)", fifo_avail, expected_fifo_avail, reserved));
    end
    if (expected_next >= 0 && slot_next !== 4'(expected_next)) begin
      fail($sformatf("slot_next %0d, expected %0d (last allocated %0d, used %h)", slot_next, expected_next,
                     last, used));
    end
    if (start_bank !== bank) begin
      fail($sformatf("start_bank %b, expected %b", start_bank, bank));
    end
    if (expected_next < 0) begin
      slot_full_cycles++;
    end
    if (reserved >= DEPTH) begin
      reservation_full_cycles++;
    end
  endtask

  // one cycle of port activity; mode 0 is busy, 1 frees in any order, 2 lets slots and reservations fill
  int  mode;
  bit  idle_before;
  int  reset_left;

  task automatic drive();
    int candidates [$];
    int committing;

    alloc_valid = 1'b0;
    alloc_queue = 4'(below(16));
    alloc_beats_odd = 1'(below(2));
    commit_valid = 1'b0;
    commit_queue = 4'(below(16));
    drop_valid = 1'b0;
    drop_queue = 4'(below(16));
    drop_slot = 4'(below(16));
    free_valid = 1'b0;
    free_slot = 4'(below(16));
    pop = 1'b0;
    commit_allocated = 1'b0;
    committing = -1;

    if (reset) begin
      return;
    end

    // allocation, to this queue only while it offers a slot
    if (chance(mode == 0 ? 70 : 35)) begin
      alloc_valid = 1'b1;
      if (chance(20)) begin
        while (alloc_queue == 4'(QUEUE)) begin
          alloc_queue = 4'(below(16));
        end
      end else if (slot_avail) begin
        alloc_queue = 4'(QUEUE);
      end else begin
        alloc_valid = 1'b0;
      end
    end

    // pop of the oldest message committed in an earlier cycle, its slot still held until the last read
    if (fifo_order.size() > 0 && chance(mode == 2 ? 20 : 45)) begin
      pop = 1'b1;
      use_of[fifo_order[0]] = POPPED;
      read_order.push_back(fifo_order.pop_front());
    end

    // free by the last read: the oldest popped slot, or any in the mixed mode
    if (read_order.size() > 0 && chance(mode == 2 ? 25 : 40)) begin
      int pick;
      pick = mode == 1 ? below(read_order.size()) : 0;
      free_valid = 1'b1;
      free_slot = 4'(read_order[pick]);
      use_of[read_order[pick]] = LEAVING;
      read_order.delete(pick);
      if (pick > 0) begin
        out_of_order_frees++;
      end
    end

    // commit by a message's last write, in another queue or here while the fifo has room
    candidates = {};
    foreach (use_of[s]) begin
      if (use_of[s] == OPEN) begin
        candidates.push_back(s);
      end
    end
    if (chance(mode == 0 ? 60 : 45)) begin
      commit_valid = 1'b1;
      if (chance(20)) begin
        while (commit_queue == 4'(QUEUE)) begin
          commit_queue = 4'(below(16));
        end
      end else if (!fifo_avail) begin
        commit_valid = 1'b0;
      end else if (alloc_valid && alloc_queue == 4'(QUEUE) && (candidates.size() == 0 || chance(40))) begin
        commit_queue = 4'(QUEUE);
        commit_allocated = 1'b1;
      end else if (candidates.size() > 0) begin
        committing = candidates[below(candidates.size())];
        commit_queue = 4'(QUEUE);
        use_of[committing] = COMMITTED;
        fifo_order.push_back(committing);
      end else begin
        commit_valid = 1'b0;
      end
    end

    // drop of an open message cut short, here or in another queue
    candidates = {};
    foreach (use_of[s]) begin
      if (use_of[s] == OPEN) begin
        candidates.push_back(s);
      end
    end
    if (chance(6)) begin
      if (chance(30)) begin
        drop_valid = 1'b1;
        while (drop_queue == 4'(QUEUE)) begin
          drop_queue = 4'(below(16));
        end
      end else if (candidates.size() > 0) begin
        int pick;
        pick = candidates[below(candidates.size())];
        drop_valid = 1'b1;
        drop_queue = 4'(QUEUE);
        drop_slot = 4'(pick);
        use_of[pick] = LEAVING;
      end
    end
  endtask

  task automatic release_slot(input int delay, input int slot, input bit drop);
    if (delay <= 1) begin
      used[slot] = 1'b0;
    end else if (drop) begin
      drop_at[delay - 2][slot] = 1'b1;
    end else begin
      free_at[delay - 2][slot] = 1'b1;
    end
  endtask

  // reference update at the clock edge
  int taken;
  bit full_pop;

  task automatic update();
    if (reset) begin
      used = '0;
      last = 15;
      bank = 1'b0;
      reserved = 0;
      just_reset = 1'b1;
      full_pop = 1'b0;
      foreach (free_at[i]) begin
        free_at[i] = '0;
        drop_at[i] = '0;
      end
      return;
    end
    just_reset = 1'b0;

    taken = -1;
    if (alloc_valid && alloc_queue == 4'(QUEUE)) begin
      taken = first_free_after(last);
      if (taken < 0) begin
        fail("allocation with every slot in use");
      end else begin
        if (taken < last) begin
          wraps++;
        end
        used[taken] = 1'b1;
        last = taken;
        if (idle_before) begin
          after_idle++;
        end
      end
      bank ^= alloc_beats_odd;
      allocations++;
    end

    // a commit takes an entry, and a pop returns one for the commits of the next cycles
    if (commit_valid && commit_queue == 4'(QUEUE)) begin
      if (reserved >= DEPTH) begin
        fail("commit with every reservation held");
      end
      commits++;
      one_beat_commits += int'(commit_allocated);
      commits_with_pop += int'(pop);
      commits_after_full_pop += int'(full_pop);
    end else if (commit_valid) begin
      other_commits++;
    end
    full_pop = pop && reserved >= DEPTH;
    reserved += int'(commit_valid && commit_queue == 4'(QUEUE));
    if (pop) begin
      reserved--;
      pops++;
    end

    // the slot taken is the one offered, so releases that arrive now count from the next offer on
    used &= ~(free_at[0] | drop_at[0]);
    for (int i = 0; i < 3; i++) begin
      free_at[i] = free_at[i + 1];
      drop_at[i] = drop_at[i + 1];
    end
    free_at[3] = '0;
    drop_at[3] = '0;
    if (free_valid) begin
      release_slot(free_delay, int'(free_slot), 1'b0);
      frees++;
    end
    if (drop_valid && drop_queue == 4'(QUEUE)) begin
      release_slot(drop_delay, int'(drop_slot), 1'b1);
      drops++;
    end
  endtask

  // driver bookkeeping at the clock edge
  task automatic settle_stimulus();
    if (reset) begin
      foreach (use_of[s]) begin
        use_of[s] = EMPTY;
      end
      fifo_order = {};
      read_order = {};
      return;
    end
    if (taken >= 0) begin
      use_of[taken] = commit_allocated ? COMMITTED : OPEN;
      if (commit_allocated) begin
        fifo_order.push_back(taken);
      end
    end
    // a slot is offered again once its release reaches the mask
    foreach (use_of[s]) begin
      if (use_of[s] == LEAVING && !used[s]) begin
        use_of[s] = EMPTY;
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
    if (!$value$plusargs("free_delay=%d", free_delay)) begin
      free_delay = 2;
    end
    if (!$value$plusargs("drop_delay=%d", drop_delay)) begin
      drop_delay = 1;
    end
    trace = $test$plusargs("trace");
    state = seed * 32'h9e3779b9 + 32'h1234567;
    if (state == 0) begin
      state = 1;
    end
    $display("queue_slots_tb: seed %0d, %0d cycles, queue %0d, free after %0d cycles, drop after %0d cycles",
             seed, length, QUEUE, free_delay, drop_delay);

    // reset of several cycles from a random start
    reset = 1'b1;
    rst_core_n = 1'b0;
    mode = 0;
    drive();
    repeat (3) begin
      @(posedge clk);
      update();
      settle_stimulus();
    end

    while (cycles < length) begin
      @(negedge clk);
      check_outputs();
      idle_before = !(alloc_valid && alloc_queue == 4'(QUEUE));

      // traffic mode and resets change now and then
      if (chance(2)) begin
        mode = below(3);
      end
      if (reset_left == 0 && chance(1) && chance(30)) begin
        reset_left = 1 + below(4);
        resets++;
      end
      reset = reset_left > 0;
      rst_core_n = !reset;
      if (reset_left > 0) begin
        reset_left--;
      end
      drive();

      if (trace) begin
        $display("cycle %0d reset %b alloc %b q%0d odd %b | commit %b q%0d%s | pop %b | free %b s%0d | drop %b q%0d s%0d || dut avail %b fifo %b next %0d bank %b | ref used %h last %0d reserved %0d",
                 cycles, reset, alloc_valid, alloc_queue, alloc_beats_odd, commit_valid, commit_queue,
                 commit_allocated ? " new" : "", pop, free_valid, free_slot, drop_valid, drop_queue, drop_slot,
                 slot_avail, fifo_avail, slot_next, start_bank, used, last, reserved);
      end

      @(posedge clk);
      update();
      settle_stimulus();
      cycles++;
      if (errors > 10) begin
        break;
      end
    end

    $display("queue_slots_tb: %0d allocations (%0d after an idle cycle, %0d wraps), %0d frees (%0d out of order), %0d drops, %0d resets",
             allocations, after_idle, wraps, frees, out_of_order_frees, drops, resets);
    $display("queue_slots_tb: %0d commits (%0d with the allocation, %0d with a pop, %0d just after a pop from full), %0d of other queues, %0d pops",
             commits, one_beat_commits, commits_with_pop, commits_after_full_pop, other_commits, pops);
    $display("queue_slots_tb: %0d cycles with every slot in use, %0d with every reservation held",
             slot_full_cycles, reservation_full_cycles);

    // a run that missed a case checks too little
    if (after_idle < 100 || wraps < 20 || drops < 20 || resets < 3 || slot_full_cycles < 20 ||
        reservation_full_cycles < 20 || out_of_order_frees < 20 || one_beat_commits < 100 ||
        commits_with_pop < 100 || commits_after_full_pop < 20 || other_commits < 100) begin
      fail("too few cases of some kind were reached");
    end

    if (errors == 0) begin
      $display("queue_slots_tb: PASS seed %0d", seed);
    end else begin
      $display("queue_slots_tb: FAIL seed %0d, %0d errors", seed, errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
