#!/usr/bin/env python3
# Crossbar saturation model

import argparse
import random
import sys
from collections import deque

WALKERS = 8
BANKS = 8
INPUTS = WALKERS + 1
OUTPUTS = BANKS + 1
QUEUE_ENTRIES = 32

# Cycles from a credit spent at the grant edge until the allocator can use it
# again: output register, queue write, pop, credit flop, counter.
CREDIT_LOOP = 7


class Crossbar:
    def __init__(self, buffer_entries, out_of_order, seed):
        self.buffer_entries = buffer_entries
        self.out_of_order = out_of_order
        self.random = random.Random(seed)

        # Each buffer entry is [destination, granted]
        self.buffers = [deque() for _ in range(INPUTS)]
        self.grant_pointer = [0] * OUTPUTS
        self.accept_pointer = [0] * INPUTS
        self.credits = [QUEUE_ENTRIES] * BANKS + [0]
        self.credit_returns = deque()
        self.switching = []
        self.output_registers = []
        self.queue_count = [0] * BANKS
        self.accepted = [0] * INPUTS

    def requests(self, source):
        buffer = self.buffers[source]
        if self.out_of_order:
            return {entry[0] for entry in buffer if not entry[1]}
        for entry in buffer:
            if not entry[1]:
                return {entry[0]}
        return set()

    def allocate(self):
        # Request every output that has a waiting entry and a credit
        requesting = [[] for _ in range(OUTPUTS)]
        for source in range(INPUTS):
            for output in self.requests(source):
                if self.credits[output] > 0:
                    requesting[output].append(source)

        # Grant round-robin from each output pointer
        offers = [[] for _ in range(INPUTS)]
        for output in range(OUTPUTS):
            if requesting[output]:
                start = self.grant_pointer[output]
                source = min(requesting[output], key=lambda s: (s - start) % INPUTS)
                offers[source].append(output)

        # Accept round-robin from each input pointer, and move pointers on acceptance only
        grants = []
        for source in range(INPUTS):
            if offers[source]:
                start = self.accept_pointer[source]
                output = min(offers[source], key=lambda o: (o - start) % OUTPUTS)
                grants.append((source, output))
                self.grant_pointer[output] = (source + 1) % INPUTS
                self.accept_pointer[source] = (output + 1) % OUTPUTS
        return grants

    def reserve(self, source, output):
        # Take the oldest waiting entry for the output, which stays in the
        # buffer until the switch edge
        for entry in self.buffers[source]:
            if not entry[1] and entry[0] == output:
                entry[1] = True
                self.credits[output] -= 1
                return entry
            if not self.out_of_order and not entry[1]:
                break
        raise AssertionError("grant without a matching entry")

    def cycle(self, walker_offers):
        # Compute this cycle's grants from the state at its start
        grants = self.allocate()
        room = [len(buffer) < self.buffer_entries for buffer in self.buffers]

        # Bank queues pop one entry a cycle and return its credit later
        for bank in range(BANKS):
            if self.queue_count[bank] > 0:
                self.queue_count[bank] -= 1
                self.credit_returns.append((CREDIT_LOOP - 3, bank))

        # Output registers write the queues
        for output in self.output_registers:
            if output < BANKS:
                self.queue_count[output] += 1

        # Switch the entries granted last cycle into the output registers
        self.output_registers = []
        for source, entry in self.switching:
            self.buffers[source].remove(entry)
            self.output_registers.append(entry[0])

        # Register the new grants
        self.switching = [(source, self.reserve(source, output)) for source, output in grants]

        # Count down the credits on their way back
        returning = deque()
        for delay, bank in self.credit_returns:
            if delay <= 1:
                self.credits[bank] += 1
            else:
                returning.append((delay - 1, bank))
        self.credit_returns = returning

        # Write the walkers' offered visits into buffers with room
        for source in range(INPUTS):
            if walker_offers and source < WALKERS and room[source]:
                destination = self.random.randrange(BANKS)
                self.buffers[source].append([destination, False])
                self.accepted[source] += 1

        for bank in range(BANKS):
            assert self.credits[bank] + self.queue_count[bank] <= QUEUE_ENTRIES


def measure(buffer_entries, out_of_order, warmup, cycles, seed):
    crossbar = Crossbar(buffer_entries, out_of_order, seed)
    for _ in range(warmup):
        crossbar.cycle(True)
    crossbar.accepted = [0] * INPUTS
    for _ in range(cycles):
        crossbar.cycle(True)
    rates = [count / cycles for count in crossbar.accepted[:WALKERS]]
    return sum(rates) / WALKERS, min(rates), max(rates)


def main():
    parser = argparse.ArgumentParser(description="Saturation throughput of the visit crossbar")
    parser.add_argument("--cycles", type=int, default=100000)
    parser.add_argument("--warmup", type=int, default=10000)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    cases = [
        ("16-entry, oldest entry per output", 16, True),
        ("8-entry, oldest entry per output", 8, True),
        ("16-entry FIFO", 16, False),
        ("8-entry FIFO", 8, False),
    ]

    results = []
    for name, entries, out_of_order in cases:
        print(f"running {name} for {arguments.cycles} cycles", flush=True)
        results.append((name,) + measure(entries, out_of_order, arguments.warmup, arguments.cycles, arguments.seed))

    print()
    print(f"{'input buffer':<36}{'mean':>8}{'min':>8}{'max':>8}")
    for name, mean, low, high in results:
        print(f"{name:<36}{mean:>8.3f}{low:>8.3f}{high:>8.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
