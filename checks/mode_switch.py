#!/usr/bin/env python3
import argparse
import re
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import grade
from gatesim import (SCAN_PACKAGE, SimError, cell_models, cpu_list, shift_access_summary, shift_accesses,
                     simulate, simulator_name)
from netlist import NetlistError, read_netlist

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parent / "tools"))
import sdf_annotation  # noqa: E402

MUX_JOIN = re.compile(r"(^|[./])u_clk_mux[./]u_join$")
TOP = "tic_top"
LANE = "tic_lane"
MUXES = 9

# Phase of clk_b against clk_a in clk_b periods, scenario, and reset delay
# after the first mux stops in clk_a periods. Both follow the grade, so each
# run meets the switch at the same point of its cycle at either grade. At the
# standard grade they give release 1.4's runs.
RUNS = [(phase, 0, 0.0) for phase in (0.0, 0.088, 0.208, 0.336, 0.4, 0.488, 0.616, 0.704, 0.816, 0.904)]
RUNS += [(0.04, 1, 0.2), (0.24, 1, 0.7), (0.336, 1, 1.1), (0.552, 1, 1.7), (0.704, 1, 2.3), (0.96, 1, 3.4)]
RUNS += [(0.136, 2, 0.4), (0.376, 2, 0.9), (0.488, 2, 1.6), (0.744, 2, 2.2), (0.904, 2, 3.1), (0.016, 2, 4.4)]
SCENARIOS = {0: "A to B to A", 1: "reset during A to B", 2: "A to B, reset during B to A, A to B"}


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


def mux_probe(modules, top):
    """Path below the module of the output of its clock mux's join cell."""
    found = [i for i in modules[top].instances if MUX_JOIN.search(i.name) and i.cell.startswith("OR3")]
    if len(found) != 1:
        raise NetlistError(f"{top} has {len(found)} clock mux join cells, not one")
    return f"{escaped(found[0].name)}.Y"


def write_bench(path, top_probe, lane_probe):
    lines = [f"  assign mux_out[0] = dut.{top_probe};"]
    for lane in range(8):
        lines.append(f"  assign mux_out[{lane + 1}] = dut.u_lane{lane}.{lane_probe};")
    text = (HERE / "mode_switch_tb.sv").read_text()
    if "  // PROBES\n" not in text:
        raise SimError("the bench has no place for its probes")
    Path(path).write_text(text.replace("  // PROBES\n", "\n".join(lines) + "\n"))


# SDF FILES
ESCAPE = re.compile(r"\\.")
INTERCONNECT = re.compile(r"^(\s*)\(INTERCONNECT (\S+) (\S+) (.*)\)\s*$")
ENTRY = re.compile(r"^\s*\((IOPATH|SETUP|HOLD|SETUPHOLD|RECOVERY|REMOVAL|RECREM|WIDTH|PERIOD|SKEW|NOCHANGE) ")


class SdfError(Exception):
    pass


def sdf_blocks(path):
    """Header lines, CELL entries as lists of lines, and closing lines of an SDF file.

    Relies on every CELL entry starting on a line of its own, as the timer
    writes them.
    """
    head, blocks, tail = [], [], []
    depth = 0
    block = None
    with open(path) as handle:
        for line in handle:
            if depth == 1 and block is None and line.lstrip().startswith("(CELL"):
                block = []
            if block is not None:
                block.append(line)
            elif blocks:
                tail.append(line)
            else:
                head.append(line)
            bare = ESCAPE.sub("", line)
            depth += bare.count("(") - bare.count(")")
            if block is not None and depth == 1:
                blocks.append(block)
                block = None
    if depth != 0 or block is not None or not blocks:
        raise SdfError(f"{path} is not a complete SDF file")
    return head, blocks, tail


def block_names(block):
    text = "".join(block[:4])
    celltype = re.search(r'\(CELLTYPE "([^"]*)"\)', text)
    instance = re.search(r"\(INSTANCE\s*([^)\s]*)\s*\)", text)
    if not celltype or not instance:
        raise SdfError(f"a CELL entry without CELLTYPE or INSTANCE: {text.strip()[:80]}")
    return celltype.group(1), instance.group(1)


