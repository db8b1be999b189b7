#!/usr/bin/env python3
# Elbaite-TQ model self test

import heapq
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import tq_model as model

WRAP_START = (1 << model.DEADLINE_BITS) - 3000


def random_traffic(depth, high, low, seed):
    model.run(depth, high, low, 4000, seed, workload="random", start_time=WRAP_START)


def peak_traffic(depth, high, low, seed):
    model.run(depth, high, low, 3000, seed, workload="peak")


def expect_error(text, function, *args, **kwargs):
    try:
        function(*args, **kwargs)
    except model.ModelError as error:
        if text not in str(error):
            raise AssertionError(f"expected '{text}', got: {error}")
        print(f"    caught as expected: {error}")
        return
    raise AssertionError(f"expected '{text}', but the model reported nothing")


def held_entry_case(faults, delay):
    # Start from a sorter holding two blocks' worth above the high mark, so that
    # the second copy waits for the held entry of the first and then leaves two
    # entries ahead of a later insert.
    shard = model.Shard(0, 48, 17, 1, faults, (), 0)
    base = 1 << 21
    deadlines = [base + 100] * 2 + [base + 110] * 16 + [base + 120] * 16
    for cell, deadline in enumerate(deadlines):
        shard.resident[cell] = (deadline << model.SERIAL_BITS) | cell
        heapq.heappush(shard.pending, (deadline, cell))
    shard.residents = shard.count = shard.entered = len(deadlines)
    tile_now = base
    for cycle in range(80):
        if cycle == delay:
            shard.insert_skid.append(((base + 115) << model.SERIAL_BITS) | 99)
        if shard.stats["spills"] == 2:
            tile_now = base + 200
        shard.step(cycle, tile_now, True)
        shard.release_reg.clear()
        shard.check(cycle, tile_now)


def held_entry_search(faults):
    for delay in range(10):
        held_entry_case(faults, delay)


def gap_case(gap):
    saved = model.PICK_GAP
    model.PICK_GAP = gap
    try:
        model.run(48, 32, 8, 30000, 1, workload="peak", window=4096)
    finally:
        model.PICK_GAP = saved


def far_case(fault):
    top = model.run(48, 32, 8, 20000, 1, workload="peak", window=1024, far_share=0.05,
                    faults=("compaction",) if fault else ())
    figure = model.summary(top, 20000)["inserts_per_kcycle"]
    print(f"    {figure:.1f} inserts per 1,000 cycles")
    if fault and figure > 900:
        raise AssertionError(f"expected the slots to be pinned, got {figure:.1f}")
    if not fault and figure < 980:
        raise AssertionError(f"expected at least 980, got {figure:.1f}")


def main():
    tests = []
    for depth in (32, 48, 64):
        high, low = model.clamp_marks(depth - 16, 4, depth)
        tests.append((f"random traffic across the wrap, D={depth}", random_traffic,
                      (depth, high, low, depth)))
    for depth, high, low in ((32, 17, 1), (48, 46, 30), (64, 62, 46)):
        tests.append((f"peak traffic, D={depth} high {high} low {low}", peak_traffic,
                      (depth, high, low, 7)))
    tests.append(("directed held-entry case, real rules", held_entry_search, ((),)))
    tests.append(("fault tail_zone gives an order error", expect_error,
                  ("order error", model.run, 48, 32, 8, 3000, 1),
                  {"workload": "random", "faults": ("tail_zone",)}))
    tests.append(("peak traffic at a 4,096-tick spread, D=48", model.run,
                  (48, 32, 8, 6000, 5), {"workload": "peak", "window": 4096}))
    tests.append(("fault capacity overflows the sorter, every refill whole", expect_error,
                  ("sorter holds", model.run, 48, 32, 8, 6000, 1),
                  {"workload": "peak", "faults": ("capacity",), "whole_below": model.SLOTS + 1}))
    tests.append(("fault stop_held gives an order error", expect_error,
                  ("order error", model.run, 48, 32, 8, 6000, 1),
                  {"workload": "peak", "window": 1024, "faults": ("stop_held",)}))
    tests.append(("fault whole_when_full leaves no room for a refill", expect_error,
                  ("refill stopped before its first entry", model.run, 48, 32, 8, 12000, 1),
                  {"workload": "peak", "window": 8192, "faults": ("whole_when_full",)}))
    tests.append(("pick gap of one cell lets the first entry find no room", expect_error,
                  ("stopped before its first entry", gap_case, 1)))
    tests.append(("compaction keeps the slots usable with 5% far leads", far_case, (False,)))
    tests.append(("fault compaction lets partial blocks pin the slots", far_case, (True,)))
    tests.append(("fault first_priority exceeds the refill latency", expect_error,
                  ("refill latency", model.run, 48, 46, 30, 16000, 1),
                  {"workload": "peak", "window": 4096, "faults": ("first_priority",)}))
    tests.append(("fault held_entry gives an order error", expect_error,
                  ("order error", held_entry_search, ("held_entry",))))

    passed = 0
    failed = 0
    for test in tests:
        name, function, args = test[:3]
        kwargs = test[3] if len(test) > 3 else {}
        print(f"  {name} ...", flush=True)
        try:
            function(*args, **kwargs)
        except (model.ModelError, AssertionError) as error:
            print(f"  FAIL {name}: {error}", flush=True)
            failed += 1
            continue
        print(f"  pass {name}", flush=True)
        passed += 1

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
