#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

HERE = Path(__file__).resolve().parent
CORNER_LETTER = {"slow": "SS", "typical": "TT", "fast": "FF"}
CORE_CLOCK = {"func_a": "clk_a", "func_b": "clk_b"}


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


def run_session(args, mode, corner, out_dir):
    figures = out_dir / f"{mode}_{corner}.figures"
    log = out_dir / f"{mode}_{corner}.log"
    liberty = kit_liberty(corner, args.flavours) + [Path(p) for p in args.macro_liberty]
    env = dict(os.environ,
               FLAT_MODE=mode, FLAT_CORNER=corner, FLAT_TOP=args.top,
               FLAT_LANES=" ".join(f"u_lane{k}" for k in range(args.lanes)),
               FLAT_LIBERTY=" ".join(str(p) for p in liberty),
               FLAT_TOP_NETLIST=args.top_netlist, FLAT_LANE_NETLIST=args.lane_netlist,
               FLAT_TOP_SPEF=args.top_spef_fast if corner == "fast" and args.top_spef_fast else args.top_spef,
               FLAT_LANE_SPEF=args.lane_spef_fast if corner == "fast" and args.lane_spef_fast else args.lane_spef,
               FLAT_SDC=str(Path(args.sdc_dir) / f"{mode}.sdc"),
               FLAT_CLOCK_TREE="1" if args.clock_tree else "0",
               FLAT_CORE_CLOCK=CORE_CLOCK.get(mode, ""),
               FLAT_FIGURES=str(figures))
    if figures.exists():
        figures.unlink()
    command = args.timer.split() + [str(HERE / "flat_timing.tcl")]
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, env=env, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=args.timeout, stdin=subprocess.DEVNULL)
        code = result.returncode
    except subprocess.TimeoutExpired:
        code = "time-out"
    values = {}
    if figures.exists():
        for line in figures.read_text().splitlines():
            word, name, *rest = line.split(" ", 2) + [""]
            if word == "FIGURE":
                values.setdefault(name, []).append(rest[0])
    return mode, corner, code, values, log


