#!/usr/bin/env python3
import argparse
import math
import os
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import grade
from spare_list import SpareListError, held_uses, judge_use, other_fix_notes, read_spares, read_used, tie_cells

HERE = Path(__file__).resolve().parent
CORNER_LETTER = {"slow": "SS", "typical": "TT", "fast": "FF"}
CORE_CLOCK = {"func_a": "clk_a", "func_b": "clk_b"}
MUX_SIDE = {"func_a": "a", "func_b": "b"}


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


def add_session_arguments(parser, out):
    """Arguments of a timer session on both levels, shared with the duty-cycle report."""
    parser.add_argument("--top", default="tic_top")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--lane-netlist", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--lane-spef", required=True)
    parser.add_argument("--top-source", default="extracted parasitics", help="where the top's parasitics come from")
    parser.add_argument("--lane-source", default="extracted parasitics", help="where the lane's parasitics come from")
    parser.add_argument("--macro-liberty", nargs="*", default=[])
    parser.add_argument("--flavours", nargs="*", default=["R", "L", "SL"])
    parser.add_argument("--corners", nargs="*", default=["slow", "fast"])
    parser.add_argument("--lanes", type=int, default=8)
    parser.add_argument("--mux-scope", default="u_clk_mux", help="instance name of every core clock mux")
    parser.add_argument("--timer", default="sta -no_init -exit")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--out", default=out)


def run_timer(args, script, env, figures, log):
    """Exit code of the timer on the script, or why it did not run, and the figure lines it wrote."""
    if figures.exists():
        figures.unlink()
    command = args.timer.split() + [str(HERE / script)]
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, env={**os.environ, **env}, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=args.timeout, stdin=subprocess.DEVNULL)
        code = result.returncode
    except subprocess.TimeoutExpired:
        code = f"a time-out after {args.timeout} s"
    except OSError as error:
        code = f"no timer ({error})"
    return code, figures.read_text().splitlines() if figures.exists() else []


def run_session(args, mode, corner, out_dir):
    figures = out_dir / f"{mode}_{corner}.figures"
    log = out_dir / f"{mode}_{corner}.log"
    liberty = kit_liberty(corner, args.flavours) + [Path(p) for p in args.macro_liberty]
    env = dict(FLAT_MODE=mode, FLAT_CORNER=corner, FLAT_TOP=args.top,
               FLAT_LANES=" ".join(f"u_lane{k}" for k in range(args.lanes)),
               FLAT_LIBERTY=" ".join(str(p) for p in liberty),
               FLAT_TOP_NETLIST=args.top_netlist, FLAT_LANE_NETLIST=args.lane_netlist,
               FLAT_TOP_SPEF=args.top_spef_fast if corner == "fast" and args.top_spef_fast else args.top_spef,
               FLAT_LANE_SPEF=args.lane_spef_fast if corner == "fast" and args.lane_spef_fast else args.lane_spef,
               FLAT_SDC=str(Path(args.sdc_dir) / f"{mode}.sdc"),
               FLAT_CLOCK_TREE="1" if args.clock_tree else "0",
               FLAT_CORE_CLOCK=CORE_CLOCK.get(mode, ""), FLAT_MUX_SIDE=MUX_SIDE.get(mode, ""),
               FLAT_PORT_CLOCK=args.port_clock, FLAT_MUX_SCOPE=args.mux_scope,
               FLAT_SPARES=str(args.spare_names) if args.spare_names else "",
               GRADE=args.grade,
               FLAT_FIGURES=str(figures))
    code, lines = run_timer(args, "flat_timing.tcl", env, figures, log)
    values = {}
    unparsed = []
    for line in lines:
        word, name, text = (line.split(" ", 2) + ["", ""])[:3]
        if word != "FIGURE" or not name or not text:
            unparsed.append(line)
            continue
        values.setdefault(name, []).append(text)
    return Session(mode, corner, code, values, unparsed, log)


