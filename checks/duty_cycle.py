#!/usr/bin/env python3
import argparse
import re
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import grade
from flat_timing import add_session_arguments, kit_liberty, run_timer

HERE = Path(__file__).resolve().parent
CLOCKS = ("clk_a", "clk_b")
CORNER_NAME = {"slow": "SS", "fast": "FF"}
# stage, start point, end point
STAGES = [("top tree", "port", "lane_pin"), ("lane feed", "lane_pin", "gate_clk"),
          ("gate", "gate_clk", "gclk"), ("join", "gclk", "join")]
TOP_STAGES = [("top tree", "port", "gate_clk")] + STAGES[2:]
FIGURES = {"section", "time_unit_ps", "clock", "missing_clock", "enable", "point", "arrival", "missing_pin",
           "disabled_arc", "missing_path", "split_path", "unannotated"}
CLOCKED = re.compile(r"^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$")
UNCLOCKED = re.compile(r"^r (\S+):(\S+) f (\S+):(\S+)$")


class Session:
    def __init__(self, corner, code, lines, log, paths):
        self.corner, self.code, self.log, self.paths = corner, code, log, paths
        self.faults = []
        self.values = {}
        for line in lines:
            word, name, text = (line.split(" ", 2) + ["", ""])[:3]
            if word != "FIGURE" or name not in FIGURES or not text:
                self.faults.append(f"unparsed line '{line}'")
                continue
            self.values.setdefault(name, []).append(text)
        self.clocks = {}
        self.periods = {}
        self.points = {}
        self.arrivals = {}
        self.enables = {}

    def fail(self, text):
        self.faults.append(text)


def run_session(args, corner, out_dir):
    figures = out_dir / f"{corner}.figures"
    log = out_dir / f"{corner}.log"
    paths = out_dir / f"{corner}.paths"
    liberty = kit_liberty(corner, args.flavours) + [Path(p) for p in args.macro_liberty]
    env = {"DUTY_TOP": args.top, "DUTY_LANES": " ".join(f"u_lane{k}" for k in range(args.lanes)),
           "DUTY_MUX_SCOPE": args.mux_scope, "DUTY_LIBERTY": " ".join(str(p) for p in liberty),
           "DUTY_TOP_NETLIST": args.top_netlist, "DUTY_LANE_NETLIST": args.lane_netlist,
           "DUTY_TOP_SPEF": args.top_spef, "DUTY_LANE_SPEF": args.lane_spef, "DUTY_SDC": args.sdc,
           "DUTY_FIGURES": str(figures), "DUTY_PATHS": str(paths), "GRADE": args.grade}
    code, lines = run_timer(args, "duty_cycle.tcl", env, figures, log)
    session = Session(corner, code, lines, log, paths)
    session.used = args.periods_used
    return session


# READING
def read_session(session, muxes):
    sections = session.values.get("section", [])
    missing = [s for s in ("parasitics", "constraints", "arrivals", "end") if s not in sections]
    if session.code != 0 or missing:
        part = f"without its {', '.join(missing)} figures" if missing else "after its figures"
        session.fail(f"the timer ended with {session.code} {part}, see {session.log}")

    try:
        scale = float(session.values["time_unit_ps"][0])
    except (KeyError, ValueError):
        session.fail("no time unit")
        scale = None

    for text in session.values.get("missing_clock", []):
        session.fail(f"no clock {text} in the constraints")
    for text in session.values.get("clock", []):
        fields = text.split()
        try:
            name, period, fall = fields[0], float(fields[1]), float(fields[2])
        except (IndexError, ValueError):
            session.fail(f"clock line '{text}'")
            continue
        if abs(fall - period / 2) > 0.01:
            session.fail(f"{name} falls at {fall:.2f} ps, not at half its period of {period:.2f} ps")
        # The falling edge, rounded to the arrivals' 0.01 ps
        session.clocks[name] = round(fall, 2)
        session.periods[name] = period
    for name, period in session.periods.items():
        if scale is not None and name in session.used and abs(period * scale - session.used[name]) > 0.01:
            session.fail(f"the constraints create {name} at {period * scale:g} ps, the check uses "
                         f"{session.used[name]:g} ps")

    for name, text in (("missing_pin", "no pin"), ("missing_path", "no clock path to the gate"),
                       ("split_path", "the edges take different paths to the gate"),
                       ("disabled_arc", "a clock arc is disabled"),
                       ("unannotated", "no parasitics on the clock path")):
        for value in session.values.get(name, []):
            session.fail(f"{text}: {value}")

    for text in session.values.get("enable", []):
        fields = text.split()
        if len(fields) != 5 or any(v not in ("0", "1", "X", "none") for v in fields[3:]):
            session.fail(f"enable line '{text}'")
            continue
        clock, mux, gate, enable, test = fields
        session.enables[(clock, mux)] = (enable, test)
        if enable == "none" or test == "none":
            session.fail(f"{gate} has no ENA or SE pin")
        elif enable != "X":
            session.fail(f"the ENA of {gate} is held at {enable}, which stops its clock arc")

    for text in session.values.get("point", []):
        fields = text.split()
        if len(fields) != 4:
            session.fail(f"point line '{text}'")
            continue
        session.points[tuple(fields[:3])] = fields[3]

    lines = {}
    for text in session.values.get("arrival", []):
        fields = text.split(" ", 3)
        if len(fields) != 4:
            session.fail(f"arrival line '{text}'")
            continue
        lines.setdefault(tuple(fields[:3]), []).append(fields[3].strip())

    if scale is None:
        return
    broken = {tuple(text.split()[:2]) for name in ("missing_pin", "missing_path")
              for text in session.values.get(name, [])}
    for clock in CLOCKS:
        half = session.clocks.get(clock)
        for mux in muxes:
            points = ["port", "gate_clk", "gclk", "join"] + ([] if mux == "top" else ["lane_pin"])
            for point in points:
                key = (clock, mux, point)
                pin = session.points.get(key)
                if pin is None:
                    if (clock, mux) not in broken:
                        session.fail(f"no arrivals reported for {clock} at the {point} of {mux}")
                    continue
                value = read_arrival(session, clock, pin, lines.get(key, []), scale, half)
                if value is not None:
                    session.arrivals[key] = value


