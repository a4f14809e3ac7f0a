#!/usr/bin/env python3
"""Cycle model of the ingress on the bench's crossing sweep.

A beat buffer between the port and the finder, one finder step a cycle, pending write entries in
stream order with one write leaving a cycle, and older message states a context. By default
ing_tready is a register that follows only the buffer's room, as built (Bonito-AMU Specification,
Beat buffer). --tail-free writes tail beats without a finder step, and --pacing admits the next beat
only when every message of any beat that can come next meets a latency bound, as the Bonito-AMU
Ingress Revision studied. The traffic and the measuring window are the bench's: 16 batches of 40
messages, contexts in turn beat by beat, and messages whose last byte is accepted per 100 cycles over
500 cycles that start 64 cycles after the first of them.
"""
import argparse
import copy
from collections import deque

BEAT = 32
HEADER = 8
WORST = (2, 1, 1, 1)


def batch_beats(lengths, messages, tag):
    """Beats of one batch, each with its steps (the messages written in each step), whether it is a tail
    beat, where its first header starts and how many messages start in it."""
    spans = []
    position = 0
    for index in range(messages):
        size = HEADER + lengths[index % len(lengths)]
        spans.append((position, position + size))
        position += size
    beats = []
    open_message = None
    straddled = None
    for first in range(0, position, BEAT):
        last = first + BEAT
        headers = [] if straddled is None else [straddled]
        headers += [i for i, (start, _) in enumerate(spans) if first <= start and start + HEADER <= last]
        straddling = [i for i, (start, _) in enumerate(spans) if first <= start < last < start + HEADER]
        ending = open_message is not None and spans[open_message][1] <= last
        steps = []
        step_headers = []
        for index, header in enumerate(headers):
            step_headers.append((tag, header))
            writes = []
            if index == 0 and ending:
                writes.append((tag, open_message))
            if spans[header][1] <= last:
                writes.append((tag, header))
            steps.append(writes)
        tail = False
        if not headers:
            steps.append([(tag, open_message)] if ending else [])
            step_headers.append(None)
            tail = ending
        if straddled is not None:
            first_header = -1
        elif open_message is not None:
            first_header = spans[open_message][1] - first
        else:
            first_header = 0
        starts = len([i for i, (start, _) in enumerate(spans) if first <= start < last])
        beats.append(dict(steps=steps, headers=step_headers, tail=tail, first_header=first_header, opened=open_message is not None,
                          starts=starts))
        still_open = [h for h in headers if spans[h][1] > last]
        open_message = still_open[-1] if still_open else (None if ending else open_message)
        straddled = straddling[0] if straddling else None
    return beats


def worst_beat(beat, unknown=False):
    """The costliest beat that its context's state allows: messages of 8 bytes from its first header on,
    or any beat at all when the port has not yet worked out where that header starts."""
    tag = ("worst", beat["context"])
    if unknown:
        writes = iter(range(8))
        return dict(context=beat["context"], tail=False,
                    steps=[[(tag, next(writes)) for _ in range(count)] for count in WORST])
    position = beat["first_header"]
    steps = []
    count = 0
    if position == -1:
        steps.append([(tag, count)])
        count += 1
        position = 1
    elif beat["opened"] and position > BEAT:
        return dict(context=beat["context"], tail=False, steps=[[]])
    while position <= BEAT - HEADER:
        writes = [(tag, count)]
        count += 1
        if beat["opened"] and not steps:
            writes.append((tag, count))
            count += 1
        steps.append(writes)
        position += HEADER
    if not steps:
        steps = [[(tag, count)]] if beat["opened"] else [[]]
    return dict(context=beat["context"], tail=False, steps=steps)