class Session:
    def __init__(self, mode, corner, code, values, unparsed, log):
        self.mode, self.corner, self.code, self.log = mode, corner, code, log
        self.values = values
        self.unparsed = unparsed + [f"FIGURE unparsed_line {v}" for v in values.get("unparsed_line", [])]
        self.label = f"{mode}/{corner}"
        self.failed = []
        self.figures = {}

    def fail(self, item, text):
        print(f"FAIL flat_timing {self.label} {item}: {text}")
        self.failed.append(f"{self.label} {item}")

    def judge(self, item, value, limit, where):
        verdict = "PASS" if value <= limit else "FAIL"
        print(f"{verdict} flat_timing {self.label} {item}: {value:.1f} ps{where} (at most {limit:g})")
        if verdict == "FAIL":
            self.failed.append(f"{self.label} {item}")

    def number(self, name):
        text = self.values[name][0]
        try:
            value = float(text)
        except ValueError:
            raise Unmeasured(f"{name} is '{text}'")
        if not math.isfinite(value):
            raise Unmeasured(f"{name} is {text}")
        return value


class Unmeasured(Exception):
    pass


def parse_arrivals(session):
    arrivals = {}
    for text in session.values.get("arrival", []):
        fields = text.split()
        if len(fields) != 6 or "/" not in fields[0]:
            raise Unmeasured(f"arrival line '{text}'")
        role, group = fields[0].split("/", 1)
        if (role, group) in arrivals:
            raise Unmeasured(f"arrival of {fields[0]} given twice")
        try:
            arrivals[(role, group)] = (int(fields[1]), float(fields[2]), float(fields[3]), fields[4], fields[5])
        except ValueError:
            raise Unmeasured(f"arrival line '{text}'")
    return arrivals


def check_slack(session):
    setup, setup_tns = session.number("setup_wns_ps"), session.number("setup_tns_ps")
    hold, hold_tns = session.number("hold_wns_ps"), session.number("hold_tns_ps")
    session.figures.update(setup=setup, hold=hold)
    print(f"{session.label}: setup WNS {setup:+.1f} ps (TNS {setup_tns:.1f}), "
          f"hold WNS {hold:+.1f} ps (TNS {hold_tns:.1f})")
    for kind, slack in (("setup", setup), ("hold", hold)):
        paths = []
        for text in session.values.get(f"{kind}_worst_path", []):
            value, _, path = text.partition(" ")
            try:
                paths.append((float(value), path))
            except ValueError:
                raise Unmeasured(f"{kind} path '{text}'")
        if not paths:
            raise Unmeasured(f"no {kind} path is named")
        worst = min(paths)
        print(f"{session.label} worst {kind} path: {worst[0]:+.1f} ps {worst[1]}")
        if slack < 0:
            session.fail(kind, f"worst slack {slack:.1f} ps, {worst[1]}")


class FlatSpares:
    """Every listed spare under its name in the flat design: the top's as listed, the lane's in each lane.

    Each spare knows its group's tie cell and the rows of the used lists
    whose fix the layout holds.
    """

    def __init__(self, args):
        self.spares = {}
        self.tie = {}    # spare -> its group's tie cell
        self.members = {}    # tie cell -> the cells of its group
        self.held = {}
        self.notes = []
        levels = [("", args.spares, args.used)]
        levels += [(f"u_lane{lane}/", args.lane_spares, args.lane_used) for lane in range(args.lanes)]
        for prefix, lists, used in levels:
            if not lists:
                if used:
                    raise SpareListError(f"{' '.join(used)} needs the spare lists of its level")
                continue
            rows = read_spares(lists)
            ties = tie_cells(rows)
            listed = {spare.instance for spare in rows}
            uses = read_used(used) if used else []
            unknown = [use for use in uses if use.instance not in listed]
            if unknown:
                raise SpareListError(f"{unknown[0].source}: {unknown[0].instance} is no spare of "
                                     f"{' '.join(lists)}")
            held, other = held_uses(uses, args.fix)
            if prefix in ("", "u_lane0/"):
                self.notes += other_fix_notes(other)
            for spare in rows:
                name = prefix + spare.instance
                self.spares[name] = spare
                tie = prefix + ties[spare.group] if spare.group in ties else None
                self.tie[name] = tie
                self.members.setdefault(tie, set()).add(name)
                if spare.instance in held:
                    self.held[name] = held[spare.instance]

    def __bool__(self):
        return bool(self.spares)

    def unused_flop(self, name):
        return name in self.spares and self.spares[name].flop and name not in self.held

    def reasons(self, name, pins):
        """Why a spare is in use: an input not driven by its group's tie cell, or an output with loads."""
        tie = self.tie[name]
        why = []
        for pin, direction, info in pins:
            others = [] if info == "-" else info.split(",")
            if direction == "input":
                if tie is None or len(others) != 1 or others[0].rpartition("/")[0] != tie:
                    why.append(f"{pin} driven by {' and '.join(others) or 'nothing'}")
                continue
            if name == tie:
                others = [load for load in others if load.rpartition("/")[0] not in self.members[tie]]
            if others:
                why.append(f"{pin} drives {', '.join(others[:2])}")
        return why


