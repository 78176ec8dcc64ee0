#!/usr/bin/env python3
"""Writes simulation models for the ASAP7 cells that the given netlists use."""

import argparse
import os
import re
import sys
from pathlib import Path

KIT_MODELS = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
KIT_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
             "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v"]

# Only the cells' pins are traced, since the power tool reads nothing else.
# Tracing the kit models' inner wires too made the workload run 3.5 times
# slower for the same figures.
INTERNAL = "  /*verilator tracing_off*/\n"

# The kit models its flops and clock gates with UDP tables, which Verilator
# does not read, so these follow the Liberty functions instead.
SEQUENTIAL = [
    (r"SDFH", "QN, D, SE, SI, CLK", "output reg QN;\n  input D, SE, SI, CLK;\n\n"
     "  always @(posedge CLK) QN <= ~(SE ? SI : D);"),
    (r"SDFL", "QN, D, SE, SI, CLK", "output reg QN;\n  input D, SE, SI, CLK;\n\n"
     "  always @(negedge CLK) QN <= ~(SE ? SI : D);"),
    (r"DFFHQN", "QN, D, CLK", "output reg QN;\n  input D, CLK;\n\n"
     "  always @(posedge CLK) QN <= ~D;"),
    (r"DFFLQN", "QN, D, CLK", "output reg QN;\n  input D, CLK;\n\n"
     "  always @(negedge CLK) QN <= ~D;"),
    (r"DFFHQ", "Q, D, CLK", "output reg Q;\n  input D, CLK;\n\n"
     "  always @(posedge CLK) Q <= D;"),
    (r"ICG", "GCLK, ENA, SE, CLK", "output GCLK;\n  input ENA, SE, CLK;\n" + INTERNAL +
     "  reg enable;\n\n"
     "  always @(CLK or ENA or SE) if (!CLK) enable = ENA | SE;\n"
     "  assign GCLK = CLK & enable;"),
]


def kit_modules():
    modules = {}
    for name in KIT_FILES:
        text = (KIT_MODELS / name).read_text()
        for match in re.finditer(r"^module (\w+)_ASAP7_75t_R\b.*?^endmodule", text, re.M | re.S):
            modules[match[1]] = match[0]
    return modules


def used_masters(netlists):
    masters = set()
    for netlist in netlists:
        masters |= set(re.findall(r"^\s*(\w+_ASAP7_75t_(?:L|R|SL))\s", Path(netlist).read_text(), re.M))
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    kit = kit_modules()
    models = []
    missing = []
    for master in sorted(used_masters(args.netlists)):
        base = re.fullmatch(r"(\w+)_ASAP7_75t_(?:L|R|SL)", master)[1]
        template = next((entry for entry in SEQUENTIAL if base.startswith(entry[0])), None)
        if template:
            body = f"module {master} ({template[1]});\n  {template[2]}\n"
        elif base in kit:
            body = kit[base].replace(f"module {base}_ASAP7_75t_R", f"module {master}", 1)
            body = body.replace("\t// Function", INTERNAL + "\t// Function", 1).removesuffix("endmodule")
        else:
            missing.append(master)
            continue
        models.append(body + "  /*verilator tracing_on*/\nendmodule\n")

    if missing:
        print("no simulation model for: " + " ".join(missing), file=sys.stderr)
        return 1
    Path(args.out).write_text("`timescale 1ns/1ps\n\n" + "\n".join(models))
    print(f"{len(models)} cell models written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