def lane_port_loads(lane_sdf):
    """Loads inside the lane of each of its input ports, and the lane's design-level entries."""
    loads = {}
    design_cells = 0
    for block in sdf_blocks(lane_sdf)[1]:
        if block_names(block)[1]:
            continue
        design_cells += 1
        for line in block:
            match = INTERCONNECT.match(line)
            if match and "/" not in match.group(2):
                loads.setdefault(match.group(2), []).append(match.group(3))
    return loads, design_cells


def join_top_sdf(top_sdf, lane_sdf, out):
    """The top's SDF made to sit beside the lanes' own.

    The top's timer sees each lane through its Liberty view, so its SDF holds
    a lane cell with the abstract's arcs and wires that end on lane pins. The
    abstract's entries are left out, since each lane's SDF times its inside.
    A wire into a lane port is moved onto the port's loads inside the lane as
    an INCREMENT, which the simulator adds to the lane's own wire delay to
    that load, so the lanes' SDF must be applied before this one.
    """
    head, blocks, tail = sdf_blocks(top_sdf)
    loads, _ = lane_port_loads(lane_sdf)
    lanes = {block_names(b)[1] for b in blocks if block_names(b)[0] == LANE}
    counts = {"lane_cells": len(lanes), "lane_entries": 0, "boundary_wires": 0, "inner_wires": 0, "unloaded": 0}
    kept = []
    moved = []
    for block in blocks:
        celltype, instance = block_names(block)
        if celltype == LANE:
            counts["lane_entries"] += sum(1 for line in block if ENTRY.match(line))
            continue
        if not instance:
            lines = []
            for line in block:
                match = INTERCONNECT.match(line)
                if match and match.group(3).split("/", 1)[0] in lanes and "/" in match.group(3):
                    indent, source, load, values = match.groups()
                    lane, port = load.split("/", 1)
                    counts["boundary_wires"] += 1
                    counts["unloaded"] += port not in loads
                    for inner in loads.get(port, []):
                        moved.append(f"{indent}(INTERCONNECT {source} {lane}/{inner} {values})\n")
                        counts["inner_wires"] += 1
                    continue
                lines.append(line)
            block = lines
        kept.append(block)
    with open(out, "w") as handle:
        handle.writelines(head)
        for block in kept:
            handle.writelines(block)
        if moved:
            handle.write(f' (CELL\n  (CELLTYPE "{TOP}")\n  (INSTANCE)\n  (DELAY\n   (INCREMENT\n')
            handle.writelines(moved)
            handle.write("   )\n  )\n )\n")
        handle.writelines(tail)
    return sorted(lanes), counts


# ANNOTATION
def annotation_faults(records, warnings, unread, scopes, lane_design_cells):
    """Faults of one run's annotation, and the records by scope.

    Every SDF must be reported once, with every cell, path, wire and check
    applied. Every cell of a lane must be fully annotated by the lane's SDF,
    and every cell of the top by the top's, whose report also counts the
    lanes' cells, which it does not reach.
    """
    faults = [f"{count} entries of {name} not applied" for name, count in warnings]
    faults += [f"unread annotation report: {line[:160]}" for line in unread]
    by_scope = {}
    for record in records:
        if record["scope"] in by_scope:
            faults.append(f"{record['scope']} annotated twice")
        by_scope[record["scope"]] = record
    for scope in scopes:
        record = by_scope.get(scope)
        if record is None:
            faults.append(f"no annotation report for {scope}")
            continue
        short = [f"{name} {record[applied]} of {record[total]}" for name, applied, total in (
            ("cells", "cells_matched", "cells"), ("IOPATH", "paths_applied", "paths"),
            ("INTERCONNECT", "wires_applied", "wires"), ("TIMINGCHECK", "checks_applied", "checks"))
            if record[applied] != record[total]]
        short += [f"{record[key]} {key.replace('_', ' ')}" for key in (
            "not_found", "type_mismatch", "wires_unresolved", "skipped", "parse_errors") if record[key]]
        if short:
            faults.append(f"{scope}: " + ", ".join(short) + " applied")
    lanes = [by_scope[s] for s in scopes[:-1] if s in by_scope]
    outside = 0
    for record in lanes:
        if record["instances"]:
            if record["instances_partial"] or record["instances_bare"]:
                faults.append(f"{record['scope']}: {record['instances_bare']} cells without delays and "
                              f"{record['instances_partial']} with some paths left at zero")
            outside += record["instances"]
        else:
            outside += record["cells_matched"] - lane_design_cells
    top = by_scope.get(scopes[-1])
    if top and top["instances"]:
        own_bare = top["instances_bare"] - outside
        if own_bare or top["instances_partial"]:
            faults.append(f"{top['scope']}: {own_bare} cells of the top without delays and "
                          f"{top['instances_partial']} with some paths left at zero")
    if top and top["shells_matched"] != top["shells"]:
        faults.append(f"{top['scope']}: {top['shells_matched']} of {top['shells']} macros timed at their pins")
    return faults, by_scope