def check_spares(session, flat):
    """Every listed spare found as listed and tied unless a held fix uses it, no unused spare flop
    clocked, and every used one clocked."""
    spares = flat.spares
    found = {}
    for text in session.values.get("spare", []):
        fields = text.split()
        if len(fields) != 3 or fields[0] in found:
            raise Unmeasured(f"spare line '{text}'")
        found[fields[0]] = fields[1:]
    pins = {}
    for text in session.values.get("spare_pin", []):
        fields = text.split()
        if len(fields) != 4 or fields[0] not in spares or fields[2] not in ("input", "output", "tristate", "bidirect"):
            raise Unmeasured(f"spare pin line '{text}'")
        pins.setdefault(fields[0], []).append(fields[1:])
    unreported = [name for name in spares if name not in found]
    if unreported:
        raise Unmeasured(f"{len(unreported)} listed spares without a spare line, such as {unreported[0]}")
    if len(found) != len(spares):
        raise Unmeasured(f"{len(found) - len(spares)} spare lines of spares not listed")
    present = [name for name, (cell, _) in found.items() if cell != "-"]
    pinless = [name for name in present if name not in pins]
    if pinless:
        raise Unmeasured(f"{len(pinless)} spares without pin lines, such as {pinless[0]}")
    absent = [name for name, (cell, _) in found.items() if cell == "-"]
    changed = [f"{name} is a {cell}, listed as {spares[name].cell}" for name, (cell, _) in found.items()
               if cell != "-" and cell != spares[name].cell]
    clocked = [f"{name} ({clocks.replace(',', ', ')})" for name, (cell, clocks) in found.items()
               if flat.unused_flop(name) and clocks != "-"]
    unlisted, still_tied = judge_use(present, flat.held, lambda name: flat.reasons(name, pins[name]))
    used_flops = [name for name in flat.held if spares[name].flop]
    unclocked = [name for name in used_flops if found[name][1] == "-"]
    flops = sum(1 for name in spares if flat.unused_flop(name))
    if absent:
        session.fail("spares", f"{len(absent)} listed spares are not in the design, such as {absent[0]}")
    if changed:
        session.fail("spares", f"{len(changed)} listed spares differ from the list, such as {changed[0]}")
    if clocked:
        session.fail("spares", f"{len(clocked)} listed spare flops see a clock, such as {clocked[0]}")
    if unlisted:
        session.fail("spares", f"{len(unlisted)} spares in use are not listed as used, such as {unlisted[0]}")
    if still_tied:
        session.fail("spares", f"{len(still_tied)} spares listed as used are still tied, such as {still_tied[0]}")
    if unclocked:
        session.fail("spares", f"{len(unclocked)} used spare flops see no clock, such as {unclocked[0]} "
                               f"(fix {flat.held[unclocked[0]].fix})")
    for name in sorted(used_flops):
        if name not in unclocked:
            print(f"{session.label}: used spare flop {name}, clocked by {found[name][1].replace(',', ', ')}, "
                  f"judged as a register (fix {flat.held[name].fix})")
    if not (absent or changed or clocked or unlisted or still_tied or unclocked):
        used = (f", {len(flat.held)} used spares in use, {len(used_flops)} of them flops with a clock"
                if flat.held else "")
        print(f"PASS flat_timing {session.label} spares: {len(spares)} listed spares found as listed, "
              f"{flops} spare flops without a clock{used}")


