#!/usr/bin/env python3
# Top bench runs with bound assertions

import argparse
import json
import os
import subprocess
import sys
import time


def read_design(path):
    try:
        with open(path) as stream:
            design = json.load(stream)
    except (OSError, ValueError) as error:
        raise SystemExit(f"assert: cannot read {path}: {error}")
    bench = design.get("bench") or {}
    if not bench.get("top") or not bench.get("files") or not bench.get("plusargs"):
        raise SystemExit(f"assert: {path} names no bench top, files or runs")
    if not design.get("clocks"):
        raise SystemExit(f"assert: {path} names no clock")
    return design


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def bench_verdict(lines):
    # Skip the simulator's own closing report, whose lines begin with a dash
    bench_lines = [line for line in lines if line.strip() and not line.startswith("- ")]
    for line in lines:
        if "ASSERT FAIL" in line:
            return line.strip()
    for line in lines:
        if line.startswith("%Error") or line.startswith("BENCH FAIL"):
            return line.strip()
    if not bench_lines or bench_lines[-1].strip() != "BENCH PASS":
        return "last line is not BENCH PASS"
    return None


def main():
    parser = argparse.ArgumentParser(description="Build the top bench with bound assertion modules and run each of its runs")
    parser.add_argument("--design", required=True, help="design description with the bench and its runs")
    parser.add_argument("--model", action="append", default=[], help="model of a macro")
    parser.add_argument("--bind", action="append", required=True, help="file of modules and their bind statements")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=1, help="compile jobs")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each run")
    options = parser.parse_args()

    # Check the inputs
    design = read_design(options.design)
    bench = design["bench"]
    sources = options.model + design["files"] + bench["files"] + options.bind
    for path in sources:
        if not os.path.isfile(path):
            raise SystemExit(f"assert: missing file {path}")
    os.makedirs(options.out, exist_ok=True)

    # Build the bench with the bound modules. The C++ is compiled without optimization, because the bench's
    # own 15 MB file takes over ten minutes at -O1 and the runs take seconds either way.
    objects = os.path.join(options.out, "obj")
    command = ["verilator", "--binary", "--assert", "-j", str(options.jobs),
               "--timescale", bench.get("timescale", "1ns/1ps"),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", bench["top"], "--Mdir", objects, "-o", "bench",
               "-MAKEFLAGS", "OPT_FAST=-O0", "-MAKEFLAGS", "OPT_GLOBAL=-O0"]
    for directory in design.get("inc", []) + bench.get("inc", []):
        command.append(f"-I{directory}")
    for defines in (design.get("defines") or [], bench.get("defines") or []):
        if isinstance(defines, dict):
            defines = [f"{name}={value}" for name, value in defines.items()]
        command += [f"-D{define}" for define in defines]
    command += sources
    build_log = os.path.join(options.out, "build.log")
    print(f"assert: building {bench['top']} with {', '.join(options.bind)}", flush=True)
    started = time.time()
    with open(build_log, "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        with open(build_log) as log:
            sys.stdout.write("".join(log.readlines()[-20:]))
        print(f"ASSERT FAIL: the bench does not build, see {build_log}", flush=True)
        return 1
    print(f"assert: built in {time.time() - started:.0f} s", flush=True)

    # Run every bench run, with the first clock's period added last
    period = design["clocks"][0]["period_ns"]
    runs = bench["plusargs"]
    failed = []
    for index, plusargs in enumerate(runs, 1):
        name = run_name(plusargs)
        arguments = [os.path.join(objects, "bench")] + plusargs.split() + [f"+period_ns={period}"]
        run_log = os.path.join(options.out, f"run.{name}.log")
        started = time.time()
        with open(run_log, "w") as log:
            log.write(" ".join(arguments) + "\n")
            log.flush()
            try:
                result = subprocess.run(arguments, stdout=log, stderr=subprocess.STDOUT, timeout=options.timeout)
                status = result.returncode
            except subprocess.TimeoutExpired:
                status = None
        with open(run_log) as log:
            lines = log.read().splitlines()[1:]
        if status is None:
            reason = f"time-out after {options.timeout} s"
        else:
            reason = bench_verdict(lines)
            if reason is None and status != 0:
                reason = f"exit status {status}"
        verdict = "pass" if reason is None else "FAIL"
        print(f"assert: run {index:2d} of {len(runs)}  {name:<58s} {time.time() - started:6.1f} s  {verdict}", flush=True)
        if reason is not None:
            print(f"assert:   {reason}", flush=True)
            print(f"assert:   log {run_log}", flush=True)
            failed.append(name)

    # Give the verdict
    if failed:
        print(f"ASSERT FAIL: {len(failed)} of {len(runs)} runs failed: {', '.join(failed)}", flush=True)
        return 1
    print(f"ASSERT PASS: {len(runs)} of {len(runs)} runs", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
