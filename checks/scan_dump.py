#!/usr/bin/env python3
import argparse
import re
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from gatesim import (SCAN_PACKAGE, SimError, cell_models, cpu_list, shift_access_summary, shift_accesses,
                     simulate, simulator_name)
from netlist import NetlistError, numbered, read_netlist
from scan_shift import cell_of, chain_cells, read_chains

HERE = Path(__file__).resolve().parent
PLAN_MARK = "  // HALF_PAIR with its probes pair_pointer and held_half here.\n"
MACRO = re.compile(r"^fakeram")
STORE_MACRO = re.compile(r"^fakeram7_128x64$")
# The registers of a capture unit that writes its buffer a pair of words at a
# time: the word pointer and the even word that waits for its partner
PAIR_POINTER = "u_cap.pointer"
HELD_HALF = "u_cap.even_word"
NO_SOURCE = 0xFFFF
SHOWN = 4


class PlanError(Exception):
    pass


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


# SHIFT PLAN
def chain_timing(kinds, first):
    """Where each flop's bit is read out, and which scan_in bit it ends with.

    kinds holds 'R' or 'F' for each flop from scan_in on, and the shift's
    edges alternate from one of kind first. Returns, for each flop, the edge
    before which its bit stands at scan_out, and how many edges before the end
    of a long enough shift the flop's final bit entered at scan_in. A bit
    that is overwritten before the next flop takes it, or two flops that end
    with the same bit, make the state impossible to restore.
    """
    length = len(kinds)
    edges = 2 * length + 4
    values = list(range(length))
    read_at = {}
    for edge in range(edges):
        last = values[-1]
        if last >= 0 and last not in read_at:
            read_at[last] = edge
        kind = first if edge % 2 == 0 else ("F" if first == "R" else "R")
        shifted = [-(edge + 1)] + values[:-1]
        values = [new if own == kind else old for new, old, own in zip(shifted, values, kinds)]
    lost = [flop for flop in range(length) if flop not in read_at]
    if lost:
        raise PlanError(f"flop {lost[0]} is overwritten before its bit reaches scan_out")
    if any(value >= 0 for value in values):
        raise PlanError("the chain does not empty within two edges a flop")
    entered = [edges + value + 1 for value in values]
    if len(set(entered)) != length:
        flop = next(f for f in range(length) if entered.count(entered[f]) > 1)
        raise PlanError(f"flop {flop} ends with the same scan_in bit as another flop")
    return [read_at[flop] for flop in range(length)], entered


def shift_plan(chains):
    """Kind of the first shift edge, shift length in edges, and the feedback of each chain.

    chains maps a chain to its flops' kinds. A shift that starts with a
    rising edge loses the bit of a rising-edge flop followed by a falling-edge
    one, and a shift that starts with a falling edge the reverse, so the
    first start that loses nothing is taken. Every chain shifts by the same
    number of edges, the least that lets each chain read every bit out before
    it must go back in, so a shorter chain takes padding first. A chain's row
    gives, for each edge, the earlier edge whose scan_out bit goes back in,
    or None.
    """
    faults = []
    for first in ("R", "F"):
        timing = {}
        try:
            for kinds in chains.values():
                key = "".join(kinds)
                if key not in timing:
                    timing[key] = chain_timing(kinds, first)
        except PlanError as error:
            chain = next(c for c, kinds in chains.items() if "".join(kinds) == key)
            faults.append(f"from a {'rising' if first == 'R' else 'falling'} edge, chain {chain}: {error}")
            continue
        needed = max(r + e for read_at, entered in timing.values() for r, e in zip(read_at, entered))
        edges = needed + needed % 2
        sources = {}
        for chain, kinds in chains.items():
            read_at, entered = timing["".join(kinds)]
            row = [None] * edges
            for flop in range(len(kinds)):
                row[edges - entered[flop]] = read_at[flop]
            sources[chain] = row
        return first, edges, sources
    raise PlanError("no shift restores the state (" + "; ".join(faults) + ")")