def check_clock(session, args, spares):
    lanes = [f"u_lane{k}" for k in range(args.lanes)]
    clock = CORE_CLOCK[session.mode]
    unclocked = []
    excluded = 0
    for text in session.values.get("unclocked_pin", []):
        instance = text.split(" (", 1)[0].rpartition("/")[0]
        if spares.unused_flop(instance):
            excluded += 1
        else:
            unclocked.append(text)
    counts = {role: int(session.number(f"{role}_flops")) for role in ("core", "mux", "port", "other_side")}
    print(f"{session.label} {clock}: {counts['core']} core flops, {counts['mux']} flops of the muxes' "
          f"side {MUX_SIDE[session.mode].upper()}, {counts['port']} on {args.port_clock} "
          f"(not judged), {counts['other_side']} on the muxes' other side (not judged)"
          + (f", {excluded} listed spare flops without a clock (excluded)" if spares else "")
          + (f", {len(spares.held)} used spares judged as the design's own cells" if spares.held else ""))
    if unclocked:
        session.fail("clock", f"{len(unclocked)} flops not reached by {clock} alone, such as {unclocked[0]}")
    if counts["core"] == 0:
        session.fail("clock", f"no flop is reached by {clock}")
        return

    arrivals = parse_arrivals(session)
    core = {group: entry for (role, group), entry in arrivals.items() if role == "core"}
    absent = [g for g in ["top"] + lanes if g not in core]
    if absent:
        session.fail("clock", f"no clocked flops in {', '.join(absent)}")
        return

    # Insertion delay over every flop the clock reaches
    entries = list(arrivals.values())
    latest = max(entries, key=lambda e: e[2])
    earliest = min(entries, key=lambda e: e[1])
    session.figures.update(insertion_max=latest[2], insertion_min=earliest[1])
    session.judge("insertion", latest[2], args.insertion_ps, f" at {latest[4]}")
    print(f"{session.label} smallest insertion: {earliest[1]:.1f} ps at {earliest[3]}")

    # Skew per lane and across the boundary
    _, top_low, top_high, _, _ = core["top"]
    print(f"{'group':8} {'flops':>6} {'earliest':>9} {'latest':>9} {'skew':>7} {'to top':>7}  (ps)")
    print(f"{'top':8} {core['top'][0]:6d} {top_low:9.1f} {top_high:9.1f} {top_high - top_low:7.1f}")
    lane_skew, cross_skew = [], []
    for lane in lanes:
        count, low, high, _, _ = core[lane]
        cross = max(top_high - low, high - top_low)
        lane_skew.append((high - low, lane))
        cross_skew.append((cross, lane))
        print(f"{lane:8} {count:6d} {low:9.1f} {high:9.1f} {high - low:7.1f} {cross:7.1f}")
    spread = max(e[2] for e in core.values()) - min(e[1] for e in core.values())
    print(f"{session.label} spread over every core flop: {spread:.1f} ps")
    worst_lane, worst_cross = max(lane_skew), max(cross_skew)
    session.figures.update(lane_skew=worst_lane[0], cross_skew=worst_cross[0])
    session.judge("lane skew", worst_lane[0], args.lane_skew_ps, f", worst in {worst_lane[1]}")
    session.judge("top to lane skew", worst_cross[0], args.top_lane_skew_ps, f", worst in {worst_cross[1]}")


def check_periods(session, used):
    created = {}
    for text in session.values.get("period", []):
        clock, _, value = text.partition(" ")
        if clock not in grade.CORE_CLOCKS or clock in created:
            raise Unmeasured(f"period line '{text}'")
        try:
            created[clock] = None if value == "none" else float(value)
        except ValueError:
            raise Unmeasured(f"period line '{text}'")
    faults = grade.created_faults(used, created)
    if faults:
        session.fail("periods", "; ".join(faults))
    else:
        print(f"{session.label}: the constraints create clk_a at {created['clk_a']:g} ps and clk_b at "
              f"{created['clk_b']:g} ps, the periods in use")


