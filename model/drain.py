#!/usr/bin/env python3
# Elbaite-TQ drain time of a full shard

import argparse
import random
import sys

import tq_model as model


class Recorder(model.Top):
    def __init__(self, *args, **kwargs):
        super().__init__(*args, **kwargs)
        self.left = {}

    def deliver(self, shard, key, late):
        self.left[model.serial_of(key)] = (self.cycle, model.deadline_of(key), self.time)
        super().deliver(shard, key, late)


def pick_deadline(pattern, count, rng):
    if pattern == "equal":
        return 1000
    if pattern == "narrow":
        return 1000 + rng.randrange(64)
    if pattern == "narrow16":
        return 1000 + rng.randrange(16)
    if pattern == "random":
        return 1000 + rng.randrange(3001)
    raise ValueError(pattern)


def drain(pattern, seed, high, low):
    rng = random.Random(seed)
    top = Recorder(48, high, low)
    ready = [True] * model.SHARDS
    start_time = top.time
    count = 0
    stalled = 0
    offered = None
    taken = []

    # Fill shard 0 with time stopped until the insert port has stalled for 400 cycles
    while stalled < 400:
        if offered is None:
            deadline = start_time + pick_deadline(pattern, count, rng)
            offered = top.make_entry(rng.randrange(1 << 12) << 3, deadline)
        if top.step(offered, ready, False):
            taken.append(offered[0])
            offered = None
            count += 1
            stalled = 0
        else:
            stalled += 1
        top.check()
    held = sum(1 for _ in top.shards[0].serials())
    latest = max(deadline for (_, deadline) in top.outstanding.values())

    # Run time every cycle with every port ready until every entry has left
    start = top.cycle
    due = None
    while any(serial not in top.left for serial in taken) and top.cycle - start < 200000:
        if offered is not None and top.step(offered, ready, True):
            offered = None
        elif offered is None:
            top.step(None, ready, True)
        top.check()
        if due is None and top.tile_time[0] >= latest:
            due = top.cycle
    if due is None or any(serial not in top.left for serial in taken):
        print(f"drain: {pattern} seed {seed}: entries still held after 200,000 cycles")
        return None
    last = max(top.left[serial][0] for serial in taken)
    lateness = max(now - deadline for (_, deadline, now) in top.left.values())
    print(f"drain: {pattern:8s} seed {seed} marks {high}/{low}: {len(taken)} taken, {held} in shard 0, "
          f"last leaves {last - due} cycles after every deadline, largest lateness {lateness} ticks")
    return last - due


def main():
    parser = argparse.ArgumentParser(description="drain time of a full shard with every port ready")
    parser.add_argument("--seeds", type=int, default=3)
    args = parser.parse_args()
    worst = 0
    for high, low in ((32, 8), (17, 1)):
        for pattern in ("equal", "narrow", "narrow16", "random"):
            for seed in range(1, args.seeds + 1):
                cycles = drain(pattern, seed, high, low)
                if cycles is None:
                    return 1
                worst = max(worst, cycles)
    print(f"FIGURE drain_cycles {worst}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