def read_arrival(session, clock, pin, lines, scale, half):
    """Late rise and fall arrival of the clock at the pin, each from its own edge at the port."""
    edges = {}
    for line in lines:
        match = CLOCKED.match(line)
        if match:
            name, edge = match.group(1), match.group(2)
            if (name, edge) in edges:
                session.fail(f"{name} {edge} given twice at {pin}")
            edges[(name, edge)] = match.groups()[2:]
        elif not UNCLOCKED.match(line):
            session.fail(f"unparsed arrival at {pin}: '{line}'")
            return None
    rise, fall = edges.get((clock, "^")), edges.get((clock, "v"))
    if rise is None or fall is None:
        session.fail(f"no arrival of {clock} at {pin}")
        return None
    if rise[1] == "---" or fall[3] == "---" or rise[3] != "---" or fall[1] != "---":
        session.fail(f"{clock} reaches {pin} inverted or through a non-unate arc")
        return None
    try:
        rise_time, fall_time = round(float(rise[1]) * scale, 2), round(float(fall[3]) * scale, 2)
    except ValueError:
        session.fail(f"no number in the arrival of {clock} at {pin}")
        return None
    if half is None:
        session.fail(f"no waveform for {clock}")
        return None
    return rise_time, fall_time - half


# TABLES
def stage_rows(session, clock, mux):
    """Rows of stage, rise, fall and distortion, then the total, or None where a point is missing."""
    stages = TOP_STAGES if mux == "top" else STAGES
    start = session.arrivals.get((clock, mux, "port"))
    if start is None:
        return None
    rows = [("port", start[0], start[1], None)]
    total = 0.0
    for stage, first, last in stages:
        before, after = session.arrivals.get((clock, mux, first)), session.arrivals.get((clock, mux, last))
        if before is None or after is None:
            return None
        distortion = (after[1] - after[0]) - (before[1] - before[0])
        total += distortion
        rows.append((stage, after[0], after[1], distortion))
    return rows, total


def show(value):
    return "-" if value is None else f"{value:+.1f}"


def report(session, muxes):
    corner = f"{session.corner} ({CORNER_NAME.get(session.corner, session.corner)})"
    print()
    print(f"{corner}: late arrivals in ps, the rise from the rising edge at the port and the fall from the "
          f"falling edge; distortion is the change of fall minus rise over the stage, so a positive figure "
          f"widens the high phase")
    print(f"{'clock':6} {'mux':8} {'stage':10} {'rise':>8} {'fall':>8} {'distortion':>11}")
    summary = []
    for clock in CLOCKS:
        half = session.clocks[clock]
        for mux in muxes:
            measured = stage_rows(session, clock, mux)
            if measured is None:
                continue
            rows, total = measured
            for stage, rise, fall, distortion in rows:
                shown = "" if distortion is None else show(distortion)
                print(f"{clock:6} {mux:8} {stage:10} {rise:8.1f} {fall:8.1f} {shown:>11}")
            narrowest = half - abs(total)
            phase = "low" if total > 0 else "high"
            print(f"{clock:6} {mux:8} {'total':10} {'':8} {'':8} {total:+11.1f}   narrowest {narrowest:.1f} ({phase})")
            summary.append((clock, mux, {r[0]: r[3] for r in rows}, total, narrowest, phase))

    print()
    print(f"{corner}: distortion by stage (ps)")
    print(f"{'clock':6} {'mux':8} {'top tree':>9} {'lane feed':>10} {'gate':>7} {'join':>7} {'total':>7} "
          f"{'narrowest':>10}")
    for clock, mux, stages, total, narrowest, phase in summary:
        print(f"{clock:6} {mux:8} {show(stages.get('top tree')):>9} {show(stages.get('lane feed')):>10} "
              f"{show(stages.get('gate')):>7} {show(stages.get('join')):>7} {total:+7.1f} {narrowest:7.1f} {phase}")
    worst = {}
    for clock, mux, _, _, narrowest, phase in summary:
        if clock not in worst or narrowest < worst[clock][0]:
            worst[clock] = (narrowest, mux, phase)
    print(f"{corner}: narrowest phase over the {len(muxes)} muxes: "
          + "; ".join(f"{clock} {n:.1f} ps ({phase}) at {mux}" for clock, (n, mux, phase) in worst.items()))
    print(f"{corner}: clock paths to each gate, both edges, in {session.paths}")
    return [(n, clock, mux, phase, session.corner) for clock, (n, mux, phase) in worst.items()]


