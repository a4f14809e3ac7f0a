#!/usr/bin/env python3
"""Best message rate of the ingress for batches of equal short messages, under an ideal pacing.

The finder takes one step a cycle, a step finds at most one header and writes the end of the open
message and a new message that ends in the beat, the write stage takes WRITES writes a cycle, and a
beat is accepted at the latest one cycle before its first step. The pacing is ideal: it knows every
write ahead and holds a beat back only while one of its messages would pass the latency limit, which
is 13 cycles from the accepting edge with 9 for a lone message. Contexts run in phase, beat by beat,
as in the bench's crossing sweep. --lone and --limit change the two latencies, and --tail-free lets a
tail beat's write go without a finder step.
"""
import argparse

BEAT = 32
HEADER = 8


def context_beats(length, messages, tail_free):
    """Steps of one batch of messages of `length` bytes, beat by beat, each step as its write count and
    whether it takes a finder cycle."""
    spans = [(i * length, i * length + length) for i in range(messages)]
    beats = []
    open_message = None
    straddled = None
    for first in range(0, messages * length, BEAT):
        last = first + BEAT
        headers = [] if straddled is None else [straddled]
        headers += [i for i, (start, _) in enumerate(spans) if first <= start and start + HEADER <= last]
        straddling = [i for i, (start, _) in enumerate(spans) if first <= start < last < start + HEADER]
        steps = []
        ending = open_message is not None and spans[open_message][1] <= last
        for index, header in enumerate(headers):
            writes = int(spans[header][1] <= last)
            if index == 0 and ending:
                writes += 1
            steps.append((writes, True))
        if not headers:
            steps.append((int(ending), not tail_free))
        still_open = [h for h in headers if spans[h][1] > last]
        open_message = still_open[-1] if still_open else (None if ending else open_message)
        straddled = straddling[0] if straddling else None
        beats.append(steps)
    return beats


def best_rate(length, contexts, writes_per_cycle, limit, lone, tail_free, batches=4, messages=40):
    beats = context_beats(length, messages, tail_free)
    stream = [steps for _ in range(batches) for steps in beats for _ in range(contexts)]
    cycle = 0
    write_free = 0
    write_count = {}
    completed = 0
    for steps in stream:
        while True:
            step_cycle = cycle
            free = write_free
            count = dict(write_count)
            latencies = []
            for writes, finder_cycle in steps:
                step_cycle += int(finder_cycle)
                for _ in range(writes):
                    slot = max(step_cycle + 1, free)
                    while count.get(slot, 0) >= writes_per_cycle:
                        slot += 1
                    count[slot] = count.get(slot, 0) + 1
                    free = slot
                    latencies.append(slot - cycle + lone - 2)
            if not latencies or max(latencies) <= limit:
                break
            cycle += 1
        cycle = step_cycle
        write_free = free
        write_count = count
        completed += len(latencies)
    return 100.0 * completed / cycle


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--limit", type=int, default=13)
    parser.add_argument("--lone", type=int, default=9)
    parser.add_argument("--tail-free", action="store_true")
    args = parser.parse_args()
    print("argument bytes | one context | four, one write a cycle | four, two writes a cycle")
    lowest = {}
    for arguments in range(0, 25):
        length = HEADER + arguments
        rates = [best_rate(length, contexts, writes, args.limit, args.lone, args.tail_free)
                 for contexts, writes in ((1, 1), (4, 1), (4, 2))]
        for column, rate in enumerate(rates):
            lowest[column] = min(lowest.get(column, 100.0), rate)
        print(f"{arguments:14d} | {rates[0]:11.1f} | {rates[1]:23.1f} | {rates[2]:24.1f}")
    print(f"{'lowest':>14} | {lowest[0]:11.1f} | {lowest[1]:23.1f} | {lowest[2]:24.1f}")


if __name__ == "__main__":
    main()