def chain_paths(args, modules):
    """Kinds of the flops along each top chain, and scan_out's inversion against scan_in."""
    chains = read_chains(args.chains)
    if sorted(chains) != list(range(len(chains))):
        raise NetlistError(f"chains are numbered {sorted(chains)}, not from 0 on")
    top_cells = cell_of(modules, args.top)
    cells = chain_cells(chains, top_cells, args.top)
    block_chains = read_chains(args.block_chains)
    block_cells = chain_cells(block_chains, cell_of(modules, args.block), args.block)
    kinds = {}
    inverts = {}
    for chain in sorted(chains):
        instance, block_chain = numbered(args.block_of_chain, chain).split(":")
        block_chain = int(block_chain)
        if top_cells.get(instance) != args.block:
            raise NetlistError(f"chain {chain} passes {instance}, which is not a {args.block} in {args.top}")
        if block_chain not in block_cells:
            raise NetlistError(f"chain {chain} passes {instance} chain {block_chain}, which it does not have")
        path = cells[chain] + block_cells[block_chain]
        kinds[chain] = ["F" if cell.startswith("SDFL") else "R" for cell in path]
        inversions = chains[chain][-1][1] + 1 + block_chains[block_chain][-1][1] + 1
        inverts[chain] = inversions % 2
    return kinds, inverts


def sram_instances(modules, top):
    """The top's SRAM macros as (instance, cell), with at least one store and one capture macro."""
    found = []
    for instance in modules[top].instances:
        if not MACRO.match(instance.cell):
            continue
        if "ce_in" not in instance.pins or "we_in" not in instance.pins:
            raise NetlistError(f"{instance.name} ({instance.cell}) has no ce_in or we_in pin")
        found.append((instance.name, instance.cell))
    stores = sum(1 for _, cell in found if STORE_MACRO.match(cell))
    if stores == 0 or stores == len(found):
        raise NetlistError(f"{top} has {stores} coefficient store and {len(found) - stores} capture macros")
    return found


def register_flops(modules, top, register):
    """The flops of an RTL register by bit, each as (instance, output pin, whether the pin inverts)."""
    pattern = re.compile(re.escape(register) + r"\[(\d+)\](?:\$.*)?")
    bits = {}
    for instance in modules[top].instances:
        match = pattern.fullmatch(instance.name)
        if not match:
            continue
        bit = int(match.group(1))
        if bit in bits:
            raise NetlistError(f"{register}[{bit}] is held by both {bits[bit][0]} and {instance.name}")
        if instance.pins.get("QN"):
            bits[bit] = (instance.name, "QN", True)
        elif instance.pins.get("Q"):
            bits[bit] = (instance.name, "Q", False)
        else:
            raise NetlistError(f"{instance.name} ({instance.cell}) drives neither Q nor QN")
    if not bits:
        raise NetlistError(f"{top} has no flops of {register}")
    if sorted(bits) != list(range(len(bits))):
        raise NetlistError(f"{register} has flops of bits {min(bits)} to {max(bits)}, but only {len(bits)} of them")
    return [bits[bit] for bit in range(len(bits))]


def probe_lines(name, flops):
    lines = [f"  wire [{len(flops) - 1}:0] {name};"]
    for bit, (instance, pin, inverts) in enumerate(flops):
        lines.append(f"  assign {name}[{bit}] = {'~' if inverts else ''}dut.{escaped(instance)}.{pin};")
    return lines


def write_bench(path, plan_path, first, edges, inverts, rams, pair=None):
    """The bench with its plan; pair holds the flops of the pointer and the held half, or None."""
    chains = len(inverts)
    invert_bits = "".join(str(inverts[chain]) for chain in reversed(range(chains)))
    lines = [
        f"  localparam int CHAINS = {chains};",
        f"  localparam bit START_FALLING = 1'b{int(first == 'F')};",
        f"  localparam int SHIFT_EDGES = {edges};",
        f"  localparam bit [CHAINS-1:0] INVERT = {chains}'b{invert_bits};",
        f'  localparam string PLAN_FILE = "{plan_path}";',
        f"  localparam int RAMS = {len(rams)};",
        "  localparam string RAM_NAME [RAMS] = '{" + ", ".join(f'"{name}"' for name, _ in rams) + "};",
        "  localparam bit RAM_STORE [RAMS] = '{"
        + ", ".join("1'b1" if STORE_MACRO.match(cell) else "1'b0" for _, cell in rams) + "};",
        "  wire [RAMS-1:0] ram_ce;",
        "  wire [RAMS-1:0] ram_we;",
    ]
    for index, (name, _) in enumerate(rams):
        lines.append(f"  assign ram_ce[{index}] = dut.{escaped(name)}.ce_in;")
        lines.append(f"  assign ram_we[{index}] = dut.{escaped(name)}.we_in;")
    if pair:
        lines.append("  localparam bit HALF_PAIR = 1'b1;")
        lines += probe_lines("pair_pointer", pair[0]) + probe_lines("held_half", pair[1])
    else:
        lines += ["  localparam bit HALF_PAIR = 1'b0;", "  wire [0:0] pair_pointer = 1'b0;",
                  "  wire [0:0] held_half = 1'b0;"]
    text = (HERE / "scan_dump_tb.sv").read_text()
    if text.count(PLAN_MARK) != 1:
        raise SimError("the bench has no place for its plan")
    Path(path).write_text(text.replace(PLAN_MARK, PLAN_MARK + "\n".join(lines) + "\n"))


