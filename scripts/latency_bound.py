#!/usr/bin/env python3

import argparse
import sys

import numpy as np

SLICE_CYCLES = 4096
SLOT_CYCLES = 4
SLOTS = 1024
SECTORS = 4
WORD_CYCLES = 8
WRITE_DELAY = 17  # word leaves the receive FIFO to record written, lone record


# RELEASE WORDS
def block_words():
    """Earliest and latest word that can release the maximum of block (a, b)."""
    earliest = []
    latest = []
    for a in range(16):
        for b in range(16):
            cells = [(2 * a, 2 * b), (2 * a, 2 * b + 1), (2 * a + 1, 2 * b), (2 * a + 1, 2 * b + 1)]
            words = []
            for row, column in cells:
                last_row = min(row + 1, 31)
                last_column = min(column + 1, 31)
                words.append(16 * last_row + last_column // 2)
            earliest.append(min(words))
            latest.append(max(words))
    return np.array(earliest), np.array(latest)


# OCCUPANCY BOUND
def bound(latency, sector, extra_delay):
    earliest, latest = block_words()
    first_write = np.sort(WORD_CYCLES * earliest + 2 * sector + WRITE_DELAY)
    last_write = np.sort(WORD_CYCLES * latest + 2 * sector + WRITE_DELAY + extra_delay)

    def written_by(edge):
        return np.searchsorted(first_write, edge, side="right")

    def surely_written_by(edge):
        return np.searchsorted(last_write, edge, side="right")

    # Window of slice 0 is open on [L, L + 4096). The bound only rises at a write.
    edges = np.concatenate([first_write, first_write + SLICE_CYCLES])
    edges = np.unique(np.clip(edges, latency, latency + SLICE_CYCLES - 1))

    slot = np.arange(SLOTS)
    slot_edge = latency + SLOT_CYCLES * slot
    gone = surely_written_by(slot_edge - 2)

    worst = 0
    worst_edge = None
    for edge in edges:
        current = written_by(edge)
        following = written_by(edge - SLICE_CYCLES)
        slots_seen = (edge - latency) // SLOT_CYCLES + 1

        # busy since the window opened
        held = current - (slots_seen // 4)

        # busy since the last slot that found no eligible record
        index = slot[:slots_seen]
        after = slots_seen - 1 - index
        held_after = current - gone[:slots_seen] - after // 4
        held = max(held, int(held_after.max()), 0)

        total = held + following
        if total > worst:
            worst = total
            worst_edge = int(edge)
    return worst, worst_edge


# BANK CONTENTION
# Edges count from W, the write of the last neighbor. Without a refused read, the k-th candidate of
# a release is loaded at W + ceil(k/2) and its two read batches are sampled one and two edges later.
CREDITS = 8
PLAIN_FLIGHT = 8   # load to the last edge in flight, candidate without record
RECORD_FLIGHT = 9  # load to the rec_ output register, record alone
LONE_PATH = 10     # write of the last neighbor to the rec_ output register


def port_of(row, column):
    return (row & 1, column & 1, ((row >> 1) ^ (column >> 2)) & 1)


def word_address(row, column):
    return (row >> 1, column >> 2)


def release_sets():
    """Candidates in bin order that each sector word can release."""
    released = [[] for _ in range(512)]
    for row in range(32):
        for column in range(32):
            word = 16 * min(row + 1, 31) + min(column + 1, 31) // 2
            released[word].append((row, column))
    return released


def read_batches(row, column):
    if row == 31:
        rows = ([30], [31])
    else:
        rows = ([row - 1, row], [row + 1])
    return [[(r, c) for r in batch if 0 <= r < 32 for c in (column - 1, column, column + 1) if 0 <= c < 32]
            for batch in rows]


def load_edge(position):
    return (position + 1) // 2


def subsets(cells, empty=False):
    for mask in range(0 if empty else 1, 1 << len(cells)):
        yield [cells[index] for index in range(len(cells)) if mask >> index & 1]


def adjacent(first, second):
    return max(abs(first[0] - second[0]), abs(first[1] - second[1])) == 1


def maxima_choices(candidates):
    """No maximum, or one or two that do not touch."""
    choices = [set()] + [{cell} for cell in candidates]
    choices += [{first, second} for first in candidates for second in candidates
                if first < second and not adjacent(first, second)]
    return choices


def leave_edges(candidates, maxima, write_edge):
    """Last edge in flight of each candidate; records leave the port one per edge."""
    leave = []
    port_free = None
    for position, cell in enumerate(candidates, start=1):
        loaded = write_edge + load_edge(position)
        if cell in maxima:
            edge = loaded + RECORD_FLIGHT
            if port_free is not None and edge < port_free:
                edge = port_free
            port_free = edge + 1
            leave.append((loaded, edge))
        else:
            leave.append((loaded, loaded + PLAIN_FLIGHT))
    return leave


def contention(spacing, engines):
    """Returns a list of faults of the contention argument, empty when it holds."""
    faults = []
    released = release_sets()
    last_read = 0
    longest = 0

    # reads of one release, every set of candidates
    for word, cells in enumerate(released):
        for candidates in subsets(cells):
            reads = {}
            loads = {}
            for position, (row, column) in enumerate(candidates, start=1):
                edge = load_edge(position)
                loads[edge] = loads.get(edge, 0) + 1
                for offset, batch in enumerate(read_batches(row, column), start=1):
                    for cell in batch:
                        reads.setdefault((edge + offset, port_of(*cell)), set()).add(word_address(*cell))
                    last_read = max(last_read, edge + offset)
            for (edge, port), addresses in reads.items():
                if len(addresses) > 1:
                    faults.append(f"word {word}: {len(addresses)} words on port {port} at edge W+{edge}")
            for edge, count in loads.items():
                if count > 2 or count + loads.get(edge - 1, 0) > engines:
                    faults.append(f"word {word}: {count} loads at edge W+{edge} with {engines} engines")

            # cluster path of every record, any two of the candidates being maxima
            for maxima in maxima_choices(candidates):
                for cell, (_, leave) in zip(candidates, leave_edges(candidates, maxima, 0)):
                    if cell in maxima:
                        longest = max(longest, leave)

    # the reads end before the next write of the sector, at W + spacing
    if last_read >= spacing:
        faults.append(f"reads sampled up to W+{last_read}, the next write is at W+{spacing}")

    # in flight at each load, with the previous write's candidates and any two of them maxima
    for word in range(1, 512):
        current = released[word]
        for previous in subsets(released[word - 1], empty=True):
            for maxima in maxima_choices(previous):
                flight = leave_edges(previous, maxima, -spacing)
                if any(leave > spacing for _, leave in flight):
                    faults.append(f"word {word - 1}: a candidate still in flight after the write after next")

                # The first of a pair needs fewer than 8 in flight and the second fewer than 7,
                # which is the same as counting the first of the pair against 8.
                for position in range(1, len(current) + 1):
                    edge = load_edge(position)
                    held = sum(1 for loaded, leave in flight if loaded <= edge - 1 and leave > edge - 1)
                    held += position - 1
                    if held >= CREDITS:
                        faults.append(f"word {word}: candidate {position} meets {held} in flight at edge W+{edge}")
    return faults, last_read, longest


# WINDOW SCHEDULE REPLAY
def replay(latency, depth, slices=3):
    earliest, _ = block_words()
    arrivals = []
    for number in range(slices):
        start = number * SLICE_CYCLES
        for sector in range(SECTORS):
            for word in earliest:
                arrivals.append((start + WORD_CYCLES * int(word) + 2 * sector + WRITE_DELAY, sector, number))
    arrivals.sort()

    fifo = [[] for _ in range(SECTORS)]
    last_served = 3
    lost = late = sent = 0
    peak = [0] * SECTORS
    position = 0
    end = slices * SLICE_CYCLES + latency + SLICE_CYCLES
    for edge in range(end + 1):
        window = (edge - latency) // SLICE_CYCLES if edge >= latency else -1
        offset = (edge - latency) % SLICE_CYCLES if edge >= latency else -1

        # window close drops the old slice
        if offset == 0 and window >= 1:
            for sector in range(SECTORS):
                while fifo[sector] and fifo[sector][0][1] < window:
                    fifo[sector].pop(0)
                    late += 1

        # slot
        taken = None
        if 0 <= window < slices and offset % SLOT_CYCLES == 0:
            for step in range(1, SECTORS + 1):
                sector = (last_served + step) % SECTORS
                queue = fifo[sector]
                if queue and queue[0][1] == window and queue[0][0] <= edge - 2:
                    taken = sector
                    break

        # writes at this edge, then the take
        while position < len(arrivals) and arrivals[position][0] == edge:
            _, sector, number = arrivals[position]
            room = depth + (1 if taken == sector else 0)
            if len(fifo[sector]) < room:
                fifo[sector].append((edge, number))
            else:
                lost += 1
            position += 1
        if taken is not None:
            fifo[taken].pop(0)
            last_served = taken
            sent += 1
        for sector in range(SECTORS):
            peak[sector] = max(peak[sector], len(fifo[sector]))
    return peak, lost, late, sent


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--claim", type=int, default=524)
    parser.add_argument("--depth", type=int, default=32)
    parser.add_argument("--extra-delay", type=int, default=None)
    parser.add_argument("--spacing", type=int, default=WORD_CYCLES)
    parser.add_argument("--engines", type=int, default=4)
    parser.add_argument("--low", type=int, default=284)
    parser.add_argument("--high", type=int, default=560)
    parser.add_argument("--replay", action="store_true")
    arguments = parser.parse_args()

    faults, last_read, longest = contention(arguments.spacing, arguments.engines)
    for fault in faults[:20]:
        print(f"contention: {fault}")
    extra_delay = longest - LONE_PATH
    print(f"contention: {len(faults)} faults, last read sampled at W+{last_read}, "
          f"longest cluster path {longest} edges, D = {extra_delay}")
    if arguments.extra_delay is not None:
        extra_delay = arguments.extra_delay
        print(f"D taken as {extra_delay}")

    largest = None
    for latency in range(arguments.low, arguments.high + 1, 2):
        worst = 0
        for sector in range(SECTORS):
            value, _ = bound(latency, sector, extra_delay)
            worst = max(worst, value)
        print(f"L {latency:4d}  bound {worst:3d}")
        if worst > arguments.depth:
            break
        largest = latency

    print(f"largest L with the bound within {arguments.depth} entries: {largest}")

    if arguments.replay:
        for latency in range(arguments.claim - 10, arguments.claim + 9, 2):
            peak, lost, late, sent = replay(latency, arguments.depth)
            print(f"replay L {latency:4d}  peaks {peak}  lost {lost}  late {late}  sent {sent}")

    if faults:
        print("FAIL: the contention argument does not hold")
        return 1
    if largest != arguments.claim:
        print(f"FAIL: the bound gives {largest}, the claim is {arguments.claim}")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
