#!/usr/bin/env python3
# Throughput at wide spreads, model and RTL

import argparse
import concurrent.futures
import pathlib
import re
import statistics
import subprocess
import sys
import time


def command_of(job, args):
    source, spread, measure, seed = job
    cycles, warmup = (args.reset_cycles, args.reset_cycles // 4) if measure == "reset" else \
        (args.steady_cycles, args.steady_warmup)
    if source == "model":
        return ["python3", args.model, "--workload", "peak", "--window", str(spread),
                "--seed", str(seed), "--cycles", str(cycles), "--warmup", str(warmup)]
    return [args.binary, f"+spread={spread}", f"+seed={seed}", f"+cycles={cycles}",
            f"+warmup={warmup}"]


def run(job, args):
    source, spread, measure, seed = job
    log = args.out / f"{source}_{spread}_{measure}_seed{seed}.txt"
    with open(log, "w") as stream:
        status = subprocess.run(command_of(job, args), stdout=stream, stderr=subprocess.STDOUT).returncode
    text = log.read_text()
    found = re.search(r"^FIGURE inserts_per_kcycle ([0-9.]+)", text, re.MULTILINE)
    failed = status != 0 or found is None or "ERROR" in text or \
        (source == "rtl" and "THROUGHPUT PASS" not in text)
    waited = re.search(r"longest wait after the deadline (\d+)", text)
    return job, (None if failed else float(found.group(1))), (int(waited.group(1)) if waited else None), log


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--binary", required=True)
    parser.add_argument("--model", required=True)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--spreads", type=int, nargs="+", default=[6144, 8192])
    parser.add_argument("--seeds", type=int, nargs="+", default=list(range(1, 9)))
    parser.add_argument("--reset-cycles", type=int, default=30000)
    parser.add_argument("--steady-cycles", type=int, default=250000)
    parser.add_argument("--steady-warmup", type=int, default=50000)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    # Longest runs first, so that the pool ends together
    jobs = [(source, spread, measure, seed)
            for measure in ("steady", "reset")
            for source in ("model", "rtl")
            for spread in args.spreads
            for seed in args.seeds]
    print(f"throughput: {len(jobs)} runs on {args.jobs} jobs, from reset {args.reset_cycles} cycles "
          f"(warm-up {args.reset_cycles // 4}), steady {args.steady_cycles} cycles "
          f"(warm-up {args.steady_warmup})", flush=True)

    start = time.time()
    figures = {}
    waits = {}
    failures = []
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        pending = [pool.submit(run, job, args) for job in jobs]
        for done, future in enumerate(concurrent.futures.as_completed(pending), 1):
            job, figure, wait, log = future.result()
            figures[job] = figure
            waits[job] = wait
            if figure is None:
                failures.append(log)
            shown = "FAIL" if figure is None else f"{figure:.1f}"
            print(f"  [{done}/{len(jobs)}] {job[0]} spread {job[1]} {job[2]} seed {job[3]}: {shown} "
                  f"({time.time() - start:.0f} s)", flush=True)

    # Range and mean over the seeds
    lines = [f"{'source':6}  {'spread':>6}  {'measure':7}  {'lowest':>7}  {'highest':>7}  {'mean':>7}  {'wait':>5}  per seed"]
    for source in ("model", "rtl"):
        for spread in args.spreads:
            for measure in ("reset", "steady"):
                values = [figures[(source, spread, measure, seed)] for seed in args.seeds]
                if None in values:
                    lines.append(f"{source:6}  {spread:6}  {measure:7}  failed")
                    continue
                longest = max((waits[(source, spread, measure, seed)] or 0) for seed in args.seeds)
                shown = f"{longest:5}" if source == "rtl" else f"{'-':>5}"
                lines.append(f"{source:6}  {spread:6}  {measure:7}  {min(values):7.1f}  {max(values):7.1f}  "
                             f"{statistics.mean(values):7.1f}  {shown}  " + " ".join(f"{v:.1f}" for v in values))
    summary = "\n".join(lines)
    (args.out / "summary.txt").write_text(summary + "\n")
    print(summary)
    print(f"throughput: {time.time() - start:.0f} s, {len(failures)} failed", flush=True)
    for log in failures:
        print(f"  failed: {log}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