def write_plan(path, sources):
    words = []
    for chain in sorted(sources):
        words += [f"{NO_SOURCE if source is None else source:04x}" for source in sources[chain]]
    Path(path).write_text("\n".join(words) + "\n")


# RESULTS
RECORD = re.compile(r"^(COR|CAP|COEF|STORE|REG|HOLD) (\S+) (\S+)(?: (\S+))?$")
RECORD_WORDS = {"COR", "CAP", "COEF", "STORE", "REG", "HOLD", "DUMP", "DUMP_TB", "SHIFT", "PAIR"}
POINT = re.compile(r"^DUMP point cycle (\d+)$")
DONE = re.compile(r"^DUMP_TB done (\d+) cycles$")
ERROR = re.compile(r"^DUMP_TB ERROR at cycle (\d+): (.*)$")
RAM = re.compile(r"^SHIFT ram (\S+) enabled (\d+) written (\d+)$")
SHIFTED = re.compile(r"^SHIFT edges (\d+)$")
PAIR = re.compile(r"^PAIR (held|restored) (\S+) (\S+)$")


class LogError(Exception):
    pass


def read_run(text):
    """Items by group from one run's log: corrected samples by functional cycle and the read-back."""
    run = {"groups": {kind: {} for kind in ("COR", "CAP", "COEF", "STORE", "REG", "HOLD")}, "point": None,
           "done": None, "error": None, "rams": [], "shift_edges": None, "pair": {}}
    for number, line in enumerate(text.splitlines(), 1):
        if line.split(" ", 1)[0] not in RECORD_WORDS:
            continue
        record = RECORD.match(line)
        if record:
            kind, key, value, more = record.groups()
            if key in run["groups"][kind]:
                raise LogError(f"line {number}: {kind} {key} twice")
            run["groups"][kind][key] = value if more is None else f"{value} {more}"
        elif POINT.match(line):
            run["point"] = int(POINT.match(line).group(1))
        elif DONE.match(line):
            run["done"] = int(DONE.match(line).group(1))
        elif ERROR.match(line):
            run["error"] = line
        elif RAM.match(line):
            name, enabled, written = RAM.match(line).groups()
            run["rams"].append((name, int(enabled), int(written)))
        elif SHIFTED.match(line):
            run["shift_edges"] = int(SHIFTED.match(line).group(1))
        elif PAIR.match(line):
            when, pointer, word = PAIR.match(line).groups()
            if when in run["pair"]:
                raise LogError(f"line {number}: PAIR {when} twice")
            run["pair"][when] = (pointer, word)
        else:
            raise LogError(f"line {number} is not understood: {line[:80]}")
    return run


GROUPS = [("COR", "corrected samples", "functional cycle", "functional cycles"),
          ("CAP", "capture buffer", "word", "words"),
          ("COEF", "lane coefficients", "address", "addresses"),
          ("STORE", "coefficient stores", "address", "addresses"),
          ("REG", "estimates and counters", "address", "addresses")]
EXPECTED = {"CAP": 1024, "COEF": 32, "STORE": 512, "REG": 35}
HOLD_GROUP = ("HOLD", "cal_hold and rounds", "read", "reads")
HOLD_READS = ("rounds_started", "rounds_armed", "ctrl")
CAL_HOLD_BIT = 2


