#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

from gatesim import SimError, cell_models, cpu_list, simulate, simulator_name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="the top's design description, which names its bench")
    parser.add_argument("--files", nargs="+", required=True, help="netlists of the top and lane, and macro models")
    parser.add_argument("--run", default="workload", help="part of the name of the bench's run")
    parser.add_argument("--expect", type=int, default=13)
    parser.add_argument("--max", type=int, default=17)
    parser.add_argument("--simulator", default="")
    parser.add_argument("--timeout", type=int, default=7200)
    parser.add_argument("--cpus", help="CPUs that the simulation may use, as 0-3")
    parser.add_argument("--out", default="build/checks/latency")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    try:
        design = json.loads(Path(args.design).read_text())
        bench = design["bench"]
        runs = [r for r in bench["plusargs"] if args.run in r]
        if not runs:
            raise ValueError(f"the bench has no run with '{args.run}' in its plusargs")
        period = design["clocks"][0]["period_ns"]
        plusargs = runs[0].split() + [f"+period_ns={period:g}"]
        root = Path.cwd()
        # The bench declares the SRAM models' package itself, so the checks'
        # own copy stays out, and the simulation refuses a second one.
        files = cell_models(out.parent / "cells") + args.files + [root / f for f in bench["files"]]
        code, text = simulate(args.simulator, bench["top"], files, out / "latency.log", args.timeout,
                              cpu_list(args.cpus), plusargs, cwd=root)
    except (OSError, KeyError, ValueError, SimError) as error:
        print(f"FAIL latency: {error}")
        return 2
    print(f"simulator: {simulator_name(args.simulator)}, bench {bench['top']} {' '.join(plusargs)} on "
          f"{', '.join(str(f) for f in args.files)}, log {out / 'latency.log'}")

    figures = re.findall(r"^FIGURE latency_cycles (\d+)", text, re.MULTILINE)
    passed = re.search(r"^BENCH PASS$", text, re.MULTILINE) and not re.search(r"^BENCH FAIL", text, re.MULTILINE)
    for line in re.findall(r"^BENCH FAIL.*$", text, re.MULTILINE)[:5]:
        print(line)
    if not figures:
        print(f"FAIL latency: the run ended with {code} and printed no latency")
        return 2
    latency = int(figures[-1])
    if not passed:
        print(f"FAIL latency: the run printed {latency} cycles but failed, so the figure is not trusted")
        return 1
    ok = latency == args.expect and latency <= args.max
    print(f"{'PASS' if ok else 'FAIL'} latency: {latency} cycles from input port to output port on the netlist "
          f"(the specification's {args.expect}, at most {args.max})")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