class Ingress:
    def __init__(self, options):
        self.options = options
        self.cycle = 0
        self.queue = deque()
        self.finder = None
        self.step = 0
        self.skipped = 0
        self.skipped_wait = False
        self.pending = deque()
        self.last_step = {}

    def older_room(self, writes):
        """A header shifts its context's message state into the older states, which must hold every
        other message of the context that still has a write waiting behind the one that leaves now."""
        if not self.options.older:
            return True
        header = self.finder.get("headers", [None] * len(self.finder["steps"]))[self.step]
        if header is None:
            return True
        context = self.finder["context"]
        waiting = [message for message, _ in list(self.pending)[1:]] + list(writes)
        for index in range(self.skipped):
            waiting += self.queue[index]["steps"][0]
        older = {message for message in waiting if message[0][0] == context and message != header}
        return len(older) <= self.options.older

    def contexts_inside(self):
        inside = {beat["context"] for beat in self.queue}
        if self.finder is not None:
            inside.add(self.finder["context"])
        inside |= {message[0][0] for message, _ in self.pending}
        return inside

    def run_cycle(self, latencies):
        options = self.options
        now = self.cycle
        step_writes = []
        beat_done = False

        # finder step, when the pending entries have room for its writes
        if self.finder is not None:
            writes = self.finder["steps"][self.step]
            skipped_writes = sum(len(self.queue[i]["steps"][0]) for i in range(self.skipped))
            needed = len(self.pending) + len(writes) + skipped_writes
            if needed <= options.entries + 1 and len(writes) + skipped_writes <= options.entry_writes \
                    and self.older_room(writes):
                step_writes = [(message, self.finder["accepted"]) for message in writes]
                self.step += 1
                self.last_step[self.finder["context"]] = now
                beat_done = self.step == len(self.finder["steps"])
            elif self.skipped and len(self.pending) + skipped_writes > options.entries + 1:
                self.skipped_wait = True

        # tail beats: those the finder skipped go ahead of its step, those behind its last step after it
        if self.skipped and self.skipped_wait:
            self.skipped_wait = False
        elif self.skipped:
            for _ in range(self.skipped):
                beat = self.queue.popleft()
                self.pending += [(message, beat["accepted"]) for message in beat["steps"][0]]
            self.skipped = 0
            self.pending += step_writes
        else:
            self.pending += step_writes
            if options.tail_free and options.tail_rule == "ahead" and (self.finder is None or beat_done):
                taken = 0
                while (taken < options.tails and self.queue and self.queue[0]["tail"]
                       and self.queue[0]["accepted"] < now
                       and self.last_step.get(self.queue[0]["context"], -1) < now
                       and len(self.pending) <= options.entries
                       and len(step_writes) + taken + 1 <= options.entry_writes):
                    beat = self.queue.popleft()
                    self.pending += [(message, beat["accepted"]) for message in beat["steps"][0]]
                    taken += 1

        # one write leaves a cycle
        if self.pending:
            message, accepted = self.pending.popleft()
            latencies[message] = 9 + now - (accepted + 1)

        # the finder loads the next beat at the end of the cycle, past up to `tails` tail beats
        if beat_done:
            self.finder = None
        if self.finder is None and options.tail_rule == "registers":
            # up to `tails` tail beats go into the tail registers and the beat behind them, whatever it
            # is, into the finder
            ahead = 0
            if self.skipped == 0:
                while (options.tail_free and ahead < min(len(self.queue), options.tails)
                       and self.queue[ahead]["tail"] and self.queue[ahead]["accepted"] <= now):
                    ahead += 1
                if ahead < len(self.queue) and self.queue[ahead]["accepted"] <= now:
                    self.finder = self.queue[ahead]
                    del self.queue[ahead]
                    self.step = 0
                self.skipped = ahead
        elif self.finder is None:
            ahead = 0
            while options.tail_free and ahead < len(self.queue) and self.queue[ahead]["tail"]:
                ahead += 1
            if (ahead < len(self.queue) and ahead <= options.tails
                    and all(self.queue[i]["accepted"] <= now for i in range(ahead + 1))):
                self.finder = self.queue[ahead]
                del self.queue[ahead]
                self.step = 0
                self.skipped = ahead
        self.cycle += 1


