#!/usr/bin/env python3
# Scan shift simulation of a tile or top netlist in Icarus

import argparse
import glob
import os
import re
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
CELL_MODELS = sorted(glob.glob(f"{FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v")) + [
    f"{FLOW_HOME}/platforms/asap7/verilog/stdcell/empty.v"
]
SRAM_MODEL = os.path.join(HERE, "fakeram_256x128.sv")
TILES = 16

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|\w+)\s*\(")
FLAVOR = re.compile(r"^(\s*\w+?)_ASAP7_75t_(?:L|SL)(?=\s)")
RESULT = re.compile(r"^chain (\d+) clock (\w+) length (-?\d+) steady (\S) unknown (\d+)$")


# The kit models only the R cells, whose L and SL twins have the same function
def read_netlist(path, copy):
    cells = {}
    flops = 0
    left_off = 0
    mapped = []
    with open(path) as stream:
        for line in stream:
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
                cell, name = match.groups()
                cells[cell] = cells.get(cell, 0) + 1
                if cell.startswith(("SDF", "DFF")):
                    flops += 1
                    # The top's stitch leaves the first stage of each synchronizer off the chains
                    if "meta_q" in name:
                        left_off += 1
                line = FLAVOR.sub(r"\1_ASAP7_75t_R", line)
            mapped.append(line)
    with open(copy, "w") as stream:
        stream.writelines(mapped)
    return cells, flops, left_off


parser = argparse.ArgumentParser()
parser.add_argument("--level", choices=["tile", "top"], required=True)
parser.add_argument("--tile-netlist", required=True)
parser.add_argument("--top-netlist")
parser.add_argument("--work", required=True)
parser.add_argument("--window", type=int, default=800)
parser.add_argument("--longest", type=int, default=600)
parser.add_argument("--timeout", type=int, default=1800)
args = parser.parse_args()
os.makedirs(args.work, exist_ok=True)
started = time.time()

# Netlists and cell models
netlists = [args.tile_netlist] + ([args.top_netlist] if args.level == "top" else [])
for path in netlists:
    if path is None or not os.path.isfile(path):
        print(f"no netlist: {path}")
        sys.exit(1)

tile_cells, tile_flops, tile_left_off = read_netlist(args.tile_netlist, os.path.join(args.work, "rgf_tile.v"))
sources = [os.path.join(args.work, "rgf_tile.v")]
cells = dict(tile_cells)
flops = tile_flops
left_off = tile_left_off
if args.level == "top":
    top_cells, top_flops, top_left_off = read_netlist(args.top_netlist, os.path.join(args.work, "rgf_top.v"))
    sources += [os.path.join(args.work, "rgf_top.v"), SRAM_MODEL]
    if top_cells.get("rgf_tile") != TILES:
        print(f"the top netlist holds {top_cells.get('rgf_tile', 0)} rgf_tile instances, not {TILES}")
        sys.exit(1)
    cells.update(top_cells)
    flops = top_flops + TILES * tile_flops
    left_off = top_left_off + TILES * tile_left_off
    print(f"flops: {top_flops} in the top, {TILES} x {tile_flops} in the tiles, {left_off} synchronizer first stages")
else:
    print(f"flops: {tile_flops}, {left_off} synchronizer first stages")

modeled = {"rgf_tile", "fakeram_256x128"}
for path in CELL_MODELS:
    with open(path) as stream:
        modeled.update(re.findall(r"^module\s+(\w+)", stream.read(), re.M))
unmodeled = sorted({re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", cell) for cell in cells} - modeled)
if unmodeled:
    print("cells without a model: " + " ".join(unmodeled))
    sys.exit(1)
flavors = sorted({cell.rsplit("_", 1)[1] for cell in cells if "_ASAP7_75t_" in cell})
print(f"{len(cells)} cell types ({', '.join(flavors)}), all modeled")

# Simulation
program = os.path.join(args.work, "scan_shift.vvp")
compile_command = [
    "iverilog", "-g2012", "-o", program, "-s", "scan_shift_tb",
    f"-Pscan_shift_tb.TOP={int(args.level == 'top')}", f"-Pscan_shift_tb.WINDOW={args.window}",
    os.path.join(HERE, "scan_shift_tb.sv"), *CELL_MODELS, *sources,
]
try:
    compiled = subprocess.run(compile_command, capture_output=True, text=True, timeout=args.timeout)
    if compiled.returncode != 0:
        print(compiled.stdout + compiled.stderr)
        sys.exit(1)
    compile_seconds = time.time() - started
    simulated = subprocess.run(["vvp", "-n", program], capture_output=True, text=True, timeout=args.timeout)
except subprocess.TimeoutExpired:
    print(f"timed out after {args.timeout} s")
    sys.exit(1)
with open(os.path.join(args.work, "scan_shift.log"), "w") as stream:
    stream.write(simulated.stdout + simulated.stderr)
if simulated.returncode != 0 or "shift done" not in simulated.stdout:
    print(simulated.stdout + simulated.stderr)
    sys.exit(1)
print(f"compile {compile_seconds:.0f} s, shift {time.time() - started - compile_seconds:.0f} s")

# Results
chains = 112 if args.level == "top" else 6
results = {}
for line in simulated.stdout.splitlines():
    match = RESULT.match(line)
    if match:
        results[int(match.group(1))] = match.groups()[1:]

failed = False
total = 0
for chain in range(chains):
    if chain not in results:
        print(f"no result for chain {chain}")
        failed = True
        total = None
        continue
    clock, length, steady, unknown = results[chain]
    length = int(length)
    problem = None
    if steady not in "01" or int(unknown) > 0:
        problem = f"unknown at scan_out in {unknown} of {args.window} cycles with {clock} alone"
    elif length < 0:
        problem = f"the marker never arrived within {args.window} cycles of {clock} alone"
    elif int(steady) != length % 2:
        problem = f"flushed output {steady} does not match {length} inverting flops"
    if problem:
        print(f"chain {chain}: {problem}")
        print(f"CHECK scan_chain_{chain}_{clock}_length none {args.longest} FAIL")
        failed = True
        total = None
        continue
    verdict = "PASS" if length <= args.longest else "FAIL"
    failed |= verdict == "FAIL"
    print(f"CHECK scan_chain_{chain}_{clock}_length {length} {args.longest} {verdict}")
    if total is not None:
        total += length

expected = flops - left_off
if total is None:
    print(f"CHECK scan_flops_on_chains none {expected} FAIL")
    failed = True
else:
    verdict = "PASS" if total == expected else "FAIL"
    failed |= verdict == "FAIL"
    print(f"CHECK scan_flops_on_chains {total} {expected} {verdict}")

sys.exit(1 if failed else 0)
