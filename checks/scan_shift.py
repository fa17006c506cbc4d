#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from gatesim import (SCAN_PACKAGE, SimError, cell_models, cpu_list, shift_access_summary, shift_accesses,
                     simulate, simulator_name)
from netlist import NetlistError, numbered, read_netlist

PATTERN_BITS = 96
PERIOD_NS = 10.0


def read_chains(path):
    """Chain order file: chain, position, instance and inversions ahead of its scan input."""
    chains = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 4:
            raise ValueError(f"{path}:{number}: expected 'chain position instance inversions'")
        chain, position, name, inversions = int(words[0]), int(words[1]), words[2].replace("\\", ""), int(words[3])
        entries = chains.setdefault(chain, [])
        if position != len(entries):
            raise ValueError(f"{path}:{number}: chain {chain} position {position} out of order")
        entries.append((name, inversions))
    if not chains:
        raise ValueError(f"{path}: no chain")
    return chains


def cell_of(modules, top):
    return {instance.name: instance.cell for instance in modules[top].instances}


def shift_delay(cells):
    """Scan clock cycles from a bit at scan_in to the same bit at scan_out.

    Times count in half cycles: scan_in changes at a falling edge and
    scan_out is sampled just before a rising edge, and each flop takes the
    bit at the first edge of its kind after the flop ahead of it did.
    """
    start = -1
    time = start
    for cell in cells:
        falling = cell.startswith("SDFL")
        time += 1
        if (time % 2 == 1) != falling:
            time += 1
    sample = time + 1 if time % 2 == 0 else time
    sample += (sample % 2)
    return (sample - start - 1) // 2


def chain_cells(chains, cells, label):
    result = {}
    for chain, entries in chains.items():
        found = []
        for name, _ in entries:
            if name not in cells:
                raise ValueError(f"{label} chain {chain}: {name} is not in the netlist")
            if not cells[name].startswith("SDF"):
                raise ValueError(f"{label} chain {chain}: {name} is a {cells[name]}, not a scan flop")
            found.append(cells[name])
        result[chain] = found
    return result


def port_declarations(module):
    lines = []
    for port in module.ports:
        direction, msb, lsb = module.directions[port]
        width = f"[{msb}:{lsb}] " if msb is not None else ""
        kind = "logic" if direction == "input" else "wire"
        lines.append(f"  {kind} {width}{port};")
    return lines


BENCH = """`timescale 1ns/1ps
module scan_shift_tb;
{ports}

  localparam int CHAINS = {chains};
  localparam int CYCLES = {cycles};
  localparam int DELAY [CHAINS] = '{{{delays}}};
  localparam bit INVERT [CHAINS] = '{{{inverts}}};

  {top} dut (
{connections}
  );

  always @(scan_en) tic_tb_scan_pkg::scan_en = scan_en;

  bit      pattern [CHAINS][CYCLES];
  int      errors [CHAINS];
  int      unknown [CHAINS];
  int      first_error [CHAINS];
  bit [31:0] state = 32'h1234_5678;

  function automatic bit next_bit();
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state[0];
  endfunction

  initial begin
{holds}
    for (int c = 0; c < CHAINS; c++) begin
      errors[c] = 0;
      unknown[c] = 0;
      first_error[c] = -1;
      for (int k = 0; k < CYCLES; k++) pattern[c][k] = next_bit();
    end
    scan_clk = 1'b0;
    #({half});
    for (int k = 0; k < CYCLES; k++) begin
      for (int c = 0; c < CHAINS; c++) scan_in[c] = pattern[c][k];
      #({half});
      scan_clk = 1'b1;
      #({half});
      scan_clk = 1'b0;
    end
  end

  // Sampled just before each rising edge, once the falling edge has settled.
  initial begin
    #({period} - 1.0);
    for (int j = 0; j < CYCLES; j++) begin
      if (tic_tb_scan_pkg::scan_en !== scan_en) begin
        $display("SHIFT the SRAM models see scan_en %b, the bench drives %b", tic_tb_scan_pkg::scan_en, scan_en);
      end
      for (int c = 0; c < CHAINS; c++) begin
        if (j >= DELAY[c] && j - DELAY[c] < CYCLES - DELAY[c]) begin
          if (scan_out[c] !== 1'b0 && scan_out[c] !== 1'b1) begin
            unknown[c]++;
            if (first_error[c] < 0) first_error[c] = j - DELAY[c];
          end else if (scan_out[c] !== (pattern[c][j - DELAY[c]] ^ INVERT[c])) begin
            errors[c]++;
            if (first_error[c] < 0) first_error[c] = j - DELAY[c];
          end
        end
      end
      #({period});
    end
    for (int c = 0; c < CHAINS; c++) begin
      $display("SHIFT chain %0d delay %0d bits %0d wrong %0d unknown %0d first %0d",
               c, DELAY[c], CYCLES - DELAY[c], errors[c], unknown[c], first_error[c]);
    end
    $display("SHIFT done");
    $finish;
  end
endmodule
"""


