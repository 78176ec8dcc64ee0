#!/usr/bin/env python3
"""Flat timing of rgf_top with every rgf_tile copy read as a module."""

import argparse
import json
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SESSION = ROOT / "checks/flat/flat_timing.tcl"
SDC = {"func": "flow/rgf_top/rgf_top.sdc", "shift": "flow/rgf_top/rgf_top_shift.sdc"}

# Setup at the slow corner, hold at the fast one
SESSIONS = [(mode, check, corner, role)
            for mode in SDC
            for check, corner, role in (("setup", "SS", "slow"), ("hold", "FF", "fast"))]
FIGURES = ["tile_copies", "leaf_cells", "floating_tile_inputs", "worst_slack", "total_negative_slack",
           "violations", "unconstrained"]
PARASITIC_FIGURES = ["unannotated", "unloaded", "ideal_clock_drivers", "partially_unannotated"]


class Unmeasured(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-netlist", type=Path, required=True)
    parser.add_argument("--tile-netlist", type=Path, required=True)
    for level in ("top", "tile"):
        for role in ("slow", "fast"):
            parser.add_argument(f"--{level}-spef-{role}", type=Path)
    parser.add_argument("--no-parasitics", action="store_true",
                        help="time with wires left out, for netlists that have no extraction yet")
    parser.add_argument("--ideal-clocks", action="store_true",
                        help="keep clocks ideal, for netlists that have no clock tree yet")
    parser.add_argument("--slow-liberty", required=True, help="space-separated Liberty files")
    parser.add_argument("--fast-liberty", required=True, help="space-separated Liberty files")
    parser.add_argument("--signoff-report", type=Path, help="the top's report.json to compare with")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--sessions", nargs="+", metavar="MODE_CORNER",
                        help="only these of func_SS func_FF shift_SS shift_FF")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds per session")
    return parser.parse_args()


def inputs(args):
    files = [args.top_netlist, args.tile_netlist]
    if not args.no_parasitics:
        files += [args.top_spef_slow, args.top_spef_fast, args.tile_spef_slow, args.tile_spef_fast]
    files += [Path(name) for name in (args.slow_liberty + " " + args.fast_liberty).split()]
    if args.signoff_report:
        files.append(args.signoff_report)
    missing = [str(file) for file in files if file is None or not file.is_file()]
    if missing:
        raise Unmeasured("missing input: " + ", ".join(missing))


def timer_view(library, folder):
    """The Liberty file, or a copy whose clock gates pass the clock when held open, as sign-off reads them."""
    text = Path(library).read_text(errors="replace")
    text, count = re.subn(r'(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";', r"\1", text)
    if not count:
        return library
    copy = folder / Path(library).name
    copy.write_text(text)
    return str(copy)


def run_session(args, libraries, mode, check, corner, role):
    folder = args.out / f"{mode}_{corner}"
    folder.mkdir(parents=True, exist_ok=True)
    figures = folder / "figures.tsv"
    figures.unlink(missing_ok=True)
    spef = {"top": "", "tile": ""} if args.no_parasitics else \
        {level: str(getattr(args, f"{level}_spef_{role}").resolve()) for level in ("top", "tile")}
    environment = dict(os.environ, SIGNOFF_MODE=mode, SIGNOFF_CORNER=corner, SIGNOFF_ROLE=role,
                       FLAT_CHECK=check, FLAT_SDC=SDC[mode], FLAT_ROOT=str(ROOT),
                       FLAT_OUT=str(folder.resolve()), FLAT_FIGURES=str(figures.resolve()),
                       FLAT_LIBERTY=" ".join(libraries[role]),
                       FLAT_TOP_NETLIST=str(args.top_netlist.resolve()),
                       FLAT_TILE_NETLIST=str(args.tile_netlist.resolve()),
                       FLAT_TOP_SPEF=spef["top"], FLAT_TILE_SPEF=spef["tile"],
                       FLAT_CLOCKS="ideal" if args.ideal_clocks else "propagated")
    log = folder / "sta.log"
    try:
        with open(log, "w") as output:
            result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(SESSION)],
                                    env=environment, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=args.timeout)
    except subprocess.TimeoutExpired:
        raise Unmeasured(f"{mode} {corner}: no result within {args.timeout} s, see {log}")
    if result.returncode != 0 or not figures.is_file():
        raise Unmeasured(f"{mode} {corner}: sta ended with {result.returncode}, see {log}")

    found = {}
    for line in figures.read_text().splitlines():
        name, *values = line.split("\t")
        found[name] = values
    expected = FIGURES + ([] if args.no_parasitics else PARASITIC_FIGURES)
    unread = [name for name in expected + ["end"] if name not in found]
    if unread:
        raise Unmeasured(f"{mode} {corner}: no {', '.join(unread)} in {figures}, see {log}")
    return found


