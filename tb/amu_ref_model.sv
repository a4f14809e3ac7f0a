package amu_ref_model;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int NUM_CORES = 16;
  localparam int NUM_SOURCES = 512;
  localparam int NUM_HANDLERS = 256;
  localparam int MAX_LENGTH = 248;
  localparam int MAX_REPORTS = 40;

  // error counters in register order
  localparam int ERR_LENGTH = 0;
  localparam int ERR_SOURCE = 1;
  localparam int ERR_HANDLER = 2;
  localparam int ERR_TRUNCATED = 3;
  localparam int ERR_CREDIT = 4;
  localparam int NUM_COUNTERS = 5;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  localparam logic [11:0] REG_STATUS = 12'h000;
  localparam logic [11:0] REG_CONFIG = 12'h004;
  localparam logic [11:0] REG_ERROR = 12'h010;
  localparam logic [11:0] REG_CREDIT_LIMIT = 12'h100;
  localparam logic [11:0] REG_CREDIT_IN_USE = 12'h140;
  localparam logic [11:0] REG_TABLE = 12'h400;

  // core domain as the control port should see it
  localparam int CORE_NOT_READY = 0;
  localparam int CORE_READY = 1;
  localparam int CORE_EITHER = 2;
  localparam int CORE_CUT = 3;

  typedef enum int {
    REGION_UNMAPPED,
    REGION_STATUS,
    REGION_CONFIG,
    REGION_ERROR,
    REGION_LIMIT,
    REGION_IN_USE,
    REGION_TABLE
  } region_t;

  typedef enum int {
    PARSE_HEADER,
    PARSE_ARGUMENTS,
    PARSE_SKIP,
    PARSE_DISCARD
  } parse_state_t;

  function automatic region_t region_of(logic [11:0] address);
    int offset;
    offset = int'(address);
    if (address[1:0] != 2'b00) return REGION_UNMAPPED;
    if (offset == int'(REG_STATUS)) return REGION_STATUS;
    if (offset == int'(REG_CONFIG)) return REGION_CONFIG;
    if (offset >= int'(REG_ERROR) && offset < int'(REG_ERROR) + 4 * NUM_COUNTERS) return REGION_ERROR;
    if (offset >= int'(REG_CREDIT_LIMIT) && offset < int'(REG_CREDIT_LIMIT) + 4 * NUM_CORES) return REGION_LIMIT;
    if (offset >= int'(REG_CREDIT_IN_USE) && offset < int'(REG_CREDIT_IN_USE) + 4 * NUM_CORES) return REGION_IN_USE;
    if (offset >= int'(REG_TABLE) && offset < int'(REG_TABLE) + 4 * NUM_HANDLERS) return REGION_TABLE;
    return REGION_UNMAPPED;
  endfunction

  function automatic int index_of(logic [11:0] address);
    case (region_of(address))
      REGION_ERROR: return (int'(address) - int'(REG_ERROR)) / 4;
      REGION_LIMIT: return (int'(address) - int'(REG_CREDIT_LIMIT)) / 4;
      REGION_IN_USE: return (int'(address) - int'(REG_CREDIT_IN_USE)) / 4;
      REGION_TABLE: return (int'(address) - int'(REG_TABLE)) / 4;
      default: return 0;
    endcase
  endfunction

  function automatic logic [31:0] table_entry(bit valid, int queue, int core, int handler_address);
    return {valid, 4'(queue), 4'(core), 23'(handler_address)};
  endfunction

  function automatic string response_name(logic [1:0] response);
    case (response)
      RESP_OKAY: return "OKAY";
      RESP_SLVERR: return "SLVERR";
      RESP_DECERR: return "DECERR";
      default: return "EXOKAY";
    endcase
  endfunction

  class amu_message;
    int handler;
    int source;
    int length;
    int queue;
    int core;
    int handler_address;
    int sequence_number;
    int context_id;
    longint first_cycle;
    bit contended;
    bit candidate;
    longint first_beat;
    longint last_beat;
    longint first_context_beat;
    longint last_context_beat;
    longint complete_cycle;
    longint number;
    int latency;
    // the contended bound's window and whether it stayed free of every wait
    longint window_start;
    bit window_free;
    bit dispatched;
    logic [7:0] arguments[$];

    function int beats();
      return (8 + length + 31) / 32;
    endfunction

    function logic [63:0] descriptor();
      return {8'(handler), 16'(sequence_number), 8'(length), 9'(source), 23'(handler_address)};
    endfunction

    function logic [31:0] last_keep();
      int count;
      count = ((8 + length - 1) % 32) + 1;
      return (count == 32) ? 32'hFFFF_FFFF : ((32'd1 << count) - 32'd1);
    endfunction

    function string describe();
      return $sformatf("source %0d sequence_number %0d handler %0d length %0d queue %0d core %0d",
                       source, sequence_number, handler, length, queue, core);
    endfunction
  endclass

  class amu_model;
    int num_queues;
    longint cycle;
    int failures;

    // control state
    logic [31:0] table_value[NUM_HANDLERS];
    logic [31:0] table_other[NUM_HANDLERS];
    bit table_uncertain[NUM_HANDLERS];
    int table_writing[NUM_HANDLERS];
    logic [31:0] table_write_value[NUM_HANDLERS];
    int credit_limit[NUM_CORES];
    int error_count[NUM_COUNTERS];
    bit error_uncertain[NUM_COUNTERS];

    // ordering
    int issue[NUM_SOURCES];
    amu_message expected[NUM_SOURCES][$];
    int pending;
    int pending_per_core[NUM_CORES];

    // ingress parser, one per context
    parse_state_t parse_state[4];
    logic [7:0] header_bytes[4][8];
    int header_count[4];
    int remaining[4];
    amu_message building[4];

    // accepting edges of each context's latest beat and of the beat that began its header
    longint accepted_cycle[4];
    longint header_cycle[4];

    // Contention is judged at the ports. A message stays a candidate for the uncontended class while
    // everything before it has been dispatched, only its own beats are accepted and its core and the host
    // stay ready; dispatch makes the final call. Dropped messages are never dispatched and do not count.
    longint ingress_count;
    longint ingress_before;
    longint context_beats[4];
    bit header_quiet[4];
    longint header_beat[4];
    longint header_context_beat[4];
    amu_message just_completed;
    amu_message watch[$];

    // dispatch monitor
    amu_message current;
    int current_beat;
    bit skipping;
    longint packets;
    longint completed;

    // credits seen by the host: received first beats less returns
    int outstanding[NUM_CORES];
    int limit_bound[NUM_CORES];
    int lower_wait[NUM_CORES];
    int limit_writing[NUM_CORES];
    int limit_write_value[NUM_CORES];

    // packets of each source since the last core reset, with the first sequence numbers
    int dispatched[NUM_SOURCES];
    int dispatched_sequence[NUM_SOURCES][$];

    // messages dispatched while kept, each with its latency
    bit keep_recent;
    amu_message recent[$];

    // The contended bound holds while the host is ready, no core is at its credit limit, no queue holds
    // eight messages not yet dispatched and no control access reaches the table. Its window runs from the
    // first beat of the oldest message not yet dispatched, taken when the message's first beat is accepted.
    int pending_per_queue[16];
    amu_message undispatched[$];
    longint header_window[4];
    longint blocked_cycle;

    function new();
      num_queues = 0;
      cycle = 0;
      failures = 0;
      packets = 0;
      completed = 0;
      for (int h = 0; h < NUM_HANDLERS; h++) begin
        table_writing[h] = 0;
        table_write_value[h] = 32'd0;
      end
      for (int c = 0; c < NUM_CORES; c++) begin
        limit_writing[c] = 0;
        limit_write_value[c] = 0;
      end
      for (int x = 0; x < 4; x++) begin
        accepted_cycle[x] = -1000;
        header_cycle[x] = 0;
        context_beats[x] = 0;
      end
      ingress_count = 0;
      ingress_before = 0;
      core_reset();
      keep_recent = 1'b0;
    endfunction

    function void start_cycle(longint value);
      cycle = value;
      ingress_before = ingress_count;
    endfunction

    function void fail(string text);
      failures++;
      if (failures <= MAX_REPORTS) begin
        $display("ERROR cycle %0d (%0.1f ns): %s", cycle, $realtime, text);
      end
    endfunction

    // everything that a core reset clears, together with the host and transport state
    function void core_reset();
      for (int h = 0; h < NUM_HANDLERS; h++) begin
        table_value[h] = 32'd0;
        table_other[h] = 32'd0;
        table_uncertain[h] = 1'b0;
      end
      for (int c = 0; c < NUM_CORES; c++) begin
        credit_limit[c] = 0;
        outstanding[c] = 0;
        limit_bound[c] = 0;
        lower_wait[c] = 0;
        pending_per_core[c] = 0;
      end
      foreach (pending_per_queue[q]) begin
        pending_per_queue[q] = 0;
      end
      undispatched.delete();
      blocked_cycle = cycle;
      for (int i = 0; i < NUM_COUNTERS; i++) begin
        error_count[i] = 0;
        error_uncertain[i] = 1'b0;
      end
      for (int s = 0; s < NUM_SOURCES; s++) begin
        issue[s] = 0;
        expected[s].delete();
        dispatched[s] = 0;
        dispatched_sequence[s].delete();
      end
      pending = 0;
      for (int x = 0; x < 4; x++) begin
        parse_state[x] = PARSE_HEADER;
        header_count[x] = 0;
        remaining[x] = 0;
        building[x] = null;
        header_quiet[x] = 1'b0;
      end
      watch.delete();
      just_completed = null;
      current = null;
      current_beat = 0;
      skipping = 1'b0;
    endfunction

    function bit entry_valid(logic [31:0] entry);
      return entry[31] && (int'(entry[30:27]) < num_queues);
    endfunction

    function void count_error(int index);
      if (error_count[index] < 16'hFFFF) begin
        error_count[index]++;
      end
    endfunction

    // ingress

    function void ingress_beat(int context_id, logic [255:0] data, logic [31:0] keep, bit last);
      int count;
      count = 0;
      while (count < 32 && keep[count]) begin
        count++;
      end
      if (count == 0 || (count < 32 && (keep >> count) != 0) || (!last && count != 32)) begin
        fail($sformatf("bench: context %0d sent tkeep %h", context_id, keep));
      end
      accepted_cycle[context_id] = cycle;
      for (int i = 0; i < count; i++) begin
        just_completed = null;
        take_byte(context_id, data[8*i +: 8]);
        // bytes behind a message in its last beat belong to another
        if (just_completed != null && i < count - 1) begin
          just_completed.candidate = 1'b0;
        end
      end
      just_completed = null;
      if (last) begin
        end_batch(context_id);
      end
      ingress_count++;
      context_beats[context_id]++;
    endfunction

    // every message before this header fully dispatched, and no other context inside a message or header
    function bit quiet_before(int context_id);
      if (pending != 0 || current != null || skipping) begin
        return 1'b0;
      end
      for (int x = 0; x < 4; x++) begin
        if (x != context_id && (building[x] != null || header_count[x] != 0)) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    // accepting edge of the first beat of the oldest message not yet dispatched, this context's new one included
    function longint oldest_open(int context_id);
      longint oldest;
      amu_message kept[$];
      oldest = cycle;
      foreach (undispatched[i]) begin
        if (!undispatched[i].dispatched) begin
          kept.push_back(undispatched[i]);
          if (undispatched[i].first_cycle < oldest) begin
            oldest = undispatched[i].first_cycle;
          end
        end
      end
      undispatched = kept;
      for (int x = 0; x < 4; x++) begin
        if (x != context_id && building[x] != null && building[x].first_cycle < oldest) begin
          oldest = building[x].first_cycle;
        end
        if (x != context_id && header_count[x] != 0 && header_cycle[x] < oldest) begin
          oldest = header_cycle[x];
        end
      end
      return oldest;
    endfunction

    function bit has_credit(int core);
      return outstanding[core] < credit_limit[core] && limit_writing[core] == 0 && lower_wait[core] == 0;
    endfunction

    function void take_byte(int context_id, logic [7:0] value);
      case (parse_state[context_id])
        PARSE_HEADER: begin
          if (header_count[context_id] == 0) begin
            header_cycle[context_id] = cycle;
            header_beat[context_id] = ingress_count;
            header_context_beat[context_id] = context_beats[context_id];
            header_quiet[context_id] = quiet_before(context_id);
            header_window[context_id] = oldest_open(context_id);
          end
          header_bytes[context_id][header_count[context_id]] = value;
          header_count[context_id]++;
          if (header_count[context_id] == 8) begin
            header_count[context_id] = 0;
            decode_header(context_id);
          end
        end
        PARSE_ARGUMENTS: begin
          building[context_id].arguments.push_back(value);
          remaining[context_id]--;
          if (remaining[context_id] == 0) begin
            complete(building[context_id]);
            building[context_id] = null;
            parse_state[context_id] = PARSE_HEADER;
          end
        end
        PARSE_SKIP: begin
          remaining[context_id]--;
          if (remaining[context_id] == 0) begin
            parse_state[context_id] = PARSE_HEADER;
          end
        end
        default: begin
        end
      endcase
    endfunction

    function void decode_header(int context_id);
      logic [63:0] header;
      int handler;
      int length;
      int source;
      logic [6:0] reserved;
      logic [31:0] entry;
      amu_message message;

      for (int i = 0; i < 8; i++) begin
        header[8*i +: 8] = header_bytes[context_id][i];
      end
      handler = int'(header[7:0]);
      length = int'(header[15:8]);
      source = int'(header[24:16]);
      reserved = header[31:25];

      // drop causes by priority
      if (length > MAX_LENGTH) begin
        count_error(ERR_LENGTH);
        parse_state[context_id] = PARSE_DISCARD;
        return;
      end
      if (reserved != 0) begin
        count_error(ERR_SOURCE);
        skip_arguments(context_id, length);
        return;
      end
      // a lookup during a write that changes the entry may see either entry
      if ((table_writing[handler] != 0 && table_write_value[handler] !== table_value[handler]) ||
          table_uncertain[handler]) begin
        fail($sformatf("bench: handler %0d used while its entry is being changed", handler));
      end
      entry = table_value[handler];
      if (!entry_valid(entry)) begin
        count_error(ERR_HANDLER);
        skip_arguments(context_id, length);
        return;
      end

      message = new();
      message.handler = handler;
      message.length = length;
      message.source = source;
      message.queue = int'(entry[30:27]);
      message.core = int'(entry[26:23]);
      message.handler_address = int'(entry[22:0]);
      message.context_id = context_id;
      message.first_cycle = header_cycle[context_id];
      message.candidate = header_quiet[context_id];
      message.first_beat = header_beat[context_id];
      message.first_context_beat = header_context_beat[context_id];
      message.window_start = header_window[context_id];
      if (length == 0) begin
        complete(message);
      end else begin
        building[context_id] = message;
        remaining[context_id] = length;
        parse_state[context_id] = PARSE_ARGUMENTS;
      end
    endfunction

    function void skip_arguments(int context_id, int length);
      if (length == 0) begin
        parse_state[context_id] = PARSE_HEADER;
      end else begin
        remaining[context_id] = length;
        parse_state[context_id] = PARSE_SKIP;
      end
    endfunction

    function void complete(amu_message message);
      message.sequence_number = issue[message.source];
      issue[message.source] = (issue[message.source] + 1) % 65536;
      message.complete_cycle = cycle;
      message.contended = 1'b1;
      message.last_beat = ingress_count;
      message.last_context_beat = context_beats[message.context_id];
      if (message.candidate) begin
        watch.push_back(message);
      end
      just_completed = message;
      message.number = completed;
      completed++;
      expected[message.source].push_back(message);
      pending++;
      pending_per_core[message.core]++;
      pending_per_queue[message.queue]++;
      undispatched.push_back(message);
    endfunction

    function void end_batch(int context_id);
      case (parse_state[context_id])
        PARSE_HEADER: begin
          if (header_count[context_id] != 0) begin
            count_error(ERR_TRUNCATED);
          end
        end
        PARSE_ARGUMENTS: begin
          count_error(ERR_TRUNCATED);
        end
        PARSE_SKIP: begin
          fail($sformatf("bench: context %0d cut a dropped message", context_id));
        end
        default: begin
        end
      endcase
      parse_state[context_id] = PARSE_HEADER;
      header_count[context_id] = 0;
      building[context_id] = null;
    endfunction

    // dispatch; returns the core of a packet that ended with this beat, else -1

    function int dispatch_beat(logic [255:0] data, logic [31:0] keep, logic [3:0] dest, bit last,
                               longint first_valid_cycle);
      int beats;
      int source;
      int position;
      logic [31:0] keep_expected;
      logic [63:0] descriptor;
      int finished;

      finished = -1;
      if (skipping) begin
        if (last) begin
          skipping = 1'b0;
        end
        return -1;
      end

      if (current == null) begin
        descriptor = data[63:0];
        source = int'(descriptor[31:23]);
        if (expected[source].size() == 0) begin
          fail($sformatf("unexpected packet: descriptor %h to core %0d (source %0d has nothing due)",
                         descriptor, dest, source));
          skipping = !last;
          return -1;
        end
        current = expected[source].pop_front();
        pending--;
        pending_per_core[current.core]--;
        pending_per_queue[current.queue]--;
        current.window_free = current.window_start > blocked_cycle;
        current_beat = 0;
        packets++;
        dispatched[source]++;
        if (dispatched_sequence[source].size() < 64) begin
          dispatched_sequence[source].push_back(int'(descriptor[55:40]));
        end
        if (descriptor !== current.descriptor()) begin
          fail($sformatf("descriptor %h, expected %h (%s)", descriptor, current.descriptor(),
                         current.describe()));
        end
        if (dest !== 4'(current.core)) begin
          fail($sformatf("tdest %0d, expected %0d (%s)", dest, current.core, current.describe()));
        end
        current.latency = int'(first_valid_cycle - current.complete_cycle);
        // its own beats only, none after its last before this edge, and taken at its first valid edge
        current.contended = !(current.candidate && first_valid_cycle == cycle &&
                              current.last_beat - current.first_beat ==
                              current.last_context_beat - current.first_context_beat &&
                              ingress_before == current.last_beat + 1);
        current.candidate = 1'b0;
        if (keep_recent) begin
          recent.push_back(current);
        end
        outstanding[current.core]++;
        if (outstanding[current.core] > limit_bound[current.core]) begin
          fail($sformatf("core %0d holds %0d messages, credit limit %0d (%s)", current.core,
                         outstanding[current.core], limit_bound[current.core], current.describe()));
        end
      end

      beats = current.beats();
      keep_expected = (current_beat == beats - 1) ? current.last_keep() : 32'hFFFF_FFFF;
      if (keep !== keep_expected) begin
        fail($sformatf("beat %0d tkeep %h, expected %h (%s)", current_beat, keep, keep_expected,
                       current.describe()));
      end
      for (int i = 0; i < 32; i++) begin
        position = 32 * current_beat + i;
        if (keep_expected[i] && position >= 8 && position < 8 + current.length) begin
          if (data[8*i +: 8] !== current.arguments[position - 8]) begin
            fail($sformatf("beat %0d byte %0d is %h, expected %h (%s)", current_beat, i,
                           data[8*i +: 8], current.arguments[position - 8], current.describe()));
            break;
          end
        end
      end

      if (last) begin
        if (current_beat != beats - 1) begin
          fail($sformatf("tlast on beat %0d of %0d (%s)", current_beat, beats, current.describe()));
        end
        finished = current.core;
        current.dispatched = 1'b1;
        current = null;
      end else if (current_beat == beats - 1) begin
        fail($sformatf("no tlast on beat %0d of %0d (%s)", current_beat, beats, current.describe()));
        finished = current.core;
        current.dispatched = 1'b1;
        current = null;
        skipping = 1'b1;
      end else begin
        current_beat++;
      end
      return finished;
    endfunction

    function bit dispatch_idle();
      return current == null && !skipping;
    endfunction

    // credits

    function void credit_return(int core, int count);
      if (count > outstanding[core]) begin
        count_error(ERR_CREDIT);
        outstanding[core] = 0;
      end else begin
        outstanding[core] -= count;
      end
    endfunction

    // a limit may rise as soon as the write is issued
    function void limit_write_started(int core, int value);
      limit_writing[core]++;
      limit_write_value[core] = value;
      if (value > limit_bound[core]) begin
        limit_bound[core] = value;
      end
    endfunction

    // a lowered limit binds once packets granted under the old one have reached the host
    function void limit_write_ended(int core);
      limit_writing[core]--;
      if (limit_bound[core] > credit_limit[core]) begin
        lower_wait[core] = 64;
      end
    endfunction

    function void tick(bit host_ready);
      amu_message kept[$];
      foreach (watch[i]) begin
        if (!host_ready || !has_credit(watch[i].core)) begin
          watch[i].candidate = 1'b0;
        end
        if (watch[i].candidate) begin
          kept.push_back(watch[i]);
        end
      end
      watch = kept;
      for (int c = 0; c < NUM_CORES; c++) begin
        if (lower_wait[c] > 0 && host_ready) begin
          lower_wait[c]--;
          if (lower_wait[c] == 0) begin
            limit_bound[c] = credit_limit[c];
            if (limit_writing[c] != 0 && limit_write_value[c] > limit_bound[c]) begin
              limit_bound[c] = limit_write_value[c];
            end
          end
        end
      end
    endfunction

    // the cycle ends any window of the contended bound that it falls in, unless every condition holds
    function void bound_step(bit host_ready, bit table_access);
      bit free;
      free = host_ready && !table_access;
      for (int c = 0; c < NUM_CORES; c++) begin
        if (!has_credit(c)) begin
          free = 1'b0;
        end
      end
      foreach (pending_per_queue[q]) begin
        if (pending_per_queue[q] >= 8) begin
          free = 1'b0;
        end
      end
      if (!free) begin
        blocked_cycle = cycle;
      end
    endfunction

    // control port

    function bit response_allowed(logic [1:0] response, int availability, output bit apply);
      apply = 1'b0;
      case (availability)
        CORE_NOT_READY: return response === RESP_SLVERR;
        CORE_READY: begin
          apply = 1'b1;
          return response === RESP_OKAY;
        end
        default: begin
          apply = (availability == CORE_EITHER) && response === RESP_OKAY;
          return response === RESP_OKAY || response === RESP_SLVERR;
        end
      endcase
    endfunction

    // status_allowed has bit v set when STATUS may read v
    function void check_read(logic [11:0] address, int availability, logic [3:0] status_allowed,
                             bit in_use_known, logic [1:0] response, logic [31:0] data);
      region_t region;
      int index;
      bit apply;
      logic [31:0] value;
      string where;

      region = region_of(address);
      index = index_of(address);
      where = $sformatf("read of %h", address);
      case (region)
        REGION_UNMAPPED: begin
          if (response !== RESP_DECERR) begin
            fail($sformatf("%s answered %s, expected DECERR", where, response_name(response)));
          end
        end
        REGION_STATUS: begin
          if (response !== RESP_OKAY) begin
            fail($sformatf("%s answered %s, expected OKAY", where, response_name(response)));
          end else if (data[31:2] != 0 || !status_allowed[data[1:0]]) begin
            fail($sformatf("%s gave %h, allowed values %b", where, data, status_allowed));
          end
        end
        REGION_CONFIG: begin
          if (response !== RESP_OKAY) begin
            fail($sformatf("%s answered %s, expected OKAY", where, response_name(response)));
          end else if (num_queues == 0) begin
            if (data[31:4] != 0 || data[3:0] < 6 || data[3:0] > 10) begin
              fail($sformatf("CONFIG reads %h, NUM_QUEUES must be 6 to 10", data));
            end
            num_queues = int'(data[3:0]);
          end else if (data !== 32'(num_queues)) begin
            fail($sformatf("%s gave %h, expected %0d", where, data, num_queues));
          end
        end
        default: begin
          if (!response_allowed(response, availability, apply)) begin
            fail($sformatf("%s answered %s with the core %s", where, response_name(response),
                           availability == CORE_READY ? "ready" : "not ready"));
          end else if (response === RESP_OKAY && availability != CORE_CUT) begin
            case (region)
              REGION_ERROR: begin
                if (error_uncertain[index] && data === 32'd0) begin
                  error_count[index] = 0;
                end
                error_uncertain[index] = 1'b0;
                value = 32'(error_count[index]);
              end
              REGION_LIMIT: value = 32'(credit_limit[index]);
              REGION_IN_USE: value = in_use_known ? 32'(outstanding[index]) : {24'd0, data[7:0]};
              default: begin
                if (table_uncertain[index] && data === table_other[index]) begin
                  table_value[index] = table_other[index];
                end
                table_uncertain[index] = 1'b0;
                value = table_value[index];
              end
            endcase
            if (data !== value) begin
              fail($sformatf("%s gave %h, expected %h", where, data, value));
            end
          end
        end
      endcase
    endfunction

    function void check_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe,
                              int availability, logic [1:0] response);
      region_t region;
      int index;
      bit apply;
      bit allowed;
      string where;

      region = region_of(address);
      index = index_of(address);
      where = $sformatf("write of %h to %h with strobe %h", data, address, strobe);
      apply = 1'b0;
      case (region)
        REGION_UNMAPPED: begin
          allowed = response === RESP_DECERR || (strobe != 4'hF && response === RESP_SLVERR);
          if (!allowed) begin
            fail($sformatf("%s answered %s, expected DECERR", where, response_name(response)));
          end
        end
        REGION_STATUS, REGION_CONFIG, REGION_IN_USE: begin
          if (response !== RESP_SLVERR) begin
            fail($sformatf("%s answered %s, expected SLVERR", where, response_name(response)));
          end
        end
        default: begin
          if (strobe != 4'hF || (region == REGION_TABLE && data[31] && int'(data[30:27]) >= num_queues)) begin
            if (response !== RESP_SLVERR) begin
              fail($sformatf("%s answered %s, expected SLVERR", where, response_name(response)));
            end
          end else if (!response_allowed(response, availability, apply)) begin
            fail($sformatf("%s answered %s with the core %s", where, response_name(response),
                           availability == CORE_READY ? "ready" : "not ready"));
            apply = 1'b0;
          end
        end
      endcase
      if (apply) begin
        case (region)
          REGION_ERROR: begin
            error_count[index] = 0;
            error_uncertain[index] = 1'b0;
          end
          REGION_LIMIT: credit_limit[index] = int'(data[7:0]);
          REGION_TABLE: begin
            table_value[index] = data;
            table_uncertain[index] = 1'b0;
          end
          default: begin
          end
        endcase
      end
    endfunction

    // a write that a control reset cut may or may not have been performed
    function void write_cut(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
      region_t region;
      int index;

      region = region_of(address);
      index = index_of(address);
      if (strobe != 4'hF) begin
        return;
      end
      case (region)
        REGION_TABLE: begin
          if (!(data[31] && int'(data[30:27]) >= num_queues) && data !== table_value[index]) begin
            table_other[index] = data;
            table_uncertain[index] = 1'b1;
          end
        end
        REGION_ERROR: error_uncertain[index] = 1'b1;
        REGION_LIMIT: fail("bench: a credit limit write was cut by a control reset");
        default: begin
        end
      endcase
    endfunction
  endclass

endpackage
