#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import grade

HERE = Path(__file__).resolve().parent
# The base product's SRAMs, timed when no others are named
SRAMS = ["u_cap.u_cap0.u_ram", "u_cap.u_cap1.u_ram", "u_cap.u_cap2.u_ram", "u_cap.u_cap3.u_ram",
         "u_cal.u_coef_a.u_ram", "u_cal.u_coef_b.u_ram"]
SECTIONS = ["read", "parasitics", "constraints", "sinks", "paths", "end"]
FIGURES = {"section", "se_free", "lane_free", "other_held", "count", "missing_endpoint",
           "endpoint", "no_path", "path", "unannotated", "other_endpoint", "unconstrained_end", "period"}
COUNTS = {"se", "se_held", "se_one", "lane", "lane_held", "lane_one", "other_held"}
DELAYS = {"max": "setup", "min": "hold"}
CORNER_LETTER = {"slow": "SS", "fast": "FF"}


def kit_liberty(corner, flavours):
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lib" / "NLDM"
    letter = CORNER_LETTER[corner]
    files = []
    for vt in flavours:
        files += [platform / f"asap7sc7p5t_AO_{vt}VT_{letter}_nldm_211120.lib.gz",
                  platform / f"asap7sc7p5t_INVBUF_{vt}VT_{letter}_nldm_220122.lib.gz",
                  platform / f"asap7sc7p5t_OA_{vt}VT_{letter}_nldm_211120.lib.gz",
                  platform / f"asap7sc7p5t_SEQ_{vt}VT_{letter}_nldm_220123.lib",
                  platform / f"asap7sc7p5t_SIMPLE_{vt}VT_{letter}_nldm_211120.lib.gz"]
    return files


def corner_liberty(args, corner):
    return kit_liberty(corner, args.flavours) + [Path(args.lane_liberty.format(corner=corner))] + \
        [Path(p) for p in args.macro_liberty]


# SESSIONS
def run_session(args, corner, out_dir):
    """Exit status of the timer (or why it did not run), its figure lines and its log."""
    figures = out_dir / f"{corner}.figures"
    log = out_dir / f"{corner}.log"
    if figures.exists():
        figures.unlink()
    env = {"SCAN_EN_CORNER": corner, "SCAN_EN_DEF": args.def_file, "SCAN_EN_SPEF": args.spef,
           "SCAN_EN_SDC": args.sdc, "SCAN_EN_LEFS": " ".join(args.lef),
           "SCAN_EN_LIBERTY": " ".join(str(p) for p in corner_liberty(args, corner)),
           "SCAN_EN_LIBERTY_COPIES": str(out_dir / "liberty" / corner),
           "SCAN_EN_PORT": args.port, "SCAN_EN_LANE_PIN": args.lane_pin,
           "SCAN_EN_ENDPOINTS": " ".join(f"{sram}/{args.pin}" for sram in args.srams),
           "SCAN_EN_FIGURES": str(figures), "SCAN_EN_PATHS": str(out_dir / f"{corner}.paths"),
           "GRADE": args.grade}
    command = args.timer.split() + [str(HERE / "scan_en_timing.tcl")]
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, env={**os.environ, **env}, stdout=handle, stderr=subprocess.STDOUT,
                                    stdin=subprocess.DEVNULL, timeout=args.timeout)
        code = result.returncode
    except subprocess.TimeoutExpired:
        code = f"a time-out after {args.timeout} s"
    except OSError as error:
        code = f"no timer ({error})"
    lines = figures.read_text().splitlines() if figures.exists() else []
    return code, lines, log


# READING
class Corner:
    """What one timer session reported, with the faults that stop a verdict and those that fail it."""

    def __init__(self, name):
        self.name = name
        self.broken = []
        self.faults = []
        self.notes = []
        self.values = {}
        self.counts = {}
        self.paths = {}
        self.states = {}
        self.periods = {}


