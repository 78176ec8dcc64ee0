#!/usr/bin/env python3
# Four-state reset simulation of the top and the tile in Icarus

import argparse
import glob
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))

BENCHES = {
    "rgf_top_reset_tb": [
        "reset_x_s_axis_tready",
        "reset_x_m_axis_tvalid",
        "reset_x_m_axis_tlast",
        "reset_x_scan_out",
        "reset_x_apb_pready",
        "reset_x_apb_pslverr",
        "reset_x_irq",
        "reset_x_status_read_cycles",
        "reset_x_status_read_refused",
        "reset_x_status_prdata_unknown_bits",
    ],
    "rgf_tile_reset_tb": [
        "reset_x_tile_pix_valid",
        "reset_x_tile_scan_out",
    ],
}


def run(command, timeout, log):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        print(f"timed out after {timeout} s: {' '.join(command)}")
        return None
    with open(log, "w") as stream:
        stream.write(result.stdout + result.stderr)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        print(f"exit code {result.returncode}: {' '.join(command)}")
        return None
    return result.stdout


parser = argparse.ArgumentParser()
parser.add_argument("--rtl", default="rtl")
parser.add_argument("--models", default="tb/models")
parser.add_argument("--work", default="build/checks_reset/rtl")
parser.add_argument("--timeout", type=int, default=120)
args = parser.parse_args()

os.makedirs(args.work, exist_ok=True)
sources = sorted(glob.glob(os.path.join(args.models, "*.sv"))) + sorted(glob.glob(os.path.join(args.rtl, "*.sv")))
failed = False

for bench, names in BENCHES.items():
    program = os.path.join(args.work, bench + ".vvp")
    bench_file = os.path.join(HERE, bench + ".sv")
    compile_log = os.path.join(args.work, bench + ".compile.log")
    if run(["iverilog", "-g2012", "-o", program, "-s", bench, *sources, bench_file], args.timeout, compile_log) is None:
        failed = True
        continue

    output = run(["vvp", "-n", program], args.timeout, os.path.join(args.work, bench + ".log"))
    if output is None:
        failed = True
        continue

    # RTL assertions that fire during or after reset count against the run
    assertions = [line for line in output.splitlines() if line.startswith(("ERROR", "FATAL"))]
    for line in assertions:
        print(line)
    print(f"CHECK {bench}_assertions {len(assertions)} 0 {'FAIL' if assertions else 'PASS'}")
    failed |= bool(assertions)

    results = {}
    for line in output.splitlines():
        fields = line.split()
        if fields[:1] == ["CHECK"]:
            if len(fields) != 5 or fields[4] not in ("PASS", "FAIL"):
                print(f"unparsed result line: {line}")
                failed = True
                continue
            results[fields[1]] = fields[4]
            print(line)
    for name in names:
        if name not in results:
            print(f"no result for {name}")
            failed = True
        elif results[name] != "PASS":
            failed = True

sys.exit(1 if failed else 0)
