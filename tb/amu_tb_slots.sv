// Slot order check (specification, section Slot layout): after a core reset every queue takes slots
// 0, 1, 2 and onward, wrapping from 15 to 0. No port shows the slot, so a probe is bound to every bank
// macro model and reads the rows that are written. A message's beats are written to rows 4s to 4s + 3 of
// its slot s. Its first write can come after first writes of messages allocated later (the context that
// holds the rest of its first beat may pause), but a queue holds at most eight messages and frees them in
// order, so the message allocated k places after the oldest message whose first write is still missing
// has k below 8. The check keeps, per queue, that oldest slot and the slots already written in this lap;
// a write to a slot not yet written must lie less than eight places after it. Taking a slot out of order
// (for example slot 9 as a queue's second message) fails at once. A message cut short after its
// allocation frees its slot out of order, so the check then stops for that queue until the next core
// reset. The probe is bound by module name, so it sees the same macros in the RTL, in the flattened
// netlists of the mutant runs and in the gate-level runs.
package amu_tb_slots;

  localparam int NUM_QUEUES = 8;
  localparam int NUM_SLOTS = 16;

  localparam int WINDOW = 8;

  bit    in_reset = 1'b1;
  bit    checking [NUM_QUEUES];
  int    oldest_slot [NUM_QUEUES];
  bit    written [NUM_QUEUES][NUM_SLOTS];
  int    messages_checked;
  int    errors;
  string first_error = "";
  int    probes;
  bit    trace = $test$plusargs("slot_trace");

  // writes seen at each queue's two banks since time zero, and the bank of the latest one
  longint bank_writes [NUM_QUEUES];
  int     last_bank [NUM_QUEUES];

  // write buffer events for the bench's report, counted while counting is set by a probe that only the RTL
  // builds bind (tb/amu_tb_buffer_probe.sv); -1 where no probe is bound
  bit    counting;
  int    forced_writes = -1;
  int    other_queue_held = -1;

  function automatic void report(string text);
    errors++;
    if (errors == 1) begin
      first_error = text;
    end
  endfunction

  // called when the bench asserts and releases rst_core_n
  function automatic void core_reset_on();
    in_reset = 1'b1;
  endfunction

  function automatic void core_reset_off();
    in_reset = 1'b0;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      checking[q] = 1'b1;
      oldest_slot[q] = 0;
      for (int s = 0; s < NUM_SLOTS; s++) begin
        written[q][s] = 1'b0;
      end
    end
  endfunction

  // a message of the queue was cut short after its allocation
  function automatic void message_cut(int queue);
    if (queue >= 0 && queue < NUM_QUEUES) begin
      checking[queue] = 1'b0;
    end
  endfunction

  // a write to a bank of the queue
  function automatic void bank_write(int queue, int bank, int row, string where);
    int slot;
    int ahead;
    if (in_reset) begin
      return;
    end
    if (queue < 0 || queue >= NUM_QUEUES) begin
      report($sformatf("slot probe %s: queue %0d out of range", where, queue));
      return;
    end
    bank_writes[queue]++;
    last_bank[queue] = bank;
    if (!checking[queue]) begin
      return;
    end
    slot = row / 4;
    if (written[queue][slot]) begin
      return;
    end
    ahead = (slot - oldest_slot[queue] + NUM_SLOTS) % NUM_SLOTS;
    if (ahead >= WINDOW) begin
      report($sformatf("queue %0d wrote a new message into slot %0d, %0d places after slot %0d, the oldest one not yet written since the reset (%s row %0d)",
                       queue, slot, ahead, oldest_slot[queue], where, row));
      checking[queue] = 1'b0;
      return;
    end
    written[queue][slot] = 1'b1;
    messages_checked++;
    if (trace) begin
      $display("slot probe: queue %0d new message in slot %0d (oldest not yet written %0d)", queue, slot,
               oldest_slot[queue]);
    end
    // The oldest moves past written slots. A slot behind the window keeps its mark, so that a later beat of
    // its message passes; it is cleared as it enters the window again, when its message has been freed.
    while (written[queue][oldest_slot[queue]]) begin
      oldest_slot[queue] = (oldest_slot[queue] + 1) % NUM_SLOTS;
      written[queue][(oldest_slot[queue] + WINDOW - 1) % NUM_SLOTS] = 1'b0;
    end
  endfunction

  // the number that follows the first occurrence of key in text, or -1
  function automatic int index_after(string text, string key);
    int value;
    int found;
    found = -1;
    for (int i = 0; i + key.len() <= text.len(); i++) begin
      if (text.substr(i, i + key.len() - 1) == key) begin
        found = i + key.len();
        break;
      end
    end
    if (found < 0) begin
      return -1;
    end
    while (found < text.len() && !(text[found] inside {["0":"9"]})) begin
      found++;
    end
    if (found >= text.len()) begin
      return -1;
    end
    value = 0;
    while (found < text.len() && text[found] inside {["0":"9"]}) begin
      value = value * 10 + int'(text[found] - "0");
      found++;
    end
    return value;
  endfunction

endpackage

// bound to each bank macro model; its ports take the model's pins by name
module amu_tb_bank_probe (
  input logic       clk,
  input logic       ce_in,
  input logic       we_in,
  input logic [5:0] addr_in
);

  string where;
  int    queue;
  int    bank;

  initial begin
    where = $sformatf("%m");
    queue = amu_tb_slots::index_after(where, "g_queue");
    bank = amu_tb_slots::index_after(where, "g_bank");
    if (queue < 0 || bank < 0) begin
      amu_tb_slots::report($sformatf("slot probe %s: no queue or bank index in the instance name", where));
    end
    amu_tb_slots::probes++;
  end

  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b1) begin
      amu_tb_slots::bank_write(queue, bank, int'(addr_in), where);
    end
  end

endmodule
