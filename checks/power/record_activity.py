#!/usr/bin/env python3
"""Records one bench run's switching activity on the gate-level netlists."""

import argparse
import re
import subprocess
import sys
import time
from pathlib import Path


def figures(output):
    return dict(re.findall(r"^FIGURE (\w+) (\S+)", output, re.M))


def run(command, log):
    started = time.monotonic()
    done = subprocess.run(command, capture_output=True, text=True)
    output = done.stdout + done.stderr
    Path(log).write_text(output)
    return done.returncode, output, time.monotonic() - started


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl-bench", required=True)
    parser.add_argument("--gate-bench", required=True)
    parser.add_argument("--test", required=True)
    parser.add_argument("--saif", required=True)
    args = parser.parse_args()
    saif = Path(args.saif)
    partial = saif.with_suffix(".part")
    folder = saif.parent
    start_key = f"{args.test}_start_ns"
    end_key = f"{args.test}_end_ns"

    # The RTL run gives the window, in a second or two
    code, output, _ = run([args.rtl_bench, f"+test={args.test}"], folder / f"{args.test}_rtl.log")
    window = figures(output)
    if code or "BENCH PASS" not in output or start_key not in window or end_key not in window:
        print(f"{args.test}: the RTL run gave no window (see {folder}/{args.test}_rtl.log)")
        return 1

    code, output, seconds = run([args.gate_bench, f"+test={args.test}", f"+window_from_ns={window[start_key]}",
                                 f"+window_to_ns={window[end_key]}", f"+saif={partial}"],
                                folder / f"{args.test}_gate.log")
    if code or "BENCH PASS" not in output or "BENCH FAIL" in output:
        print(f"{args.test}: the gate-level run failed (exit {code}, see {folder}/{args.test}_gate.log)")
        return 1

    # Both runs must agree cycle for cycle, or the window would not be the bench's
    gate = figures(output)
    if gate.get(start_key) != window[start_key] or gate.get(end_key) != window[end_key]:
        print(f"{args.test}: gate-level window {gate.get(start_key)} to {gate.get(end_key)} ns "
              f"differs from the RTL's {window[start_key]} to {window[end_key]} ns")
        return 1

    partial.rename(saif)
    print(f"{args.test}: window {window[start_key]} to {window[end_key]} ns, gate-level run {seconds:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