def annotation_summary(by_scope, scopes, lane_design_cells):
    top = by_scope[scopes[-1]]
    lane = by_scope[scopes[0]]
    lines = [f"  top SDF: {top['cells_matched']} cells, {top['paths_applied']} IOPATH, {top['wires_applied']} "
             f"INTERCONNECT and {top['checks_applied']} TIMINGCHECK entries applied",
             f"  lane SDF, on each of {len(scopes) - 1} lanes: {lane['cells_matched']} cells, "
             f"{lane['paths_applied']} IOPATH, {lane['wires_applied']} INTERCONNECT and {lane['checks_applied']} "
             f"TIMINGCHECK entries applied",
             f"  every cell with timing paths annotated: {top['instances_full']} in the top and "
             f"{lane['cells_matched'] - lane_design_cells} in each lane"]
    if top["shells"]:
        lines.append(f"  {top['shells_matched']} SRAMs timed at their pins from their Liberty arcs")
    empty = top["empty_values"] + sum(by_scope[s]["empty_values"] for s in scopes[:-1])
    if empty:
        lines.append(f"  {empty} empty delay fields, each a transition that its conditional arc does not make")
    clamped = top["clamped"] + sum(by_scope[s]["clamped"] for s in scopes[:-1])
    if clamped:
        lines.append(f"  {clamped} negative delays applied as zero")
    return lines


# RUNS
def run_times(args, phase, reset_at):
    """clk_b's start and the reset delay of a run, in ns at the periods in use."""
    periods = args.periods_used
    return round(phase * periods["clk_b"] / 1000.0, 6), round(reset_at * periods["clk_a"] / 1000.0, 6)


def run_one(args, bench, models, corner, number, phase, scenario, reset_at):
    out = Path(args.out) / corner["name"] if corner else Path(args.out)
    top = f"mode_switch_run{number}"
    wrapper = out / f"run{number}.sv"
    phase_ns, reset_ns = run_times(args, phase, reset_at)
    period_a, period_b = (args.periods_used[clock] / 1000.0 for clock in grade.CORE_CLOCKS)
    wrapper.write_text(
        "`timescale 1ns/1fs\n"
        f"module {top};\n"
        f"  mode_switch_tb #(.PERIOD_A({period_a:.6f}), .PERIOD_B({period_b:.6f}),\n"
        f"                   .PHASE_B({phase_ns:.6f}), .PHASE_CFG({3.0 + 1.7 * number:.1f}), .SCENARIO({scenario}),\n"
        f"                   .RESET_AT({reset_ns:.6f}), .SEED({number + 1})) tb ();\n"
        "endmodule\n")
    files = [SCAN_PACKAGE] + models + args.models + args.netlist + args.rtl + [bench, wrapper]
    word_lists = None
    if corner:
        words = []
        for scope, sdf in corner["annotations"](top):
            words += sdf_annotation.arguments(corner["delays"], scope, sdf)
        word_lists = {"annotations": words}
    started = time.monotonic()
    code, text = simulate(args.simulator, top, files, out / f"run{number}.log", args.timeout,
                          cpu_list(args.cpus), word_lists=word_lists)
    seconds = time.monotonic() - started
    pulses = {}
    for line in text.splitlines():
        match = re.match(r"PULSE mux (\d+) edges (\d+) min_high ([\d.e+]+) min_low ([\d.e+]+) short (\d+) "
                         r"period ([\d.]+) min_gap ([\d.e+]+)", line)
        if match:
            pulses[int(match.group(1))] = (int(match.group(2)), float(match.group(3)), float(match.group(4)),
                                           int(match.group(5)), float(match.group(6)), float(match.group(7)))
    measured = [(clock, int(mux), float(period)) for clock, mux, period in
                re.findall(r"^CLOCK (clk_a|clk_b) mux (\d+) period ([\d.]+)$", text, re.MULTILINE)]
    failures = [line for line in text.splitlines() if line.startswith("SWITCH FAIL")]
    done = re.search(r"^SWITCH done, (\d+) failures", text, re.MULTILINE) is not None
    annotation = sdf_annotation.read_report(text) if corner else None
    return {"number": number, "phase": phase_ns, "scenario": scenario, "reset_at": reset_ns, "code": code,
            "accesses": shift_accesses(text), "measured": measured,
            "pulses": pulses, "failures": failures, "done": done, "log": out / f"run{number}.log",
            "annotation": annotation, "top": top, "seconds": seconds}