def check_session(session, args, spares):
    core_mode = session.mode in CORE_CLOCK
    sections = ["parasitics", "slack"] + (["clock"] if core_mode else []) + (["spares"] if spares else []) + ["end"]
    missing = [s for s in sections if s not in session.values.get("section", [])]
    if session.code != 0 or missing:
        part = f"without its {', '.join(missing)} figures" if missing else "after its figures"
        session.fail("session", f"the timer ended with {session.code} {part}, see {session.log}")
    if session.unparsed:
        session.fail("figures", f"{len(session.unparsed)} unparsed lines, such as '{session.unparsed[0]}'")
    if session.failed:
        return

    # A session timed at other periods than the check's fails, and its
    # figures are still shown.
    try:
        check_periods(session, args.periods_used)
    except Unmeasured as error:
        session.fail("periods", f"cannot be read, {error}")

    try:
        loaded = session.values.get("unannotated_loaded", []) + session.values.get("partially_unannotated_loaded", [])
        if loaded:
            session.fail("parasitics", f"{len(loaded)} drivers with loads but no parasitics, such as {loaded[0]}")
        if spares:
            check_spares(session, spares)
        check_slack(session)
        if not core_mode:
            return
        if not args.clock_tree:
            session.fail("clock", "skew and insertion delay need the clock trees")
            return
        check_clock(session, args, spares)
    except (Unmeasured, KeyError) as error:
        session.fail("figures", f"cannot be measured, {error}")