def write_bench(path, module, delays, inverts, holds):
    connections = ",\n".join(f"    .{p}({p})" for p in module.ports)
    hold_lines = []
    for port in module.ports:
        direction, _, _ = module.directions[port]
        if direction != "input" or port in ("scan_in", "scan_clk"):
            continue
        hold_lines.append(f"    {port} = '{holds.get(port, 0)};")
    cycles = max(delays) + PATTERN_BITS
    text = BENCH.format(ports="\n".join(port_declarations(module)), chains=len(delays), cycles=cycles,
                        delays=", ".join(map(str, delays)), inverts=", ".join(map(str, inverts)),
                        top=module.name, connections=connections, holds="\n".join(hold_lines),
                        half=PERIOD_NS / 2, period=PERIOD_NS)
    Path(path).write_text(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", nargs="+", required=True, help="the level's stitched netlist, then its blocks'")
    parser.add_argument("--chains", required=True, help="the level's chain order file")
    parser.add_argument("--block", help="hardened block that the chains pass, as MODULE")
    parser.add_argument("--block-chains", help="the block's chain order file")
    parser.add_argument("--block-of-chain", default="u_lane{n//2}:{n%2}",
                        help="instance and chain of the block that chain n passes")
    parser.add_argument("--models", nargs="*", default=[], help="models of the macros")
    parser.add_argument("--hold", nargs=2, action="append", default=[], metavar=("PORT", "VALUE"))
    parser.add_argument("--simulator", default="")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--cpus", help="CPUs that the simulations may use, as 0-3")
    parser.add_argument("--out", default="build/checks/scan")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    label = f"scan_shift {args.top}"
    try:
        modules = read_netlist(args.netlist)
        if args.top not in modules:
            raise NetlistError(f"module {args.top} is not in the netlists")
        chains = read_chains(args.chains)
        cells = chain_cells(chains, cell_of(modules, args.top), args.top)
        block_cells = {}
        if args.block:
            if args.block not in modules:
                raise NetlistError(f"module {args.block} is not in the netlists")
            block_cells = chain_cells(read_chains(args.block_chains), cell_of(modules, args.block), args.block)
    except (OSError, ValueError, NetlistError, StopIteration) as error:
        print(f"FAIL {label}: cannot read the inputs ({error})")
        return 2

    delays = []
    inverts = []
    lengths = []
    for chain in sorted(chains):
        path = list(cells[chain])
        inversions = chains[chain][-1][1] + 1
        if args.block:
            instance, block_chain = numbered(args.block_of_chain, chain).split(":")
            block_chain = int(block_chain)
            if block_chain not in block_cells:
                print(f"FAIL {label}: chain {chain} passes {instance} chain {block_chain}, which it does not have")
                return 2
            path += block_cells[block_chain]
            inversions += len(block_cells[block_chain])
        lengths.append(len(path))
        delays.append(shift_delay(path))
        inverts.append(inversions % 2)

    module = modules[args.top]
    for port in ("scan_in", "scan_out", "scan_clk", "scan_en", "test_mode"):
        if port not in module.directions:
            print(f"FAIL {label}: the netlist has no port {port}")
            return 2
    holds = {"test_mode": 1, "scan_en": 1, "rst_n": 1, "cfg_rst_n": 1}
    holds.update({port: int(value) for port, value in args.hold})
    bench = out / "scan_shift_tb.sv"
    write_bench(bench, module, delays, inverts, holds)

    try:
        models = cell_models(out.parent / "cells")
        code, text = simulate(args.simulator, "scan_shift_tb",
                              [SCAN_PACKAGE] + models + args.models + args.netlist + [bench],
                              out / "scan_shift.log", args.timeout, cpu_list(args.cpus))
    except SimError as error:
        print(f"FAIL {label}: {error}")
        return 2
    print(f"simulator: {simulator_name(args.simulator)}, kit cell models without timing, log {out / 'scan_shift.log'}")

    results = {}
    for line in text.splitlines():
        match = re.match(r"SHIFT chain (\d+) delay (\d+) bits (\d+) wrong (\d+) unknown (\d+) first (-?\d+)", line)
        if match:
            results[int(match.group(1))] = [int(v) for v in match.groups()[1:]]
    accesses = shift_accesses(text)
    unseen = re.search(r"^SHIFT the SRAM models see .*$", text, re.MULTILINE)
    if "SHIFT done" not in text or len(results) != len(chains) or (code != 0 and not accesses):
        print(f"FAIL {label}: the simulation ended with {code} and reported {len(results)} of {len(chains)} chains")
        return 2
    if unseen:
        print(f"FAIL {label}: {unseen.group().removeprefix('SHIFT ')}")
        return 2

    failed = 0
    for chain in sorted(chains):
        delay, bits, wrong, unknown, first = results[chain]
        ok = wrong == 0 and unknown == 0
        failed += not ok
        polarity = "inverted" if inverts[chain] else "true"
        print(f"{'PASS' if ok else 'FAIL'} chain {chain}: {lengths[chain]} flops, {bits} bits out {polarity} "
              f"after {delay} cycles, {wrong} wrong, {unknown} unknown"
              + (f", first at bit {first}" if not ok else ""))
    if accesses:
        print(f"FAIL {label}: {shift_access_summary(accesses)}")
    if failed:
        print(f"FAIL {label}: {failed} of {len(chains)} chains lose the pattern")
    if failed or accesses:
        return 1
    print(f"PASS {label}: {len(chains)} chains of {min(lengths)} to {max(lengths)} flops shift "
          f"{PATTERN_BITS} bits intact")
    return 0


if __name__ == "__main__":
    sys.exit(main())
