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
    parser.add_argument("--extra-delay", type=int, default=2)
    parser.add_argument("--low", type=int, default=284)
    parser.add_argument("--high", type=int, default=560)
    parser.add_argument("--replay", action="store_true")
    arguments = parser.parse_args()

    largest = None
    for latency in range(arguments.low, arguments.high + 1, 2):
        worst = 0
        for sector in range(SECTORS):
            value, _ = bound(latency, sector, arguments.extra_delay)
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

    if largest != arguments.claim:
        print(f"FAIL: the bound gives {largest}, the claim is {arguments.claim}")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
