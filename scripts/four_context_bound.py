#!/usr/bin/env python3
import argparse
import copy
import random
import statistics


class Message:
    __slots__ = ("number", "beats", "start_bank", "written", "ready_at", "grant", "unread")

    def __init__(self, number, beats, start_bank):
        self.number = number
        self.beats = beats
        self.start_bank = start_bank
        self.written = 0
        self.ready_at = 0
        self.grant = None
        self.unread = beats

    def bank(self, beat):
        return (self.start_bank + beat) % 2


# traffic as the testbench draws it

def draw_batch(rng):
    lengths = []
    for _ in range(rng.randint(1, 6)):
        beats = rng.randint(1, 8)
        if beats == 1:
            lengths.append(rng.randint(0, 24))
        else:
            lengths.append(rng.randint(32 * beats - 39, 32 * beats - 8))
    return lengths


def batch_beats(lengths, first):
    # a beat is a list of finder steps, a step is (header or None, [(message, slot beat), ...])
    starts = []
    position = 0
    for length in lengths:
        starts.append(position)
        position += 8 + length
    count = (position + 31) // 32
    headers = [[] for _ in range(count)]
    writes = [[] for _ in range(count)]
    for index, length in enumerate(lengths):
        size = 8 + length
        start = starts[index]
        headers[(start + 7) // 32].append(index)
        for beat in range((size + 31) // 32):
            end = min(start + 32 * beat + 32, start + size) - 1
            writes[end // 32].append((index, beat))
    beats = []
    for beat in range(count):
        steps = [(first + index, []) for index in headers[beat]] or [(None, [])]
        for index, slot_beat in writes[beat]:
            step = headers[beat].index(index) if index in headers[beat] else 0
            steps[step][1].append((first + index, slot_beat))
        beats.append(steps)
    return beats


class Traffic:
    def __init__(self, rng, order):
        self.rng = rng
        self.order = order
        self.queued = [[] for _ in range(4)]
        self.turn = 3
        self.beats = {}
        self.count = 0

    def next_beat(self):
        if self.order == "turn":
            self.turn = (self.turn + 1) % 4
            context = self.turn
        else:
            context = self.rng.randrange(4)
        if not self.queued[context]:
            lengths = draw_batch(self.rng)
            for index, length in enumerate(lengths):
                self.beats[self.count + index] = (8 + length + 31) // 32
            self.queued[context] = batch_beats(lengths, self.count)
            self.count += len(lengths)
        return self.queued[context].pop(0)


class Model:
    def __init__(self, options, seed):
        self.options = options
        self.traffic = Traffic(random.Random(seed), options.order)
        self.messages = {}
        self.start_bank = 0
        self.reserved = 0
        self.completed = []
        self.granted = []
        self.early = False
        self.steps = []
        self.pending = []
        self.entries = []
        self.stage_a = None
        self.cycle = 0
        self.reads = 0
        self.window_reads = []
        self.losses = {}
        self.rolling = False
        self.grants = 0
        self.writes = 0

    # finder and allocation, one step a cycle. a reservation is held from allocation (or, with
    # --at-commit, from the last write) to the grant, and the descriptor joins the FIFO when the
    # message's last write reaches stage A (completion order).

    def front(self):
        if not self.steps:
            self.steps = list(self.traffic.next_beat())
        header, writes = self.steps[0]
        if header is not None and not self.options.at_commit and self.reserved >= self.options.fifo:
            self.count_loss("allocation stall (ingress)")
            return
        last_writes = sum(1 for number, beat in writes if beat == self.traffic.beats[number] - 1)
        if self.options.at_commit and last_writes and self.reserved + last_writes > self.options.fifo:
            self.count_loss("commit stall (ingress)")
            return
        if len(self.pending) + len(writes) > self.options.pending:
            return
        self.steps.pop(0)
        if header is not None:
            message = Message(header, self.traffic.beats[header], self.start_bank)
            self.start_bank ^= message.beats & 1
            self.messages[header] = message
            if not self.options.at_commit:
                self.reserved += 1
        if self.options.at_commit:
            self.reserved += last_writes
        for number, beat in writes:
            self.pending.append((number, beat, self.cycle))

    def count_loss(self, name):
        self.losses[name] = self.losses.get(name, 0) + 1

    # reads: the lowest unread beat, or the one after it while no beat is out of order

    def unread_stream(self):
        stream = []
        for message in self.granted:
            if message.grant >= self.cycle:
                break
            first = message.beats - message.unread
            for beat in range(first, message.beats):
                stream.append((message, beat))
                if len(stream) == 2:
                    return stream
        return stream

    def read_options(self):
        stream = self.unread_stream()
        if self.early:
            stream = stream[:1]
        return [(message, beat, position == 0) for position, (message, beat) in enumerate(stream)]

    def write_bank(self, item):
        number, beat, _ = item
        return self.messages[number].bank(beat)

    def conflict(self, read, write):
        if read is None or write is None or self.options.dual_port:
            return False
        return read[0].bank(read[1]) == self.write_bank(write)

    # ideal choice: a read whenever one is possible, then a write, completed messages first in queue order

    def urgency(self, item):
        number, beat, _ = item
        message = self.messages[number]
        if message in self.completed:
            return (1, -self.completed.index(message), -beat)
        return (0, -number, -beat)

    def choose_ideal(self, reads):
        candidates = list(self.entries)
        if self.stage_a is not None:
            candidates.append(self.stage_a)
        must_write = self.stage_a is not None and len(self.entries) >= self.options.depth
        best = None
        for read in reads + [None]:
            for write in candidates + [None]:
                if write is None and must_write:
                    continue
                if self.conflict(read, write):
                    continue
                score = (read is not None,
                         write is not None,
                         self.urgency(write) if write else (0, 0, 0),
                         read is not None and read[2])
                if best is None or score > best[0]:
                    best = (score, read, write)
        if self.options.lookahead and not self.rolling:
            return self.look_ahead(reads, candidates, must_write, best)
        return best[1], best[2]

    # each pair that the greedy choice passed over is tried against it over a short horizon

    def look_ahead(self, reads, candidates, must_write, best):
        pairs = []
        for read in reads + [None]:
            for write in candidates + [None]:
                if (write is None and must_write) or self.conflict(read, write):
                    continue
                pairs.append((read, write))
        if len(pairs) < 2:
            return best[1], best[2]
        outcome = None
        for index, (read, write) in enumerate(pairs):
            trial = copy.deepcopy((self, pairs))
            model = trial[0]
            model.rolling = True
            model.finish(model.read_options(), *trial[1][index])
            for _ in range(self.options.lookahead - 1):
                model.step()
            score = (model.reads, model.grants, model.writes,
                     (read, write) == (best[1], best[2]))
            if outcome is None or score > outcome[0]:
                outcome = (score, read, write)
        return outcome[1], outcome[2]

    def step(self):
        self.stage_a = None
        if self.pending and self.pending[0][2] <= self.cycle - 2:
            self.stage_a = self.pending.pop(0)
            number, beat, _ = self.stage_a
            if beat == self.messages[number].beats - 1:
                self.completed.append(self.messages[number])

        reads = self.read_options()
        read, write = self.choose_ideal(reads)
        self.finish(reads, read, write)

    def finish(self, reads, read, write):
        options = self.options

        # write presented this cycle
        if write is not None:
            from_entry = write is not self.stage_a
            if from_entry:
                self.entries.remove(write)
            number, beat, _ = write
            message = self.messages[number]
            message.written += 1
            self.writes += 1
            wait = 1 if from_entry and options.grant_wait else 0
            message.ready_at = max(message.ready_at, self.cycle + wait)
        if self.stage_a is not None and write is not self.stage_a:
            self.entries.append(self.stage_a)

        # read presented this cycle
        active = [message for message in self.granted if message.grant < self.cycle]
        open_count = len(active)
        ahead_unread = active[-1].unread if active else 0
        if read is not None:
            message, beat, in_order = read
            message.unread -= 1
            self.early = not in_order
            self.reads += 1
            window = (self.cycle - options.warmup) // options.window
            if self.cycle >= options.warmup and not self.rolling:
                while len(self.window_reads) <= window:
                    self.window_reads.append(0)
                self.window_reads[window] += 1
        else:
            self.classify_loss(reads)
        while self.granted and self.granted[0].unread == 0:
            finished = self.granted.pop(0)
            del self.messages[finished.number]
            del self.traffic.beats[finished.number]

        # grant of the head, one cycle ahead of its first read
        if self.completed:
            head = self.completed[0]
            ready = head.written == head.beats and head.ready_at <= self.cycle
            if len(self.granted) > 1 or (self.granted and self.granted[0].grant == self.cycle):
                ready = False
            elif self.granted:
                ahead = self.granted[0]
                if ahead.grant < self.cycle and (ahead_unread > 1 or open_count > 1):
                    ready = False
                if ahead.beats == 1 and ahead.unread > 0:
                    ready = False
            if ready:
                head.grant = self.cycle
                self.grants += 1
                self.granted.append(head)
                self.completed.pop(0)
                self.reserved -= 1

        self.front()
        self.cycle += 1

    def classify_loss(self, reads):
        if reads:
            self.count_loss("read lost to a write")
        elif any(message.grant is not None for message in self.granted):
            self.count_loss("grant to first read")
        elif not self.completed:
            self.count_loss("queue empty")
        elif self.completed[0].written < self.completed[0].beats:
            self.count_loss("head not fully written")
        else:
            self.count_loss("head written, grant waits")


def run(options, seed):
    model = Model(options, seed)
    for _ in range(options.warmup + options.cycles):
        model.step()
    windows = model.window_reads[:options.cycles // options.window]
    rate = 100.0 * sum(model.window_reads) / options.cycles
    return rate, [100.0 * count / options.window for count in windows], model.losses


def main():
    parser = argparse.ArgumentParser(description="cycle model of four contexts writing the queue being read")
    parser.add_argument("--fifo", type=int, default=8)
    parser.add_argument("--depth", type=int, default=4)
    parser.add_argument("--at-commit", action="store_true")
    parser.add_argument("--dual-port", action="store_true")
    parser.add_argument("--no-grant-wait", dest="grant_wait", action="store_false")
    parser.add_argument("--order", choices=["turn", "random"], default="turn")
    parser.add_argument("--pending", type=int, default=3)
    parser.add_argument("--lookahead", type=int, default=0)
    parser.add_argument("--cycles", type=int, default=40000)
    parser.add_argument("--warmup", type=int, default=2000)
    parser.add_argument("--window", type=int, default=2000)
    parser.add_argument("--seeds", type=int, default=4)
    options = parser.parse_args()

    rates = []
    windows = []
    losses = {}
    for seed in range(1, options.seeds + 1):
        rate, seed_windows, seed_losses = run(options, seed)
        rates.append(rate)
        windows += seed_windows
        for name, count in seed_losses.items():
            losses[name] = losses.get(name, 0) + count
    total = options.cycles * options.seeds
    print(f"dispatch {statistics.mean(rates):.1f} beats per 100 cycles "
          f"(seeds {min(rates):.1f} to {max(rates):.1f}, {options.window}-cycle windows "
          f"{min(windows):.1f} to {max(windows):.1f})")
    for name, count in sorted(losses.items()):
        print(f"  {name}: {100.0 * count / (total + options.warmup * options.seeds):.2f}% of cycles")


if __name__ == "__main__":
    main()