def main():
    parser = argparse.ArgumentParser()
    add_session_arguments(parser, "build/checks/duty_cycle")
    parser.add_argument("--sdc", default=str(HERE / "duty_cycle.sdc"))
    parser.add_argument("--clocks-sdc", help="the top's clock constraints, compared with the periods before timing")
    grade.add_arguments(parser)
    args = parser.parse_args()

    out_dir = Path(args.out)
    out_dir.mkdir(parents=True, exist_ok=True)
    inputs = [args.top_netlist, args.lane_netlist, args.top_spef, args.lane_spef, args.sdc] + args.macro_liberty
    inputs += [str(p) for c in args.corners for p in kit_liberty(c, args.flavours)]
    inputs += [args.grade_table] + ([args.clocks_sdc] if args.clocks_sdc else [])
    missing = [p for p in inputs if not Path(p).is_file()]
    if missing:
        print(f"FAIL duty_cycle: missing inputs: {', '.join(missing)}")
        return 2

    # PERIODS
    # Both the report's own constraints and the top's must create the
    # periods in use, before any timer runs.
    try:
        args.periods_used = grade.used_periods(args)
    except (OSError, ValueError) as error:
        print(f"FAIL duty_cycle: no periods for grade {args.grade} ({error})")
        return 2
    for sdc in [args.sdc] + ([args.clocks_sdc] if args.clocks_sdc else []):
        try:
            grade.require_match("duty_cycle", args.periods_used, sdc, args.grade_table, args.grade)
        except ValueError as error:
            print(f"FAIL {error}")
            return 1

    muxes = ["top"] + [f"u_lane{k}" for k in range(args.lanes)]
    print(f"duty cycle of clk_a and clk_b at the {len(muxes)} clock muxes of {args.top}")
    print(f"grade {args.grade}: clk_a {args.periods_used['clk_a']:g} ps and clk_b {args.periods_used['clk_b']:g} ps, "
          f"equal to {' and '.join([args.sdc] + ([args.clocks_sdc] if args.clocks_sdc else []))}")
    print(f"parasitics: {args.top}, {args.top_source}; lane, {args.lane_source}, read into each of "
          f"{args.lanes} lanes")
    if len(args.corners) > 1:
        print("note: the kit has one set of RC rules, so every corner uses the same parasitics")
    print(f"constraints: {args.sdc}, both clocks propagated from their ports behind the modes' driving cell, "
          f"whose own delay counts in the top tree, with no case analysis and no derate")

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        sessions = list(pool.map(lambda corner: run_session(args, corner, out_dir), args.corners))

    failed = []
    worst = []
    for session in sessions:
        read_session(session, muxes)
        if session.faults:
            for fault in session.faults[:20]:
                print(f"FAIL duty_cycle {session.corner}: {fault}")
            if len(session.faults) > 20:
                print(f"FAIL duty_cycle {session.corner}: {len(session.faults) - 20} more faults, see {session.log}")
            failed.append(session.corner)
            continue
        gates = len(session.enables)
        tied = sum(1 for _, test in session.enables.values() if test == "0")
        lane_pins = sorted({session.points[(c, m, "lane_pin")].split("/", 1)[1]
                            for c in CLOCKS for m in muxes if m != "top"})
        print()
        print(f"{session.corner}: ENA is left free at all {gates} gates, SE is held low at {tied} of them, and "
              f"no clock arc of a gate or join is disabled, so the gates' conditional arcs carry both edges "
              f"to GCLK (the falling edge takes the later of the CLK-to-GCLK fall arcs for ENA and for !ENA)")
        print(f"{session.corner}: each lane's clock pin is timed at its first load inside the lane "
              f"({', '.join(lane_pins)}), since the timer keeps no arrival on a hierarchical pin")
        worst += report(session, muxes)

    print()
    if failed:
        print(f"FAIL duty_cycle: {', '.join(failed)} could not be measured")
        return 1
    narrowest, clock, mux, phase, corner = min(worst)
    print(f"duty_cycle: measured at {', '.join(args.corners)} at grade {args.grade}; narrowest phase "
          f"{narrowest:.1f} ps ({clock} {phase} at {mux}, {corner})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