def sort_key(kind, key):
    if kind == "HOLD":
        return HOLD_READS.index(key) if key in HOLD_READS else len(HOLD_READS)
    return int(key, 16) if kind in ("COEF", "STORE", "REG") else int(key)


def compare(reference, dumped, groups=GROUPS):
    """PASS or FAIL lines of each group, and the number of groups that differ."""
    lines = []
    failed = 0
    for kind, label, item, items in groups:
        ref = reference["groups"][kind]
        dump = dumped["groups"][kind]
        keys = sorted(set(ref) | set(dump), key=lambda key: sort_key(kind, key))
        differing = [key for key in keys if ref.get(key) != dump.get(key)]
        if differing:
            failed += 1
            lines.append(f"FAIL {label}: {len(differing)} of {len(keys)} {items} differ")
            for key in differing[:SHOWN]:
                shown = key if kind in ("COR", "CAP", "HOLD") else f"0x{key}"
                lines.append(f"  {item} {shown}: without the dump {ref.get(key, 'missing')}, "
                             f"with it {dump.get(key, 'missing')}")
        else:
            lines.append(f"PASS {label}: {len(keys)} {items} equal")
    return lines, failed


def read_word(value):
    return int(value, 16) if re.fullmatch(r"[0-9a-fA-F]{8}", value) else None


def hold_faults(result):
    """Why a cal_hold run did not keep the bit set and rounds held in its capture.

    Rounds are counted from the read that follows the capture start to the
    read before the dump search. A round granted before busy rose may still
    end in that span, so one round is allowed.
    """
    hold = result["groups"]["HOLD"]
    faults = []
    ctrl = read_word(hold.get("ctrl", ""))
    if ctrl is None or not ctrl >> CAL_HOLD_BIT & 1:
        faults.append(f"CTRL reads {hold.get('ctrl', 'nothing')} after the capture, "
                      f"cal_hold (bit {CAL_HOLD_BIT}) is not 1")
    started = read_word(hold.get("rounds_started", ""))
    armed = read_word(hold.get("rounds_armed", ""))
    if started is None or armed is None:
        faults.append(f"ROUNDS reads {hold.get('rounds_started', 'nothing')} and "
                      f"{hold.get('rounds_armed', 'nothing')} during the capture")
    elif armed - started > 1:
        faults.append(f"{armed - started} rounds end during the capture before the dump search, "
                      "so rounds are not held")
    return faults


def read_hex(value):
    return int(value, 16) if re.fullmatch(r"[0-9a-fA-F]+", value) else None


def half_pair_faults(result):
    """Why a run did not hold half a pair at its dump point.

    Half a pair is held when the pointer is odd and the held word is the
    capture's even word before it, as the run read the buffer back at its end.
    """
    held = result["pair"].get("held")
    if held is None:
        return ["no pointer or held word is reported at the dump point"]
    pointer, word = (read_hex(value) for value in held)
    if pointer is None or word is None:
        return [f"the pointer reads {held[0]} and the held word {held[1]} at the dump point"]
    if not pointer & 1:
        return [f"the pointer is {pointer} at the dump point, so no even word waits for its partner"]
    captured = result["groups"]["CAP"].get(str(pointer - 1), "missing")
    if read_hex(captured) != word:
        return [f"the held word {held[1]} at the dump point (pointer {pointer}) is not word {pointer - 1} "
                f"of the capture, {captured}"]
    return []


def pair_lost(reference, dumped):
    """Why the run with the dump did not keep the half pair that the run without it held."""
    held = reference["pair"]["held"]
    faults = []
    if dumped["pair"].get("held") != held:
        faults.append(f"the pointer and held word read {' and '.join(dumped['pair'].get('held', ['nothing']))} "
                      f"at the dump point, not {held[0]} and {held[1]}")
    restored = dumped["pair"].get("restored")
    if restored != held:
        shown = f"{restored[0]} and the held word {restored[1]}" if restored else "nothing"
        faults.append(f"after the shift the pointer reads {shown}, not {held[0]} and {held[1]}")
    return faults


