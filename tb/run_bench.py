#!/usr/bin/env python3
"""Runs the bench's runs side by side and judges each by its last line."""

import argparse
import concurrent.futures
import json
import re
import shlex
import subprocess
import sys
from pathlib import Path


def judge(output, code):
    body = re.split(r"^- (?:.*: Verilog \$finish|S i m u l a t i o n)", output, maxsplit=1, flags=re.M)[0]
    lines = [line.strip() for line in body.splitlines()
             if line.strip() and not re.match(r"FIGURE |SIGNOFF |- ", line)]
    if "BENCH FAIL" in output:
        return re.search(r"BENCH FAIL.*", output)[0]
    if re.search(r"%(Error|Fatal)|\$readmem file not found", output):
        return re.search(r".*(%(Error|Fatal)|\$readmem file not found).*", output)[0]
    if code:
        return f"exit code {code}"
    if lines[-1:] != ["BENCH PASS"]:
        return f"last line is {lines[-1]!r}" if lines else "no verdict"
    return None


def run(program, plusargs, period, folder):
    name = re.sub(r"[^\w.,=+-]", "_", ",".join(word[1:] for word in plusargs))
    done = subprocess.run([program, *plusargs, f"+period_ns={period}"], capture_output=True, text=True)
    output = done.stdout + done.stderr
    (folder / f"{name}.log").write_text(output)
    seconds = re.search(r"^- Verilator: cpu ([\d.]+) s", output, re.M)
    figures = re.findall(r"^FIGURE (\w+) (\S+)", output, re.M)
    return name, judge(output, done.returncode), float(seconds[1]) if seconds else 0.0, figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--program", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--runs", nargs="*", help="plusargs of each run; default: the design's bench")
    parser.add_argument("--jobs", type=int, default=3)
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    entries = args.runs or design["bench"]["plusargs"]
    period = design["clocks"][0]["period_ns"]
    folder = Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)

    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        results = list(pool.map(lambda entry: run(args.program, shlex.split(entry), period, folder), entries))

    failed = 0
    for name, trouble, seconds, figures in results:
        shown = " ".join(f"{key}={value}" for key, value in figures)
        print(f"{'FAIL' if trouble else 'pass'} {name:28} {seconds:6.2f} s  {trouble or shown}")
        failed += bool(trouble)
    print(f"bench cpu time {sum(result[2] for result in results):.1f} s over {len(results)} runs")
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