def sweep_stream(lengths, contexts):
    stream = []
    for batch in range(16 // contexts):
        beats = [batch_beats(lengths, 40, (context, batch)) for context in range(contexts)]
        for index in range(max(len(b) for b in beats)):
            for context in range(contexts):
                if index < len(beats[context]):
                    beat = dict(beats[context][index])
                    beat["context"] = context
                    stream.append(beat)
    return stream


def meets_bound(ingress, beat, accepted, unresolved=None):
    options = ingress.options
    inside = ingress.contexts_inside()
    bound = options.alone if inside <= {beat["context"]} else options.interleaved
    trial = copy.deepcopy(ingress)
    if unresolved is not None:
        for held in list(trial.queue) + ([trial.finder] if trial.finder is not None else []):
            if held["accepted"] == unresolved["accepted"]:
                held["steps"] = worst_beat(held)["steps"]
                held["tail"] = False
                if held is trial.finder:
                    trial.step = 0
    candidate = dict(beat)
    candidate["accepted"] = accepted
    trial.queue.append(candidate)
    latencies = {}
    for _ in range(40):
        trial.run_cycle(latencies)
    return all(latencies.get(message, bound + 1) <= bound for writes in beat["steps"] for message in writes)


def measure(lengths, contexts, options):
    stream = sweep_stream(lengths, contexts)
    ingress = Ingress(options)
    latencies = {}
    position = 0
    ready = True
    last = None
    first_completion = None
    window_start = None
    accepted_messages = 0
    while ingress.cycle < 100000:
        now = ingress.cycle
        accepted = False
        room = len(ingress.queue) < options.queue
        if options.pacing and options.ideal:
            ready = position < len(stream) and room and meets_bound(ingress, stream[position], now)
        if position < len(stream) and ready and room:
            last = dict(stream[position])
            last["accepted"] = now
            ingress.queue.append(last)
            position += 1
            accepted = True
        if accepted:
            accepted_messages += sum(len(writes) for writes in last["steps"])
        ingress.run_cycle(latencies)

        # ing_tready for the next cycle, judged on the worst beat that the waiting beat's context, or any
        # context after an accepted beat, can send next
        if not options.pacing:
            ready = len(ingress.queue) < options.queue
        elif not options.ideal and position < len(stream):
            unresolved = last if accepted and (options.uncosted or last["starts"] > options.links) else None
            following = []
            if accepted:
                for context in range(contexts):
                    later = next((beat for beat in stream[position:] if beat["context"] == context),
                                 dict(context=context, first_header=0, opened=False))
                    unknown = context == last["context"] and last["starts"] > options.links
                    following.append(worst_beat(later, unknown))
            else:
                following.append(worst_beat(stream[position]))
            hold = accepted and last["starts"] > options.links
            ready = (not hold and len(ingress.queue) < options.queue
                     and all(meets_bound(ingress, beat, ingress.cycle, unresolved) for beat in following))

        if accepted_messages > 0 and first_completion is None:
            first_completion = ingress.cycle
        if first_completion is not None and ingress.cycle == first_completion + 64:
            window_start = accepted_messages
        if first_completion is not None and ingress.cycle == first_completion + 564:
            return 100.0 * (accepted_messages - window_start) / 500, max(latencies.values())
    raise RuntimeError("the sweep ended before its measuring window")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--alone", type=int, default=13, help="bound of a message whose context is alone")
    parser.add_argument("--interleaved", type=int, default=15, help="bound of a message among interleaved contexts")
    parser.add_argument("--entries", type=int, default=4, help="pending write entries")
    parser.add_argument("--queue", type=int, default=3, help="beats between the port and the finder")
    parser.add_argument("--tails", type=int, default=2, help="tail beats written in one cycle")
    parser.add_argument("--links", type=int, default=2, help="headers the port follows in a beat it accepts")
    parser.add_argument("--entry-writes", type=int, default=2, help="writes into the pending entries in one cycle")
    parser.add_argument("--uncosted", action="store_true",
                        help="count a beat as the worst its context allows in the cycle that accepts it")
    parser.add_argument("--tail-free", action="store_true", help="tail beats take no finder step")
    parser.add_argument("--tail-rule", choices=["registers", "ahead"], default="registers",
                        help="tail beats pass into tail registers when the finder loads (registers), or are also "
                        "written in the cycle the finder ends a beat and taken past any number (ahead)")
    parser.add_argument("--older", type=int, default=3, help="older message states a context, 0 for no limit")
    parser.add_argument("--pacing", action="store_true", help="admit a beat only when its messages meet the bounds")
    parser.add_argument("--ideal", action="store_true", help="with --pacing, admit each beat knowing it in the same cycle")
    options = parser.parse_args()
    if options.ideal and not options.pacing:
        parser.error("--ideal needs --pacing")

    kinds = [[length] for length in range(25)] + [[0, 24], [0, 8, 16, 24]]
    lowest = 100.0
    print("argument bytes | one context | largest latency | four contexts | largest latency")
    for lengths in kinds:
        single, single_latency = measure(lengths, 1, options)
        four, four_latency = measure(lengths, 4, options)
        lowest = min(lowest, single, four)
        name = ", ".join(str(length) for length in lengths)
        print(f"{name:>14} | {single:11.1f} | {single_latency:15d} | {four:13.1f} | {four_latency:15d}")
    print(f"lowest {lowest:.1f}")


if __name__ == "__main__":
    main()