def prepare_corner(text, out, lanes):
    name, delays, top_sdf, lane_sdf = text
    folder = out / name
    folder.mkdir(parents=True, exist_ok=True)
    joined = folder / f"{TOP}_joined.sdf"
    found, counts = join_top_sdf(top_sdf, lane_sdf, joined)
    if found != lanes:
        raise SdfError(f"the top's SDF has lane cells {', '.join(found) or 'none'}, the netlist {', '.join(lanes)}")
    _, design_cells = lane_port_loads(lane_sdf)

    def annotations(top):
        scopes = [(f"{top}.tb.dut.{lane}", Path(lane_sdf).resolve()) for lane in lanes]
        return scopes + [(f"{top}.tb.dut", joined.resolve())]

    return {"name": name, "delays": delays, "top_sdf": top_sdf, "lane_sdf": lane_sdf, "counts": counts,
            "annotations": annotations, "lane_design_cells": design_cells}


def period_faults(args, result):
    """Mux outputs whose measured period differs from the period in use, or that report none."""
    faults = []
    for clock, mux, period in result["measured"]:
        if mux >= MUXES:
            faults.append(f"a period of mux {mux}, which does not exist")
        elif abs(period * 1000.0 - args.periods_used[clock]) > 0.5:
            faults.append(f"mux {mux} runs {clock} at {period * 1000.0:.1f} ps, the check uses "
                          f"{args.periods_used[clock]:g} ps")
    silent = sorted(set(range(MUXES)) - {mux for _, mux, _ in result["measured"]})
    if silent:
        faults.append(f"no period measured at mux {', '.join(map(str, silent))}")
    return faults


