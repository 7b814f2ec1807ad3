#!/usr/bin/env python3
import argparse
import os
import shutil
import signal
import subprocess
import sys
import time
from dataclasses import dataclass, field

LOG_DIR = "build/ci/logs"
TAIL_LINES = 40
TOOLS = ["make", "signoff", "yosys", "openroad", "verilator"]

SLICE_BUILD = "build/flow/erc_slice"
FLOW_THREADS = 2  # every flow step takes the same count, since it is part of each stage's stamp


@dataclass
class Step:
    name: str
    targets: list
    threads: int
    after: list = field(default_factory=list)
    process: object = None
    log: object = None
    start: float = 0.0
    seconds: int = 0
    result: str = "waiting"


# LANDING CHECKS
# A sign-off run's bench compile takes up to four of its threads. The top's mutant run gets six, so that
# its compile need not wait for its two proof jobs.
STEPS = [
    Step("top-mutants", ["mutants-top"], 6),
    Step("slice-mutants", ["mutants-slice"], 2),
    Step("top-bench", ["bench-top"], 1),
    Step("top-coverage", ["coverage-top"], 1),
    Step("slice-bench", ["bench-slice"], 1),
    Step("slice-coverage", ["coverage-slice"], 1),
    Step("top-early", ["early-top"], 1),
    Step("top-unit", ["unit-top"], 1),
    Step("top-unit-scan-fault", ["unit-top-scan-fault"], 1),
    Step("slice-unit", ["unit-slice"], 2),
    Step("slice-unit-scan-fault", ["unit-slice-scan-fault"], 2),

    # The flow's stage stamps are rewritten by every make call that reaches them, so the checks on a
    # built stage name its database with -o. Two calls would otherwise race on one stamp file.
    Step("slice-place-global", ["place-global-slice"], FLOW_THREADS),
    Step("slice-place-detail", ["place-detail-slice"], FLOW_THREADS, ["slice-place-global"]),
    Step("slice-early", ["early-slice", "-o", f"{SLICE_BUILD}/3_place_global.odb"], FLOW_THREADS,
         ["slice-place-global"]),
    Step("slice-plan", ["check-plan-slice", "-o", f"{SLICE_BUILD}/4_placed.odb"], FLOW_THREADS,
         ["slice-place-detail"]),
    Step("slice-flow-faults", ["flow-faults-slice", "-o", f"{SLICE_BUILD}/4_placed.odb"], FLOW_THREADS,
         ["slice-place-detail"]),
]


def select(names):
    by_name = {step.name: step for step in STEPS}
    unknown = [name for name in names if name not in by_name]
    if unknown:
        sys.exit(f"unknown step: {' '.join(unknown)} (steps: {' '.join(by_name)})")
    chosen = set()
    pending = list(names)
    while pending:
        name = pending.pop()
        if name not in chosen:
            chosen.add(name)
            pending.extend(by_name[name].after)
    return [step for step in STEPS if step.name in chosen]


def start(step, cores):
    threads = min(step.threads, cores)
    step.log = open(os.path.join(LOG_DIR, f"{step.name}.log"), "w")
    command = ["make", f"THREADS={threads}", *step.targets]
    step.log.write(" ".join(command) + "\n")
    step.log.flush()
    step.process = subprocess.Popen(command, stdout=step.log, stderr=subprocess.STDOUT,
                                    start_new_session=True)
    step.start = time.time()
    step.result = "running"
    print(f"== {step.name}: started, {threads} threads: {' '.join(command)}", flush=True)


def stop(step):
    for number in (signal.SIGTERM, signal.SIGKILL):
        try:
            os.killpg(step.process.pid, number)
            step.process.wait(timeout=30)
            return
        except ProcessLookupError:
            return
        except subprocess.TimeoutExpired:
            continue


def finish(step, status):
    step.seconds = int(time.time() - step.start)
    step.log.close()
    step.result = "passed" if status == 0 else "FAILED"
    print(f"== {step.name}: {step.result} in {step.seconds} s", flush=True)
    if status != 0:
        path = os.path.join(LOG_DIR, f"{step.name}.log")
        with open(path, errors="replace") as log:
            lines = log.readlines()
        print(f"-- last {TAIL_LINES} lines of {path} (exit {status})")
        sys.stdout.writelines(lines[-TAIL_LINES:])
        print("--", flush=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cores", type=int, default=15)
    parser.add_argument("--only", nargs="*", default=None)
    parser.add_argument("--step-limit", type=int, default=3600)
    args = parser.parse_args()

    missing = [tool for tool in TOOLS if shutil.which(tool) is None]
    if missing:
        print(f"missing tool: {' '.join(missing)}")
        return 1

    steps = select(args.only) if args.only else list(STEPS)
    signal.signal(signal.SIGTERM, lambda number, frame: sys.exit(1))
    os.makedirs(LOG_DIR, exist_ok=True)
    began = time.time()

    # SCHEDULE
    # A step starts once the steps it waits for have passed and its threads fit in the free cores.
    # A step past the time limit is stopped and fails.
    by_name = {step.name: step for step in steps}
    try:
        while any(step.result in ("waiting", "running") for step in steps):
            for step in steps:
                if step.result != "running":
                    continue
                status = step.process.poll()
                if status is None and time.time() - step.start > args.step_limit:
                    print(f"== {step.name}: over {args.step_limit} s, stopped", flush=True)
                    stop(step)
                    status = "time-out"
                if status is not None:
                    finish(step, status)

            for step in steps:
                if step.result != "waiting":
                    continue
                before = [by_name[name] for name in step.after]
                if any(other.result in ("FAILED", "not run") for other in before):
                    step.result = "not run"
                    print(f"== {step.name}: not run, since {' '.join(step.after)} did not pass", flush=True)
                    continue
                if not all(other.result == "passed" for other in before):
                    continue
                busy = sum(min(other.threads, args.cores) for other in steps if other.result == "running")
                if busy + min(step.threads, args.cores) <= args.cores:
                    start(step, args.cores)
            time.sleep(2)
    finally:
        for step in steps:
            if step.result == "running" and step.process.poll() is None:
                stop(step)

    # SUMMARY
    print(f"{'step':20} {'result':8} {'threads':>7} {'seconds':>8}")
    for step in steps:
        print(f"{step.name:20} {step.result:8} {min(step.threads, args.cores):>7} {step.seconds:>8}")
    passed = sum(step.result == "passed" for step in steps)
    failed = len(steps) - passed
    print(f"wall time {int(time.time() - began)} s on {args.cores} cores")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or passed == 0 else 0


if __name__ == "__main__":
    sys.exit(main())