def number(values, name):
    return float(values[name][0])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="tic_top")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--lane-netlist", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--lane-spef", required=True)
    parser.add_argument("--top-spef-fast")
    parser.add_argument("--lane-spef-fast")
    parser.add_argument("--top-source", default="extracted parasitics", help="where the top's parasitics come from")
    parser.add_argument("--lane-source", default="extracted parasitics", help="where the lane's parasitics come from")
    parser.add_argument("--clock-tree", action="store_true", help="the layouts have their clock trees")
    parser.add_argument("--sdc-dir", required=True)
    parser.add_argument("--macro-liberty", nargs="*", default=[])
    parser.add_argument("--flavours", nargs="*", default=["R", "L", "SL"])
    parser.add_argument("--modes", nargs="*", default=["func_a", "func_b", "shift"])
    parser.add_argument("--corners", nargs="*", default=["slow", "fast"])
    parser.add_argument("--lanes", type=int, default=8)
    parser.add_argument("--lane-skew-ps", type=float, default=80.0)
    parser.add_argument("--top-lane-skew-ps", type=float, default=100.0)
    parser.add_argument("--insertion-ps", type=float, default=595.0)
    parser.add_argument("--timer", default="sta -no_init -exit")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--out", default="build/checks/flat_timing")
    args = parser.parse_args()

    out_dir = Path(args.out)
    out_dir.mkdir(parents=True, exist_ok=True)
    inputs = [args.top_netlist, args.lane_netlist, args.top_spef, args.lane_spef] + args.macro_liberty
    inputs += [str(Path(args.sdc_dir) / f"{m}.sdc") for m in args.modes]
    missing = [p for p in inputs if not Path(p).is_file()]
    if missing:
        print(f"FAIL flat_timing: missing inputs: {', '.join(missing)}")
        return 2

    tree = "with clock trees" if args.clock_tree else "without clock trees (ideal clocks)"
    print(f"flat timing of {args.top} with {args.lanes} lanes linked in, {tree}")
    print(f"parasitics: {args.top}, {args.top_source}; lane, {args.lane_source}")
    if len({args.top_spef_fast, args.lane_spef_fast} - {None}) == 0 and "fast" in args.corners:
        print("note: one parasitics file per level serves both corners")

    sessions = [(m, c) for m in args.modes for c in args.corners]
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda s: run_session(args, s[0], s[1], out_dir), sessions))

    failed = []
    print(f"{'mode':8} {'corner':6} {'setup WNS':>10} {'TNS':>12} {'hold WNS':>10} {'TNS':>12}  (ps)")
    for mode, corner, code, values, log in results:
        label = f"{mode}/{corner}"
        needed = ["setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps"]
        if mode in CORE_CLOCK:
            needed += ["insertion_ps", "clock_flops"]
        if code != 0 or any(n not in values for n in needed):
            print(f"FAIL flat_timing {label}: the session ended with {code} before its figures, see {log}")
            failed.append(label)
            continue
        setup, setup_tns = number(values, "setup_wns_ps"), number(values, "setup_tns_ps")
        hold, hold_tns = number(values, "hold_wns_ps"), number(values, "hold_tns_ps")
        print(f"{mode:8} {corner:6} {setup:10.1f} {setup_tns:12.1f} {hold:10.1f} {hold_tns:12.1f}")
        for kind, slack in (("setup", setup), ("hold", hold)):
            if slack < 0:
                path = values.get(f"{kind}_worst_path", ["?"])[0]
                print(f"FAIL flat_timing {label} {kind}: worst slack {slack:.1f} ps, {path}")
                failed.append(f"{label} {kind}")
        if mode not in CORE_CLOCK:
            continue
        if not args.clock_tree:
            print(f"FAIL flat_timing {label} clock: skew and insertion delay need the clock trees")
            failed.append(f"{label} clock")
            continue

        unclocked = values.get("unclocked_pin", [])
        if unclocked or number(values, "clock_flops") == 0:
            print(f"FAIL flat_timing {label} clock: {len(unclocked)} flops without a clock arrival, "
                  f"such as {unclocked[0] if unclocked else 'none found'}")
            failed.append(f"{label} clock")
        insertion = number(values, "insertion_ps")
        verdict = "PASS" if insertion <= args.insertion_ps else "FAIL"
        print(f"{verdict} flat_timing {label} insertion: {insertion:.1f} ps at "
              f"{values['insertion_pin'][0]} (at most {args.insertion_ps:g})")
        if verdict == "FAIL":
            failed.append(f"{label} insertion")

        arrivals = {}
        for name, text in values.items():
            if name.startswith("arrival_") and name.endswith("_ps"):
                low, high = (float(v) for v in text[0].split())
                arrivals[name[len("arrival_"):-len("_ps")]] = (low, high)
        lanes = [g for g in arrivals if g != "top"]
        if "top" not in arrivals or len(lanes) != args.lanes:
            print(f"FAIL flat_timing {label} skew: flops found in top and {len(lanes)} of {args.lanes} lanes")
            failed.append(f"{label} skew")
            continue
        lane_skew = max((arrivals[g][1] - arrivals[g][0], g) for g in lanes)
        top_low, top_high = arrivals["top"]
        cross = max((max(top_high - arrivals[g][0], arrivals[g][1] - top_low), g) for g in lanes)
        lane_low = min(arrivals[g][0] for g in lanes)
        lane_high = max(arrivals[g][1] for g in lanes)
        print(f"clock arrival at {values['clock_flops'][0]} flops: top {top_low:.1f} to {top_high:.1f} ps, "
              f"lanes {lane_low:.1f} to {lane_high:.1f} ps")
        for item, (skew, group), limit in (("lane skew", lane_skew, args.lane_skew_ps),
                                           ("top to lane skew", cross, args.top_lane_skew_ps)):
            verdict = "PASS" if skew <= limit else "FAIL"
            print(f"{verdict} flat_timing {label} {item}: {skew:.1f} ps, worst in {group} (at most {limit:g})")
            if verdict == "FAIL":
                failed.append(f"{label} {item}")

    estimated = "estimated" in args.top_source + args.lane_source
    note = " (parasitics partly estimated from placement)" if estimated else ""
    if failed:
        print(f"FAIL flat_timing{note}: {len(failed)} items failed: {', '.join(failed)}")
        return 1
    print(f"PASS flat_timing{note}: {len(results)} sessions met every limit")
    return 0


if __name__ == "__main__":
    sys.exit(main())
