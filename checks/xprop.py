#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from gatesim import SimError, cell_models, cpu_list, simulate, simulator_name

HERE = Path(__file__).resolve().parent
OUTPUTS = ["cor_valid", "cfg_ack", "scan_out", "cor_data", "cfg_rdata"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--files", nargs="+", required=True, help="netlists of the top and lane, and macro models")
    parser.add_argument("--simulator", default="")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--cpus", help="CPUs that the simulation may use, as 0-3")
    parser.add_argument("--out", default="build/checks/xprop")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    try:
        models = cell_models(out.parent / "cells")
        code, text = simulate(args.simulator, "xprop_tb", models + args.files + [HERE / "xprop_tb.sv"],
                              out / "xprop.log", args.timeout, cpu_list(args.cpus))
    except (OSError, SimError) as error:
        print(f"FAIL xprop: {error}")
        return 2
    print(f"simulator: {simulator_name(args.simulator)}, four states, every register unknown at the start, "
          f"log {out / 'xprop.log'}")

    release = re.search(r"^XPROP release cycle (\d+) of clk_a at ([\d.]+) ns, end cycle (\d+)", text, re.MULTILINE)
    last = dict(re.findall(r"^XPROP output (\w+) last unknown at cycle (\d+)", text, re.MULTILINE))
    if code != 0 or release is None or "XPROP done" not in text or set(last) != set(OUTPUTS):
        print(f"FAIL xprop: the simulation ended with {code} and reported {len(last)} of {len(OUTPUTS)} outputs")
        return 2
    for line in re.findall(r"^XPROP access .*$", text, re.MULTILINE):
        print(line.replace("XPROP ", ""))

    release_cycle = int(release.group(1))
    end_cycle = int(release.group(3))
    print(f"both resets released at cycle {release_cycle} of clk_a ({release.group(2)} ns), run to cycle {end_cycle}")
    failed = []
    for name in OUTPUTS:
        known = int(last[name]) + 1
        ok = known <= release_cycle
        if known > end_cycle:
            print(f"FAIL {name}: still unknown at cycle {end_cycle}")
        else:
            print(f"{'PASS' if ok else 'FAIL'} {name}: known from cycle {known}"
                  + ("" if ok else f", {known - release_cycle} cycles after the resets ended"))
        if not ok:
            failed.append(name)
    if failed:
        print(f"FAIL xprop: {', '.join(failed)} unknown after reset")
        return 1
    print(f"PASS xprop: every watched output is known by the end of reset, cycle {release_cycle}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