def run(args, models, bench, dump):
    name = "dump" if dump else "reference"
    log = Path(args.out) / f"{name}.log"
    start = time.monotonic()
    plusargs = (["+dump"] if dump else []) + (["+cal_hold"] if args.cal_hold else [])
    code, text = simulate(args.simulator, "scan_dump_tb", [SCAN_PACKAGE] + models + args.models + args.netlist
                          + [bench], log, args.timeout, cpu_list(args.cpus), plusargs=plusargs)
    try:
        result = read_run(text)
    except LogError as error:
        raise SimError(f"{log}: {error}")
    # The models' reports of an access during shift end the run with 1, but
    # the run goes on to its end and is judged, failing on those reports.
    result["accesses"] = shift_accesses(text)
    if code == 1 and result["accesses"]:
        code = 0
    return code, result, log, time.monotonic() - start


def incomplete(name, code, result, log, cal_hold=False):
    """Why a run cannot be judged, or None."""
    if code != 0 or result["error"] or result["done"] is None:
        stop = result["error"] or f"the simulator ended with {code}"
        return f"the {name} run did not reach the end of its read-back ({stop}), see {log}"
    if result["point"] is None:
        return f"the {name} run found no dump point"
    if len(result["groups"]["COR"]) != result["done"]:
        return f"the {name} run recorded {len(result['groups']['COR'])} of {result['done']} functional cycles"
    expected = dict(EXPECTED, HOLD=len(HOLD_READS) if cal_hold else 0)
    for kind, count in expected.items():
        if len(result["groups"][kind]) != count:
            return f"the {name} run read {len(result['groups'][kind])} {kind} items, not {count}"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="tic_top")
    parser.add_argument("--netlist", nargs="+", required=True, help="the top's final netlist, then the block's")
    parser.add_argument("--chains", required=True, help="the top's chain order file")
    parser.add_argument("--block", default="tic_lane", help="hardened block that the chains pass, as MODULE")
    parser.add_argument("--block-chains", required=True, help="the block's chain order file")
    parser.add_argument("--block-of-chain", default="u_lane{n//2}:{n%2}",
                        help="instance and chain of the block that chain n passes")
    parser.add_argument("--models", nargs="*", default=[], help="models of the macros")
    parser.add_argument("--simulator", default="")
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--jobs", type=int, default=2, help="simulations at once, 1 or 2")
    parser.add_argument("--cpus", help="CPUs that the simulations may use, as 0-3")
    parser.add_argument("--cal-hold", action="store_true",
                        help="set CTRL cal_hold before the capture and dump while it holds rounds")
    parser.add_argument("--half-pair", action="store_true",
                        help=f"dump while the capture unit holds an even word without its odd partner "
                             f"({PAIR_POINTER} odd, {HELD_HALF} loaded)")
    parser.add_argument("--out", default="build/checks/scan_dump")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    label = f"scan_dump {args.top}"
    try:
        modules = read_netlist(args.netlist)
        for module in (args.top, args.block):
            if module not in modules:
                raise NetlistError(f"module {module} is not in the netlists")
        kinds, inverts = chain_paths(args, modules)
        rams = sram_instances(modules, args.top)
        pair = None
        if args.half_pair:
            pair = [register_flops(modules, args.top, register) for register in (PAIR_POINTER, HELD_HALF)]
        first, edges, sources = shift_plan(kinds)
        for port in ("scan_in", "scan_out", "scan_clk", "scan_en", "test_mode"):
            if port not in modules[args.top].directions:
                raise NetlistError(f"the netlist has no port {port}")
        _, msb, lsb = modules[args.top].directions["scan_in"]
        if msb is None or msb - lsb + 1 != len(kinds):
            raise NetlistError(f"scan_in is not {len(kinds)} bits wide")
    except (OSError, ValueError, NetlistError, PlanError, StopIteration) as error:
        print(f"FAIL {label}: cannot read the inputs ({error})")
        return 2

    plan_path = (out / "shift_plan.hex").resolve()
    bench = out / "scan_dump_tb.sv"
    lengths = [len(k) for k in kinds.values()]
    try:
        write_plan(plan_path, sources)
        write_bench(bench, plan_path, first, edges, inverts, rams, pair)
        models = cell_models(out.parent / "cells")
        with ThreadPoolExecutor(max_workers=args.jobs) as pool:
            results = list(pool.map(lambda dump: run(args, models, bench, dump), (False, True)))
    except (OSError, SimError) as error:
        print(f"FAIL {label}: {error}")
        return 2
    print(f"simulator: {simulator_name(args.simulator)}, kit cell models without timing, "
          f"logs {out / 'reference.log'} and {out / 'dump.log'}")
    print(f"inputs: {' '.join(args.netlist)}, chains {args.chains} and {args.block_chains}")

    (ref_code, reference, ref_log, ref_time), (dump_code, dumped, dump_log, dump_time) = results
    reason = incomplete("reference", ref_code, reference, ref_log, args.cal_hold)
    if reason:
        print(f"FAIL {label}: {reason}")
        return 2
    faults = hold_faults(reference) if args.cal_hold else []
    if faults:
        print(f"FAIL {label}: the run without the dump does not hold rounds with cal_hold set ("
              + "; ".join(faults) + ")")
        return 2
    faults = half_pair_faults(reference) if args.half_pair else []
    if faults:
        print(f"FAIL {label}: the run without the dump holds no half pair at its dump point ("
              + "; ".join(faults) + ")")
        return 2
    if dumped["point"] is None or dumped["shift_edges"] != edges:
        print(f"FAIL {label}: the dump run made no shift of {edges} edges, see {dump_log}")
        return 2
    if reference["point"] != dumped["point"]:
        print(f"FAIL {label}: the runs part before the dump (dump point at cycle {reference['point']} "
              f"without it, {dumped['point']} with it)")
        return 2

    # A run that the bench stopped after the dump, because the port hung, is
    # a difference the dump made; any other end is a failure to run.
    stopped = dumped["error"] is not None and dump_code == 0
    reason = None if stopped else incomplete("dump", dump_code, dumped, dump_log, args.cal_hold)
    if reason:
        print(f"FAIL {label}: {reason}")
        return 2

    due = ["a capture write due", "cal_hold set"] if args.cal_hold else ["a capture write and a store write-back due"]
    if args.half_pair:
        due.append("half a pair held")
    due = " and ".join([", ".join(due[:-1]), due[-1]]) if len(due) > 1 else due[0]
    print(f"dump: at functional cycle {dumped['point']}, with {due}; "
          f"{len(kinds)} chains of {min(lengths)} to {max(lengths)} flops, {edges // 2} shift cycles "
          f"from a {'rising' if first == 'R' else 'falling'} edge; "
          f"{reference['done']} functional cycles a run, simulated in {ref_time:.0f} s and {dump_time:.0f} s")
    busy = [f"{name} {on} ({written} writes)" for name, on, written in dumped["rams"] if on]
    print("shift: SRAM enables high at rising shift edges: " + (", ".join(busy) if busy else "none"))
    accesses = reference["accesses"] + dumped["accesses"]
    if reference["accesses"]:
        print(f"FAIL run without the dump: {shift_access_summary(reference['accesses'])}")
    if dumped["accesses"]:
        print(f"FAIL run with the dump: {shift_access_summary(dumped['accesses'])}")
    if stopped:
        print(f"FAIL run with the dump: {dumped['error'].removeprefix('DUMP_TB ERROR ')}")

    lost = [] if stopped or not args.cal_hold else hold_faults(dumped)
    for fault in lost:
        print(f"FAIL run with the dump: {fault}")
    lost_half = pair_lost(reference, dumped) if args.half_pair else []
    for fault in lost_half:
        print(f"FAIL run with the dump: {fault}")
    if args.half_pair and not stopped and not lost_half:
        pointer = read_hex(reference["pair"]["held"][0])
        print(f"PASS half pair: word {pointer - 1} of the capture waits for its partner at the dump point "
              f"(pointer {pointer}), and the shift restores the pointer and the word")

    groups = GROUPS + [HOLD_GROUP] if args.cal_hold else GROUPS
    lines, failed = compare(reference, dumped, groups)
    for line in lines:
        print(line)
    if failed or stopped or accesses or lost or lost_half:
        reported = f"the SRAM models report {len(accesses)} accesses during shift, and " if accesses else ""
        held = "cal_hold is lost, and " if lost else ""
        half = "the half pair is lost, and " if lost_half else ""
        print(f"FAIL {label}: {reported}{held}{half}{failed} of {len(groups)} groups differ from the run "
              "without the dump")
        return 1
    print(f"PASS {label}: the run resumes after the dump exactly as without it")
    return 0


if __name__ == "__main__":
    sys.exit(main())
