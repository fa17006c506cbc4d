#!/usr/bin/env python3
import argparse
import re
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from gatesim import (SCAN_PACKAGE, SimError, cell_models, cpu_list, shift_access_summary, shift_accesses,
                     simulate, simulator_name)

HERE = Path(__file__).resolve().parent
OUTPUTS = ["cor_valid", "cfg_ack", "scan_out", "cor_data", "cfg_rdata"]


# First rising edge of cfg_clk, ns. The port's clock mux starts from unknown
# flops and takes a few of its edges before the port's registers see a clock,
# so the phase decides whether they do so within the reset.
PHASES = [0.5, 3.0, 7.5, 12.0, 16.5, 19.9]


def run_phase(args, models, number, phase):
    out = Path(args.out)
    wrapper = out / f"run{number}.sv"
    wrapper.write_text("`timescale 1ns/1ps\n"
                       f"module xprop_run{number};\n"
                       f"  xprop_tb #(.PHASE_CFG({phase})) tb ();\n"
                       "endmodule\n")
    code, text = simulate(args.simulator, f"xprop_run{number}",
                          [SCAN_PACKAGE] + models + args.files + [HERE / "xprop_tb.sv", wrapper],
                          out / f"run{number}.log", args.timeout, cpu_list(args.cpus))
    release = re.search(r"^XPROP release cycle (\d+) of clk_a at ([\d.]+) ns, end cycle (\d+)", text, re.MULTILINE)
    last = {name: int(cycle) for name, cycle in
            re.findall(r"^XPROP output (\w+) last unknown at cycle (\d+)", text, re.MULTILINE)}
    accesses = re.findall(r"^XPROP access (.*)$", text, re.MULTILINE)
    done = "XPROP done" in text
    return phase, code, release, last, accesses, shift_accesses(text), done, out / f"run{number}.log"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--files", nargs="+", required=True, help="netlists of the top and lane, and macro models")
    parser.add_argument("--simulator", default="")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--cpus", help="CPUs that the simulations may use, as 0-3")
    parser.add_argument("--out", default="build/checks/xprop")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    try:
        models = cell_models(out.parent / "cells")
        with ThreadPoolExecutor(max_workers=args.jobs) as pool:
            results = list(pool.map(lambda item: run_phase(args, models, *item), enumerate(PHASES)))
    except (OSError, SimError) as error:
        print(f"FAIL xprop: {error}")
        return 2
    print(f"simulator: {simulator_name(args.simulator)}, four states, every register unknown at the start, "
          f"{len(PHASES)} phases of cfg_clk, logs in {out}")

    worst = {}
    in_shift = []
    for phase, code, release, last, accesses, shift, done, log in results:
        if shift:
            print(f"FAIL xprop: with cfg_clk at {phase} ns, {shift_access_summary(shift)}")
            in_shift.append(phase)
        if (code != 0 and not shift) or release is None or not done or set(last) != set(OUTPUTS):
            print(f"FAIL xprop: the run with cfg_clk at {phase} ns ended with {code} and reported "
                  f"{len(last)} of {len(OUTPUTS)} outputs, see {log}")
            return 2
        release_cycle, end_cycle = int(release.group(1)), int(release.group(3))
        refused = [a for a in accesses if "not acknowledged" in a]
        if refused:
            print(f"note: with cfg_clk at {phase} ns, {len(refused)} accesses after reset had no acknowledge")
        for name in OUTPUTS:
            known = last[name] + 1
            if name not in worst or known > worst[name][0]:
                worst[name] = (known, phase, release_cycle, end_cycle)

    failed = []
    for name in OUTPUTS:
        known, phase, release_cycle, end_cycle = worst[name]
        ok = known <= release_cycle
        where = f"with cfg_clk first rising at {phase} ns"
        if known > end_cycle:
            print(f"FAIL {name}: still unknown at cycle {end_cycle} {where}")
        else:
            print(f"{'PASS' if ok else 'FAIL'} {name}: known from cycle {known} at the latest, {where}"
                  + ("" if ok else f", {known - release_cycle} cycles after the resets ended"))
        if not ok:
            failed.append(name)
    release_cycle = results[0][2].group(1)
    if failed:
        print(f"FAIL xprop: {', '.join(failed)} unknown after reset (both resets end at cycle {release_cycle})")
    if in_shift:
        print(f"FAIL xprop: the SRAM models report accesses during shift in {len(in_shift)} of {len(PHASES)} runs")
    if failed or in_shift:
        return 1
    print(f"PASS xprop: every watched output is known by the end of both resets, cycle {release_cycle} of clk_a")
    return 0


if __name__ == "__main__":
    sys.exit(main())