def parse(name, code, lines, srams, pin, log="the log"):
    corner = Corner(name)
    for line in lines:
        word, key, text = (line.split(" ", 2) + ["", ""])[:3]
        if word != "FIGURE" or key not in FIGURES or not text.strip():
            corner.broken.append(f"unparsed line '{line}'")
            continue
        corner.values.setdefault(key, []).append(text.strip())

    sections = corner.values.get("section", [])
    missing = [s for s in SECTIONS if s not in sections]
    if code != 0 or missing:
        part = f"without its {', '.join(missing)} figures" if missing else "after its figures"
        corner.broken.append(f"the timer ended with {code} {part}, see {log}")

    for text in corner.values.get("count", []):
        fields = text.split()
        if len(fields) != 2 or fields[0] not in COUNTS or not fields[1].isdigit():
            corner.broken.append(f"count line '{text}'")
            continue
        corner.counts[fields[0]] = int(fields[1])

    endpoints = {f"{sram}/{pin}": sram for sram in srams}
    for text in corner.values.get("missing_endpoint", []):
        if text not in endpoints:
            corner.broken.append(f"missing endpoint line '{text}'")
            continue
        corner.faults.append(f"no pin {text}: the SRAM {endpoints[text]} is not in the layout")
        corner.states[endpoints[text]] = "missing"

    for text in corner.values.get("endpoint", []):
        fields = text.split()
        if len(fields) != 3 or fields[0] not in endpoints:
            corner.broken.append(f"endpoint line '{text}'")
            continue
        corner.states[endpoints[fields[0]]] = f"case {fields[1]}, logic {fields[2]}"

    for text in corner.values.get("no_path", []):
        fields = text.split()
        if len(fields) != 3 or fields[0] not in DELAYS or fields[1] not in endpoints or \
                fields[2] not in ("unconstrained", "none"):
            corner.broken.append(f"no-path line '{text}'")
            continue
        delay, endpoint, kind = fields
        corner.paths[(endpoints[endpoint], delay)] = None
        what = "only an unconstrained path" if kind == "unconstrained" else "no path"
        corner.faults.append(f"{what} from the port to {endpoint} for {DELAYS[delay]} "
                             f"({corner.states.get(endpoints[endpoint], 'no logic value reported')})")

    for text in corner.values.get("path", []):
        fields = text.split()
        if len(fields) not in (6, 7) or fields[0] not in DELAYS or fields[1] not in endpoints:
            corner.broken.append(f"path line '{text}'")
            continue
        delay, endpoint = fields[:2]
        try:
            slack, arrival, required = (float(v) for v in fields[2:5])
        except ValueError:
            corner.broken.append(f"no number in the path line '{text}'")
            continue
        cells = fields[6].split(",") if len(fields) == 7 else []
        corner.paths[(endpoints[endpoint], delay)] = {"slack": slack, "arrival": arrival, "required": required,
                                                      "clock": fields[5], "cells": cells}

    for text in corner.values.get("period", []):
        fields = text.split()
        if len(fields) != 2 or fields[0] not in grade.CORE_CLOCKS or fields[0] in corner.periods:
            corner.broken.append(f"period line '{text}'")
            continue
        try:
            corner.periods[fields[0]] = None if fields[1] == "none" else float(fields[1])
        except ValueError:
            corner.broken.append(f"no number in the period line '{text}'")

    for text in corner.values.get("unannotated", []):
        corner.faults.append(f"no parasitics on the path: {text}")
    for text in corner.values.get("se_free", []) + corner.values.get("lane_free", []):
        corner.notes.append(f"scan enable pin not at 1 (pin, case, logic): {text}")
    for text in corner.values.get("other_held", []):
        corner.notes.append(f"held at 1 by case analysis, not a scan enable pin: {text}")
    for text in corner.values.get("other_endpoint", []):
        corner.notes.append(f"other endpoint timed from the port (delay, pin, slack ps): {text}")
    for text in corner.values.get("unconstrained_end", []):
        corner.notes.append(f"unconstrained end of a path from the port: {text}")
    return corner


def judge(corner, srams, clock, periods=None):
    """Adds a fault for every SRAM whose setup or hold path is missing, on another clock or negative.

    A session timed at other periods than those given cannot be judged, so
    that the leaf copy's expected failure never passes on one.
    """
    if corner.broken:
        return
    if periods:
        corner.broken += grade.created_faults(periods, corner.periods)
        if corner.broken:
            return
    for sram in srams:
        if corner.states.get(sram) == "missing":
            continue
        for delay, check in DELAYS.items():
            if (sram, delay) not in corner.paths:
                corner.broken.append(f"nothing reported for the {check} path to {sram}")
                continue
            path = corner.paths[(sram, delay)]
            if path is None:
                continue
            if path["clock"] != clock:
                corner.faults.append(f"{check} at {sram} is checked against {path['clock']}, not {clock}")
            if path["slack"] < 0:
                corner.faults.append(f"{check} at {sram} misses by {-path['slack']:.1f} ps")


# REPORT
def table(corners, srams):
    lines = [f"{'corner':7} {'SRAM':22} {'setup ps':>9} {'arrival':>9} {'hold ps':>9} {'arrival':>9}  "
             f"{'cells':>5}  gate at ce_in"]
    for corner in corners:
        for sram in srams:
            row = [f"{corner.name:7} {sram:22}"]
            gates = []
            for delay in DELAYS:
                path = corner.paths.get((sram, delay))
                if path is None:
                    row.append(f"{'none':>9} {'-':>9}")
                else:
                    row.append(f"{path['slack']:9.1f} {path['arrival']:9.1f}")
                    gates.append(path["cells"])
            cells = max((len(c) for c in gates), default=0)
            last = gates[0][-1].replace(":", " ") if gates and gates[0] else "-"
            row.append(f" {cells:5}  {last}")
            lines.append(" ".join(row))
    return lines