def signoff_slack(report, mode, check, corner):
    key = f"{check}_slack_{mode}_{corner}_ns"
    figures = json.loads(report.read_text()).get("figures", {})
    if key not in figures:
        raise Unmeasured(f"no {key} among the figures of {report}")
    return 1000 * float(figures[key])


def judge(name, figure, limit, passed):
    print(f"CHECK {name} {figure} {limit} {'PASS' if passed else 'FAIL'}")
    return passed


def main():
    args = parse_arguments()
    args.out.mkdir(parents=True, exist_ok=True)
    inputs(args)
    if args.no_parasitics:
        print("NOTE parasitics not read: wires are left out of every delay")
    if args.ideal_clocks:
        print("NOTE clocks kept ideal: no clock tree in these netlists")

    # Clock gates that pass the clock when held open
    liberty = args.out / "liberty"
    liberty.mkdir(exist_ok=True)
    libraries = {role: [timer_view(name, liberty) for name in getattr(args, f"{role}_liberty").split()]
                 for role in ("slow", "fast")}

    sessions = [session for session in SESSIONS
                if not args.sessions or f"{session[0]}_{session[2]}" in args.sessions]
    if not sessions:
        raise Unmeasured(f"no session among {args.sessions}")
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        runs = [pool.submit(run_session, args, libraries, *session) for session in sessions]
        results = [run.result() for run in runs]

    passed = True
    for (mode, check, corner, role), found in zip(sessions, results):
        label = f"flat_{mode}_{corner}"
        slack = float(found["worst_slack"][0])
        total = float(found["total_negative_slack"][0])
        passed &= judge(f"{label}_{check}_slack_ps", f"{slack:.1f}", ">=0", slack >= 0)
        passed &= judge(f"{label}_{check}_tns_ps", f"{total:.1f}", ">=0", total >= 0)
        passed &= judge(f"{label}_unconstrained_endpoints", found["unconstrained"][0], "0",
                        int(found["unconstrained"][0]) == 0)
        passed &= judge(f"{label}_tile_copies", found["tile_copies"][0], "16", int(found["tile_copies"][0]) == 16)
        passed &= judge(f"{label}_floating_tile_inputs", found["floating_tile_inputs"][0], "0",
                        int(found["floating_tile_inputs"][0]) == 0)
        if not args.no_parasitics:
            unannotated = int(found["unannotated"][0]) + int(found["partially_unannotated"][0])
            passed &= judge(f"{label}_unannotated_drivers", unannotated, "0", unannotated == 0)
            if int(found["unloaded"][0]):
                print(f"NOTE {mode} {corner}: {found['unloaded'][0]} more unannotated drivers have no load")
            if int(found["ideal_clock_drivers"][0]):
                print(f"NOTE {mode} {corner}: {found['ideal_clock_drivers'][0]} more unannotated drivers "
                      "are on ideal clocks")
        inside, outside = found["violations"]
        if int(inside) + int(outside):
            print(f"NOTE {mode} {corner} {check}: {inside} violating endpoints inside the tiles, {outside} in the top")
        if "worst_path" in found:
            start, end = found["worst_path"]
            print(f"PATH {mode} {corner} {check} from {start} to {end}")
        if args.signoff_report:
            reference = signoff_slack(args.signoff_report, mode, check, corner)
            print(f"COMPARE {mode} {corner} {check} flat {slack:.1f} ps, sign-off of the top "
                  f"{reference:.1f} ps, difference {slack - reference:.1f} ps")
        else:
            print(f"COMPARE {mode} {corner} {check} not made: no sign-off report given")
    return 0 if passed else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Unmeasured as error:
        print(f"CHECK flat_timing unmeasured - FAIL ({error})")
        sys.exit(1)