def judge_corner(args, corner, results, limit):
    """Prints one corner's runs and mux table; returns the failed runs and each mux's narrowest figures."""
    failed = []
    narrowest = [[None, None, None] for _ in range(MUXES)]
    measured = {}
    for result in results:
        number, scenario = result["number"], result["scenario"]
        label = f"run {number} ({SCENARIOS[scenario]}, clk_b {result['phase']:.3f} ns after clk_a"
        label += f", reset {result['reset_at']:.3f} ns after the first mux stopped)" if scenario else ")"
        faults = []
        if corner:
            scopes = [scope for scope, _ in corner["annotations"](result["top"])]
            faults, by_scope = annotation_faults(*result["annotation"], scopes, corner["lane_design_cells"])
            if not faults and "summary" not in corner:
                corner["summary"] = annotation_summary(by_scope, scopes, corner["lane_design_cells"])
                print(f"{corner['name']}: SDF annotation of run {number}")
                for line in corner["summary"]:
                    print(line)
        pulses = result["pulses"]
        if result["code"] not in (0, 1) or not result["done"] or len(pulses) != MUXES:
            print(f"FAIL {label}: the simulation ended with {result['code']} and reported {len(pulses)} of "
                  f"{MUXES} muxes, see {result['log']}")
            failed.append(number)
            continue
        for mux, (_, high, low, _, _, gap) in pulses.items():
            slot = narrowest[mux]
            slot[0] = high if slot[0] is None else min(slot[0], high)
            slot[1] = low if slot[1] is None else min(slot[1], low)
            slot[2] = gap if slot[2] is None else min(slot[2], gap)
        high = min(p[1] for p in pulses.values())
        low = min(p[2] for p in pulses.values())
        edges = min(p[0] for p in pulses.values())
        short = sum(p[3] for p in pulses.values())
        wrong_periods = period_faults(args, result)
        for clock, _, period in result["measured"]:
            measured.setdefault(clock, []).append(period * 1000.0)
        ok = not result["failures"] and not faults and not result["accesses"] and result["code"] == 0 \
            and high >= limit and low >= limit and edges > 0 and not wrong_periods
        print(f"{'PASS' if ok else 'FAIL'} {label}: narrowest high {high * 1000:.1f} ps, low {low * 1000:.1f} ps, "
              f"{short} pulses under {args.min_pulse_ps:g} ps ({result['seconds']:.0f} s)")
        for line in faults[:8]:
            print(f"  annotation incomplete: {line}")
        for line in wrong_periods[:5]:
            print(f"  period: {line}")
        for line in result["failures"][:5]:
            print(f"  {line}")
        if result["accesses"]:
            print(f"  {shift_access_summary(result['accesses'])}")
        if not ok:
            failed.append(number)

    name = corner["name"] if corner else "zero delay"
    # The gap is the shortest low of more than 0.8 ns, the dead time at a switch or reset.
    print(f"{name}: narrowest pulses over {len(results)} runs")
    print("  mux               high (ps)   low (ps)   gap (ps)")
    for mux, (high, low, gap) in enumerate(narrowest):
        where = "top" if mux == 0 else f"u_lane{mux - 1}"
        if high is None:
            print(f"  {mux} {where:<14}  no result")
            continue
        print(f"  {mux} {where:<14}  {high * 1000:9.1f}  {low * 1000:9.1f}  {gap * 1000:9.1f}")
    for clock in grade.CORE_CLOCKS:
        if clock in measured:
            print(f"{name}: {clock} measured at the mux outputs from {min(measured[clock]):.1f} to "
                  f"{max(measured[clock]):.1f} ps over {len(measured[clock])} readings "
                  f"(in use {args.periods_used[clock]:g} ps)")
    return failed, narrowest


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", nargs="*", default=[], help="netlists of the top and the lane")
    parser.add_argument("--rtl", nargs="*", default=[], help="RTL of the levels that no netlist gives")
    parser.add_argument("--models", nargs="*", default=[], help="models of the macros")
    parser.add_argument("--simulator", default="", help="command template with {top} and {files}, and "
                        "{annotations} for timed runs")
    parser.add_argument("--corner", nargs=4, action="append", metavar=("NAME", "DELAYS", "TOP_SDF", "LANE_SDF"),
                        help="a timed corner: its name, min, typ or max, and the SDF of each level")
    parser.add_argument("--runs", type=int, nargs="*", help="numbers of the runs to make, all by default")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--cpus", help="CPUs that the simulations may use, as 0-3")
    parser.add_argument("--min-pulse-ps", type=float, default=450.0)
    parser.add_argument("--goal-ps", type=float, help="the project's own goal for the narrowest pulse, reported only")
    parser.add_argument("--goal-corner", default="slow", help="the corner that the goal applies to")
    parser.add_argument("--clocks-sdc", default=str(grade.TABLE.parent / "tic_top" / "clocks.sdc"),
                        help="the top's clock constraints, compared with the periods before any run")
    parser.add_argument("--out", default="build/checks/mode_switch")
    grade.add_arguments(parser)
    args = parser.parse_args()
    sys.stdout.reconfigure(line_buffering=True)

    # PERIODS
    try:
        args.periods_used = grade.used_periods(args)
    except (OSError, ValueError) as error:
        print(f"FAIL mode_switch: no periods for grade {args.grade} ({error})")
        return 2
    try:
        grade.require_match("mode_switch", args.periods_used, args.clocks_sdc, args.grade_table, args.grade)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1
    print(f"grade {args.grade}: clk_a {args.periods_used['clk_a']:g} ps and clk_b {args.periods_used['clk_b']:g} ps, "
          f"equal to {args.clocks_sdc}")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    corners = []
    try:
        modules = read_netlist(args.netlist)
        kinds = {level: "netlist" if level in modules else "RTL" for level in (TOP, LANE)}
        if kinds[TOP] == "RTL" and kinds[LANE] == "netlist":
            raise NetlistError("a lane netlist needs the top's netlist too")
        top_probe = mux_probe(modules, TOP) if kinds[TOP] == "netlist" else "u_clk_mux.clk_out"
        lane_probe = mux_probe(modules, LANE) if kinds[LANE] == "netlist" else "u_clk_mux.clk_out"
        bench = out / "mode_switch_tb.sv"
        write_bench(bench, top_probe, lane_probe)
        if args.corner:
            if kinds[LANE] != "netlist":
                raise NetlistError("timed runs need the netlists of both levels")
            lanes = sorted(i.name for i in modules[TOP].instances if i.cell == LANE)
            if len(lanes) != MUXES - 1:
                raise NetlistError(f"the top's netlist has {len(lanes)} lanes, not {MUXES - 1}")
            for text in args.corner:
                corners.append(prepare_corner(text, out, lanes))
            models = cell_models(out / "cells", register_delay=None)
        else:
            models = cell_models(out.parent / "cells")
    except (OSError, NetlistError, SimError, SdfError, StopIteration) as error:
        print(f"FAIL mode_switch: cannot prepare the runs ({error})")
        return 2

    selected = [(n, *RUNS[n]) for n in (args.runs if args.runs else range(len(RUNS)))]
    scenarios = sorted({run[2] for run in selected})
    print(f"simulator: {simulator_name(args.simulator)}, the top's {kinds[TOP]} with the lanes' {kinds[LANE]}, "
          + ("kit cell models timed from SDF" if corners else "kit cell models without timing"))
    print(f"runs: {len(selected)} of {len(RUNS)} ({', '.join(map(str, (r[0] for r in selected)))}), scenarios: "
          + "; ".join(f"{SCENARIOS[s]} ({sum(1 for r in selected if r[2] == s)})" for s in scenarios))
    for corner in corners:
        counts = corner["counts"]
        print(f"{corner['name']}: {corner['delays']} delays of {corner['top_sdf']} and {corner['lane_sdf']}")
        print(f"  top SDF: {counts['lane_cells']} lane cells of the lanes' Liberty view left out "
              f"({counts['lane_entries']} entries), {counts['boundary_wires']} wires into lane ports moved onto "
              f"{counts['inner_wires']} loads inside the lanes, {counts['unloaded']} ports without a load")

    # Longest scenario first, so that the pool does not end on one long run.
    jobs = [(corner, run) for corner in (corners or [None]) for run in selected]
    jobs.sort(key=lambda job: {2: 0, 0: 1, 1: 2}[job[1][2]])
    started = time.monotonic()
    try:
        with ThreadPoolExecutor(max_workers=args.jobs) as pool:
            results = list(pool.map(lambda job: run_one(args, bench, models, job[0], *job[1]), jobs))
    except SimError as error:
        print(f"FAIL mode_switch: {error}")
        return 2

    limit = args.min_pulse_ps / 1000.0
    failed = []
    worst = None
    bars = []
    for corner in (corners or [None]):
        mine = [r for (c, _), r in zip(jobs, results) if c is corner]
        corner_failed, narrowest = judge_corner(args, corner, mine, limit)
        name = corner["name"] if corner else ""
        failed += [f"{name} {n}".strip() for n in corner_failed]
        pulses = [(width, mux, phase) for mux, (high, low, _) in enumerate(narrowest) if high is not None
                  for width, phase in ((high, "high"), (low, "low"))]
        if not pulses:
            continue
        width, mux, phase = min(pulses)
        worst = width if worst is None else min(worst, width)
        where = f"{'top' if mux == 0 else f'u_lane{mux - 1}'} {phase}"
        label = name or "zero delay"
        bars.append(f"{'PASS' if width >= limit else 'FAIL'} {label}: narrowest pulse {width * 1000:.1f} ps "
                    f"({where}), the specification's limit {args.min_pulse_ps:g} ps")
        if args.goal_ps is not None and name == args.goal_corner:
            bars.append(f"GOAL {'PASS' if width * 1000 >= args.goal_ps else 'MISS'} {label}: narrowest pulse "
                        f"{width * 1000:.1f} ps, the project's goal {args.goal_ps:g} ps at grade {args.grade}")
    print()
    for line in bars:
        print(line)
    wall = time.monotonic() - started
    count = f"{len(corners)} corners x {len(selected)} runs" if corners else f"{len(selected)} runs"
    if failed:
        print(f"FAIL mode_switch: {len(failed)} of {len(results)} runs failed (runs {', '.join(failed)}), "
              f"{wall:.0f} s")
        return 1
    print(f"PASS mode_switch: {count} at grade {args.grade}, every pulse at the nine mux outputs at least "
          f"{worst * 1000:.1f} ps (limit {args.min_pulse_ps:g} ps), {wall:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