def path_lines(corners, srams):
    lines = []
    for corner in corners:
        for sram in srams:
            for delay, check in DELAYS.items():
                path = corner.paths.get((sram, delay))
                if path:
                    lines.append(f"{corner.name} {check} {sram}: {' '.join(path['cells'])}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="the top's final layout")
    parser.add_argument("--spef", required=True, help="the top's extracted parasitics")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--sdc", required=True, help="the shift mode's constraints")
    parser.add_argument("--lane-liberty", required=True, help="the lane's timing view, with {corner}")
    parser.add_argument("--macro-liberty", nargs="*", default=[])
    parser.add_argument("--flavours", nargs="+", default=["R", "L"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"], choices=sorted(CORNER_LETTER))
    parser.add_argument("--srams", nargs="+", default=SRAMS, help="the SRAM instances, the base's six if not given")
    parser.add_argument("--pin", default="ce_in")
    parser.add_argument("--port", default="scan_en")
    parser.add_argument("--clock", default="scan_clk")
    parser.add_argument("--lane-pin", default="u_lane*/scan_en")
    parser.add_argument("--timer", default="openroad -no_init -exit -threads 1")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--out", default="build/checks/scan_en")
    parser.add_argument("--clocks-sdc", default=str(grade.TABLE.parent / "tic_top" / "clocks.sdc"),
                        help="the top's clock constraints, compared with the periods before timing")
    grade.add_arguments(parser)
    args = parser.parse_args()

    out_dir = Path(args.out)
    out_dir.mkdir(parents=True, exist_ok=True)
    (out_dir / "report.txt").unlink(missing_ok=True)
    inputs = [args.def_file, args.spef, args.sdc, args.clocks_sdc, args.grade_table] + args.lef
    inputs += sorted({str(p) for c in args.corners for p in corner_liberty(args, c)})
    missing = [p for p in inputs if not Path(p).is_file()]
    if missing:
        print(f"FAIL scan_en_timing: missing inputs: {', '.join(missing)}")
        return 2

    # PERIODS
    # A check run at other periods than the constraints' cannot be judged.
    try:
        used = grade.used_periods(args)
    except ValueError as error:
        print(f"FAIL scan_en_timing: no periods for grade {args.grade} ({error})")
        return 2
    try:
        grade.require_match("scan_en_timing", used, args.clocks_sdc, args.grade_table, args.grade)
    except ValueError as error:
        print(f"FAIL {error}")
        (out_dir / "report.txt").write_text(f"FAIL {error}\n")
        return 2

    print(f"scan_en_timing: {args.port} to {args.pin} of {len(args.srams)} SRAMs in {args.sdc}, "
          f"on {args.def_file} with {args.spef}")
    print(f"grade {args.grade}: clk_a {used['clk_a']:g} ps and clk_b {used['clk_b']:g} ps, equal to "
          f"{args.clocks_sdc}" + ("" if args.periods else ", and the timer's clocks are not compared, "
                                                         "since no periods were given"))
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        runs = list(pool.map(lambda c: (c, *run_session(args, c, out_dir)), args.corners))

    corners = []
    for name, code, lines, log in runs:
        corner = parse(name, code, lines, args.srams, args.pin, log)
        judge(corner, args.srams, args.clock, used if args.periods else None)
        corners.append(corner)

    report = []
    for corner in corners:
        counts = corner.counts
        if COUNTS <= counts.keys():
            report.append(f"{corner.name}: SE pins {counts['se']}, held at 1 by case analysis {counts['se_held']}, "
                          f"at 1 from a constant upstream {counts['se_one']}; lane {args.port} pins "
                          f"{counts['lane']}, held {counts['lane_held']}, at 1 upstream {counts['lane_one']}; "
                          f"other pins held at 1 {counts['other_held']}")
        others = len(corner.values.get("other_endpoint", []))
        loose = len(corner.values.get("unconstrained_end", []))
        report.append(f"{corner.name}: other endpoints timed from {args.port} {others}, unconstrained ends {loose}")
    report.append("")
    report.append("worst paths from the port, slack and arrival in ps")
    report += table(corners, args.srams)
    report.append("")
    report += path_lines(corners, args.srams)
    notes = [f"{c.name}: {n}" for c in corners for n in c.notes]
    shown = report + [""] + notes[:40] if notes else list(report)
    if len(notes) > 40:
        shown.append(f"... {len(notes) - 40} more notes in {out_dir / 'report.txt'}")
    report += [""] + notes if notes else []

    broken = [f"{c.name}: {f}" for c in corners for f in c.broken]
    faults = [f"{c.name}: {f}" for c in corners for f in c.faults]
    verdicts = [""] + [f"FAIL scan_en_timing {fault}" for fault in broken + faults]
    if broken:
        verdicts.append(f"FAIL scan_en_timing: the check could not be judged ({len(broken)} faults)")
        status = 2
    elif faults:
        verdicts.append(f"FAIL scan_en_timing: {len(faults)} faults in {len(args.srams)} SRAM enables")
        status = 1
    else:
        verdicts.append(f"PASS scan_en_timing: every one of the {len(args.srams)} SRAM enables has a timed setup "
                        f"and hold path from {args.port} with non-negative slack at {', '.join(args.corners)}")
        status = 0

    print("\n".join(shown + verdicts))
    (out_dir / "report.txt").write_text("\n".join(report + verdicts) + "\n")
    return status


if __name__ == "__main__":
    # An unexpected error must not end with status 1, which means a judged failure.
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL scan_en_timing: the check stopped on {type(error).__name__}: {error}")
        sys.exit(2)
