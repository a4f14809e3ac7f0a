package amu_tb_agents;

  // xorshift, so that runs repeat whatever the simulator's own generator does
  class amu_random;
    logic [63:0] state;

    function new(longint unsigned seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ seed;
      if (state == 64'd0) begin
        state = 64'd1;
      end
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    function int below(int limit);
      if (limit <= 1) begin
        return 0;
      end
      return int'(next() % limit);
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  class amu_batch;
    int context_id;
    logic [7:0] bytes[$];

    // items of the in-order stream: idle cycles, a batch that pauses after some beats, a resumption
    int idle_cycles;
    int pause_beats;
    bit resume;
    bit started;

    function new(int context_id);
      this.context_id = context_id;
      idle_cycles = 0;
      pause_beats = -1;
      resume = 1'b0;
      started = 1'b0;
    endfunction

    function amu_batch copy();
      amu_batch twin;
      twin = new(context_id);
      twin.bytes = bytes;
      twin.pause_beats = pause_beats;
      return twin;
    endfunction

    function void add_message(amu_random random, int handler, int source, int length,
                              int reserved = 0, int argument_count = -1);
      logic [63:0] header;
      int count;

      header = {random.next(), 7'(reserved), 9'(source), 8'(length), 8'(handler)};
      for (int i = 0; i < 8; i++) begin
        bytes.push_back(header[8*i +: 8]);
      end
      count = (argument_count < 0) ? length : argument_count;
      for (int i = 0; i < count; i++) begin
        bytes.push_back(8'(random.next()));
      end
    endfunction

    function void add_bytes(amu_random random, int count);
      for (int i = 0; i < count; i++) begin
        bytes.push_back(8'(random.next()));
      end
    endfunction

    function void cut(int count);
      repeat (count) begin
        void'(bytes.pop_back());
      end
    endfunction

    function int size();
      return bytes.size();
    endfunction
  endclass

  localparam int CONTEXT_RANDOM = 0;
  localparam int CONTEXT_ROUND_ROBIN = 1;
  localparam int CONTEXT_PER_BATCH = 2;
  localparam int CONTEXT_IN_ORDER = 3;

  // transport receive layer: four batch contexts on one stream
  class amu_transport;
    amu_batch waiting[4][$];
    amu_batch ordered[$];
    amu_batch current[4];
    int position[4];
    int item_beats;
    int mode;
    int idle_percent;
    int held_context;
    int last_context;

    bit valid;
    int context_id;
    logic [255:0] data;
    logic [31:0] keep;
    bit last;

    function new();
      mode = CONTEXT_RANDOM;
      idle_percent = 0;
      reset();
    endfunction

    function void reset();
      for (int x = 0; x < 4; x++) begin
        waiting[x].delete();
        current[x] = null;
        position[x] = 0;
      end
      ordered.delete();
      item_beats = 0;
      held_context = -1;
      last_context = 3;
      valid = 1'b0;
      context_id = 0;
      data = '0;
      keep = '0;
      last = 1'b0;
    endfunction

    function void push(amu_batch batch);
      if (batch.size() > 0) begin
        waiting[batch.context_id].push_back(batch);
      end
    endfunction

    function bit has_data(int x);
      return current[x] != null || waiting[x].size() > 0;
    endfunction

    // items sent strictly in the order pushed, whatever their context
    function void push_ordered(amu_batch item);
      ordered.push_back(item);
    endfunction

    function bit busy();
      return valid || ordered.size() > 0 || has_data(0) || has_data(1) || has_data(2) || has_data(3);
    endfunction

    function bit mid_batch(int x);
      return current[x] != null && position[x] > 0;
    endfunction

    function int backlog_beats(int x);
      int total;
      total = 0;
      if (current[x] != null) begin
        total += (current[x].size() - position[x] + 31) / 32;
      end
      foreach (waiting[x][i]) begin
        total += (waiting[x][i].size() + 31) / 32;
      end
      return total;
    endfunction

    function int backlog_bytes();
      int total;
      total = 0;
      for (int x = 0; x < 4; x++) begin
        if (current[x] != null) begin
          total += current[x].size() - position[x];
        end
        for (int i = 0; i < waiting[x].size(); i++) begin
          total += waiting[x][i].size();
        end
      end
      return total;
    endfunction

    function int choose(amu_random random);
      int candidates[$];
      int x;
      if (mode == CONTEXT_PER_BATCH && held_context >= 0) begin
        return held_context;
      end
      if (mode == CONTEXT_ROUND_ROBIN) begin
        for (int i = 1; i <= 4; i++) begin
          x = (last_context + i) % 4;
          if (has_data(x)) begin
            return x;
          end
        end
        return -1;
      end
      for (int i = 0; i < 4; i++) begin
        if (has_data(i)) begin
          candidates.push_back(i);
        end
      end
      if (candidates.size() == 0) begin
        return -1;
      end
      return candidates[random.below(candidates.size())];
    endfunction

    // the port values come back through the arguments, so that a caller never reads them before the step
    function void step(bit accepted, amu_random random, output logic port_valid, output logic [1:0] port_id,
                       output logic [255:0] port_data, output logic [31:0] port_keep, output logic port_last);
      advance(accepted, random);
      port_valid = valid;
      port_id = 2'(context_id);
      port_data = data;
      port_keep = keep;
      port_last = last;
    endfunction

    function void advance(bit accepted, amu_random random);
      if (valid && accepted) begin
        position[context_id] += 32;
        if (last) begin
          current[context_id] = null;
          held_context = -1;
        end
        valid = 1'b0;
        if (mode == CONTEXT_IN_ORDER) begin
          item_beats++;
          if (last || (ordered[0].pause_beats > 0 && item_beats >= ordered[0].pause_beats)) begin
            void'(ordered.pop_front());
          end
        end
      end
      if (valid) begin
        return;
      end
      if (mode == CONTEXT_IN_ORDER) begin
        advance_in_order();
        return;
      end
      if (idle_percent > 0 && random.chance(idle_percent)) begin
        return;
      end
      context_id = choose(random);
      if (context_id < 0) begin
        context_id = 0;
        return;
      end
      if (current[context_id] == null) begin
        current[context_id] = waiting[context_id].pop_front();
        position[context_id] = 0;
      end
      held_context = context_id;
      last_context = context_id;
      present(random);
    endfunction

    function void advance_in_order();
      amu_batch item;
      while (ordered.size() > 0 && ordered[0].size() == 0 && !ordered[0].resume) begin
        if (ordered[0].idle_cycles > 0) begin
          ordered[0].idle_cycles--;
          return;
        end
        void'(ordered.pop_front());
      end
      if (ordered.size() == 0) begin
        return;
      end
      item = ordered[0];
      context_id = item.context_id;
      if (!item.started) begin
        item.started = 1'b1;
        item_beats = 0;
        if (!item.resume) begin
          current[context_id] = item;
          position[context_id] = 0;
        end
      end
      if (current[context_id] == null) begin
        void'(ordered.pop_front());
        return;
      end
      present(null);
    endfunction

    function void present(amu_random random);
      int remaining;
      int count;

      remaining = current[context_id].size() - position[context_id];
      count = (remaining < 32) ? remaining : 32;
      for (int i = 0; i < 8; i++) begin
        data[32*i +: 32] = (random == null) ? 32'hA5A5_5A5A : random.next();
      end
      for (int i = 0; i < count; i++) begin
        data[8*i +: 8] = current[context_id].bytes[position[context_id] + i];
      end
      keep = (count == 32) ? 32'hFFFF_FFFF : ((32'd1 << count) - 32'd1);
      last = remaining <= 32;
      valid = 1'b1;
    endfunction
  endclass

  // host side: receive back-pressure and credit returns
  class amu_host;
    int ready_percent;
    int return_percent;
    int return_max;
    bit hold_returns;
    bit largest_first;
    // cores whose credits go back only when forced
    bit keep[16];
    int returnable[16];

    bit ready;
    bit credit_valid;
    int credit_core;
    int credit_count;
    bit forced;
    int forced_core;
    int forced_count;

    function new();
      ready_percent = 100;
      return_percent = 100;
      return_max = 15;
      hold_returns = 1'b0;
      largest_first = 1'b1;
      foreach (keep[c]) begin
        keep[c] = 1'b0;
      end
      reset();
    endfunction

    function void reset();
      for (int c = 0; c < 16; c++) begin
        returnable[c] = 0;
      end
      ready = 1'b0;
      credit_valid = 1'b0;
      credit_core = 0;
      credit_count = 0;
      forced = 1'b0;
    endfunction

    function void packet_done(int core);
      returnable[core]++;
    endfunction

    function void force_return(int core, int count);
      forced = 1'b1;
      forced_core = core;
      forced_count = count;
    endfunction

    function int total_returnable();
      int total;
      total = 0;
      for (int c = 0; c < 16; c++) begin
        total += returnable[c];
      end
      return total;
    endfunction

    function void step(bit credit_accepted, amu_random random, output logic port_ready, output logic port_valid,
                       output logic [3:0] port_core, output logic [3:0] port_count);
      advance(credit_accepted, random);
      port_ready = ready;
      port_valid = credit_valid;
      port_core = 4'(credit_core);
      port_count = 4'(credit_count);
    endfunction

    function void advance(bit credit_accepted, amu_random random);
      int chosen;
      int start;
      int c;
      int count;

      if (credit_valid && credit_accepted) begin
        returnable[credit_core] -= credit_count;
        if (returnable[credit_core] < 0) begin
          returnable[credit_core] = 0;
        end
        credit_valid = 1'b0;
      end
      ready = random.chance(ready_percent);
      if (credit_valid) begin
        return;
      end
      if (forced) begin
        credit_valid = 1'b1;
        credit_core = forced_core;
        credit_count = forced_count;
        forced = 1'b0;
        return;
      end
      if (hold_returns || !random.chance(return_percent)) begin
        return;
      end
      chosen = -1;
      start = random.below(16);
      for (int i = 0; i < 16; i++) begin
        c = (start + i) % 16;
        if (returnable[c] > 0 && !keep[c] && (chosen < 0 || (largest_first && returnable[c] > returnable[chosen]))) begin
          chosen = c;
        end
      end
      if (chosen < 0) begin
        return;
      end
      count = random.range(1, return_max);
      if (count > returnable[chosen]) begin
        count = returnable[chosen];
      end
      if (count > 15) begin
        count = 15;
      end
      credit_valid = 1'b1;
      credit_core = chosen;
      credit_count = count;
    endfunction
  endclass

endpackage
