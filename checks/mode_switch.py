#!/usr/bin/env python3
import argparse
import re
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from gatesim import SimError, cell_models, cpu_list, simulate, simulator_name
from netlist import NetlistError, read_netlist

HERE = Path(__file__).resolve().parent
MUX_JOIN = re.compile(r"(^|[./])u_clk_mux[./]u_join$")

# phase of clk_b against clk_a (ns), scenario, reset delay after the first mux stops (ns)
RUNS = [(phase, 0, 0.0) for phase in (0.0, 0.11, 0.26, 0.42, 0.5, 0.61, 0.77, 0.88, 1.02, 1.13)]
RUNS += [(0.05, 1, 0.2), (0.3, 1, 0.7), (0.42, 1, 1.1), (0.69, 1, 1.7), (0.88, 1, 2.3), (1.2, 1, 3.4)]
RUNS += [(0.17, 2, 0.4), (0.47, 2, 0.9), (0.61, 2, 1.6), (0.93, 2, 2.2), (1.13, 2, 3.1), (0.02, 2, 4.4)]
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


def run_one(args, bench, models, number, phase, scenario, reset_at):
    out = Path(args.out)
    wrapper = out / f"run{number}.sv"
    wrapper.write_text(
        "`timescale 1ns/1ps\n"
        f"module mode_switch_run{number};\n"
        f"  mode_switch_tb #(.PHASE_B({phase}), .PHASE_CFG({3.0 + 1.7 * number:.1f}), .SCENARIO({scenario}),\n"
        f"                   .RESET_AT({reset_at}), .SEED({number + 1})) tb ();\n"
        "endmodule\n")
    files = models + args.models + args.netlist + args.rtl + [bench, wrapper]
    code, text = simulate(args.simulator, f"mode_switch_run{number}", files, out / f"run{number}.log", args.timeout,
                          cpu_list(args.cpus))
    pulses = {}
    for line in text.splitlines():
        match = re.match(r"PULSE mux (\d+) edges (\d+) min_high ([\d.e+]+) min_low ([\d.e+]+) short (\d+) "
                         r"period ([\d.]+)", line)
        if match:
            pulses[int(match.group(1))] = (int(match.group(2)), float(match.group(3)), float(match.group(4)),
                                           int(match.group(5)), float(match.group(6)))
    failures = [line for line in text.splitlines() if line.startswith("SWITCH FAIL")]
    done = re.search(r"^SWITCH done, (\d+) failures", text, re.MULTILINE)
    return number, phase, scenario, reset_at, code, pulses, failures, done is not None, out / f"run{number}.log"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", nargs="*", default=[], help="netlists of the top and the lane")
    parser.add_argument("--rtl", nargs="*", default=[], help="RTL of the levels that no netlist gives")
    parser.add_argument("--models", nargs="*", default=[], help="models of the macros")
    parser.add_argument("--simulator", default="")
    parser.add_argument("--runs", type=int, nargs="*", help="numbers of the runs to make, all by default")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--cpus", help="CPUs that the simulations may use, as 0-3")
    parser.add_argument("--min-pulse-ps", type=float, default=450.0)
    parser.add_argument("--out", default="build/checks/mode_switch")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    try:
        modules = read_netlist(args.netlist)
        kinds = {level: "netlist" if level in modules else "RTL" for level in ("tic_top", "tic_lane")}
        if kinds["tic_top"] == "RTL" and kinds["tic_lane"] == "netlist":
            raise NetlistError("a lane netlist needs the top's netlist too")
        top_probe = mux_probe(modules, "tic_top") if kinds["tic_top"] == "netlist" else "u_clk_mux.clk_out"
        lane_probe = mux_probe(modules, "tic_lane") if kinds["tic_lane"] == "netlist" else "u_clk_mux.clk_out"
        bench = out / "mode_switch_tb.sv"
        write_bench(bench, top_probe, lane_probe)
        models = cell_models(out.parent / "cells")
    except (OSError, NetlistError, SimError, StopIteration) as error:
        print(f"FAIL mode_switch: cannot prepare the runs ({error})")
        return 2

    print(f"simulator: {simulator_name(args.simulator)}, the top's {kinds['tic_top']} with the lanes' "
          f"{kinds['tic_lane']}, kit cell models without timing")
    selected = [(n, *RUNS[n]) for n in (args.runs if args.runs else range(len(RUNS)))]
    try:
        with ThreadPoolExecutor(max_workers=args.jobs) as pool:
            results = list(pool.map(lambda r: run_one(args, bench, models, *r), selected))
    except SimError as error:
        print(f"FAIL mode_switch: {error}")
        return 2

    limit = args.min_pulse_ps / 1000.0
    failed = []
    narrowest = None
    for number, phase, scenario, reset_at, code, pulses, failures, done, log in results:
        label = f"run {number} ({SCENARIOS[scenario]}, clk_b {phase:.2f} ns after clk_a"
        label += f", reset {reset_at:.1f} ns after the first mux stopped)" if scenario else ")"
        if code not in (0, 1) or not done or len(pulses) != 9:
            print(f"FAIL {label}: the simulation ended with {code} and reported {len(pulses)} of 9 muxes, see {log}")
            failed.append(number)
            continue
        high = min(p[1] for p in pulses.values())
        low = min(p[2] for p in pulses.values())
        edges = min(p[0] for p in pulses.values())
        short = sum(p[3] for p in pulses.values())
        ok = not failures and code == 0 and high >= limit and low >= limit and edges > 0
        run_narrowest = min(high, low)
        narrowest = run_narrowest if narrowest is None else min(narrowest, run_narrowest)
        print(f"{'PASS' if ok else 'FAIL'} {label}: narrowest high {high * 1000:.0f} ps, low {low * 1000:.0f} ps, "
              f"{short} pulses under {args.min_pulse_ps:g} ps")
        for line in failures[:5]:
            print(f"  {line}")
        if not ok:
            failed.append(number)

    if failed:
        print(f"FAIL mode_switch: {len(failed)} of {len(results)} runs failed (runs {', '.join(map(str, failed))})")
        return 1
    print(f"PASS mode_switch: {len(results)} runs, every pulse at the nine mux outputs at least "
          f"{narrowest * 1000:.0f} ps (limit {args.min_pulse_ps:g} ps)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