def show(value, signed=False):
    if value is None:
        return "-"
    return f"{value:+.1f}" if signed else f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser()
    add_session_arguments(parser, "build/checks/flat_timing")
    parser.add_argument("--top-spef-fast")
    parser.add_argument("--lane-spef-fast")
    parser.add_argument("--clock-tree", action="store_true", help="the layouts have their clock trees")
    parser.add_argument("--sdc-dir", required=True)
    parser.add_argument("--modes", nargs="*", default=["func_a", "func_b", "shift"])
    parser.add_argument("--port-clock", default="cfg_clk", help="the register port's clock, whose flops are not judged")
    parser.add_argument("--lane-skew-ps", type=float, default=80.0)
    parser.add_argument("--top-lane-skew-ps", type=float, default=100.0)
    parser.add_argument("--insertion-ps", type=float, default=595.0)
    parser.add_argument("--spares", nargs="+", help="the top's spare lists, whose flops have no clock")
    parser.add_argument("--lane-spares", nargs="+", help="the lane's spare lists, applied to every lane")
    parser.add_argument("--used", nargs="+", help="the top's lists of used spares")
    parser.add_argument("--lane-used", nargs="+", help="the lane's lists of used spares, applied to every lane")
    parser.add_argument("--fix", action="append", default=[], help="a fix that the layouts hold")
    parser.add_argument("--clocks-sdc", help="the level's clock constraints, compared with the periods before timing")
    grade.add_arguments(parser)
    args = parser.parse_args()

    out_dir = Path(args.out)
    out_dir.mkdir(parents=True, exist_ok=True)
    inputs = [args.top_netlist, args.lane_netlist, args.top_spef, args.lane_spef] + args.macro_liberty
    inputs += [p for p in (args.top_spef_fast, args.lane_spef_fast) if p]
    inputs += [str(Path(args.sdc_dir) / f"{m}.sdc") for m in args.modes]
    inputs += [str(p) for c in args.corners for p in kit_liberty(c, args.flavours)]
    inputs += [args.grade_table] + ([args.clocks_sdc] if args.clocks_sdc else [])
    missing = [p for p in inputs if not Path(p).is_file()]
    if missing:
        print(f"FAIL flat_timing: missing inputs: {', '.join(missing)}")
        return 2

    # PERIODS
    try:
        args.periods_used = grade.used_periods(args)
    except (OSError, ValueError) as error:
        print(f"FAIL flat_timing: no periods for grade {args.grade} ({error})")
        return 2
    periods = f"clk_a {args.periods_used['clk_a']:g} ps and clk_b {args.periods_used['clk_b']:g} ps"
    if args.clocks_sdc:
        try:
            grade.require_match("flat_timing", args.periods_used, args.clocks_sdc, args.grade_table, args.grade)
        except ValueError as error:
            print(f"FAIL {error}")
            return 1
        print(f"grade {args.grade}: {periods}, equal to {args.clocks_sdc}")
    else:
        print(f"grade {args.grade}: {periods}")

    try:
        spares = FlatSpares(args)
    except (OSError, SpareListError) as error:
        print(f"FAIL flat_timing: cannot read the spare lists ({error})")
        return 2
    args.spare_names = out_dir / "spares.txt" if spares else None
    if spares:
        args.spare_names.write_text("".join(f"{name}\n" for name in spares.spares))

    tree = "with clock trees" if args.clock_tree else "without clock trees (ideal clocks)"
    print(f"flat timing of {args.top} with {args.lanes} lanes linked in, {tree}")
    print(f"parasitics: {args.top}, {args.top_source}; lane, {args.lane_source}")
    if not (args.top_spef_fast or args.lane_spef_fast) and "fast" in args.corners:
        print("note: the kit has one set of RC rules, so both corners use the same parasitics")
    if spares:
        lists = " ".join((args.spares or []) + [f"{path} (in each lane)" for path in args.lane_spares or []])
        print(f"spares: {len(spares.spares)} listed in {lists}, "
              f"{sum(1 for spare in spares.spares.values() if spare.flop)} of them flops")
        if args.used or args.lane_used:
            lists = " ".join((args.used or []) + [f"{path} (in each lane)" for path in args.lane_used or []])
            fixes = ", ".join(args.fix) if args.fix else "none"
            print(f"used spares: {len(spares.held)} in use by the fixes that the layouts hold ({fixes}), "
                  f"from {lists}")
        for line in spares.notes:
            print(line)
    if args.macro_liberty:
        names = ", ".join(Path(p).name for p in args.macro_liberty)
        print(f"note: the SRAMs have one Liberty view ({names}), which serves at every corner, "
              f"so paths into and out of them are estimates")
    print("note: clock figures are late arrivals of the rising edge with the 5% derate, "
          "from the mode's clock port to each flop's clock pin")

    sessions = [(m, c) for m in args.modes for c in args.corners]
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda s: run_session(args, s[0], s[1], out_dir), sessions))

    failed = []
    for session in results:
        print()
        check_session(session, args, spares)
        failed += session.failed

    # SUMMARY
    print()
    print(f"{'mode':8} {'corner':6} {'lane skew':>10} {'top-lane':>9} {'ins. max':>9} {'ins. min':>9} "
          f"{'setup WNS':>10} {'hold WNS':>9}  (ps)")
    for session in results:
        f = session.figures
        print(f"{session.mode:8} {session.corner:6} {show(f.get('lane_skew')):>10} {show(f.get('cross_skew')):>9} "
              f"{show(f.get('insertion_max')):>9} {show(f.get('insertion_min')):>9} "
              f"{show(f.get('setup'), True):>10} {show(f.get('hold'), True):>9}")
    for mode in args.modes:
        mine = [s.figures for s in results if s.mode == mode]
        worst = []
        for key, pick, name in (("lane_skew", max, "lane skew"), ("cross_skew", max, "top-lane skew"),
                                ("insertion_max", max, "insertion"), ("setup", min, "setup WNS"),
                                ("hold", min, "hold WNS")):
            found = [f[key] for f in mine if key in f]
            if found and len(found) == len(mine):
                worst.append(f"{name} {show(pick(found), key in ('setup', 'hold'))}")
        if worst:
            print(f"worst of {mode} over {', '.join(args.corners)}: {', '.join(worst)} ps")

    estimated = "estimated" in args.top_source + args.lane_source
    note = " (parasitics partly estimated from placement)" if estimated else ""
    if failed:
        print(f"FAIL flat_timing{note}: {len(failed)} items failed at grade {args.grade}: {', '.join(failed)}")
        return 1
    sessions = f"{len(results)} session" + ("s" if len(results) != 1 else "")
    print(f"PASS flat_timing{note}: {sessions} met every limit at grade {args.grade}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
