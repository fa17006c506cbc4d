#!/usr/bin/env python3
"""Find the nets that ECO 2 connects to, by their logic function."""
import argparse
import gzip
import random
import re
import sys

WIDTH = 2048
MASK = (1 << WIDTH) - 1
ROUNDS = 3

# CELL FUNCTIONS

def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as text:
            library = text.read()
        starts = [match for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", library)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(library)
            body = library[match.end():end]
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                following = body[pin.end():]
                following = following[:following.find("pin (")] if "pin (" in following else following
                function = re.search(r"\bfunction\s*:\s*\"([^\"]+)\"", following)
                if function and not re.search(r"\bIQN?\b", function.group(1)):
                    pins[pin.group(1)] = python_function(function.group(1))
            if pins:
                functions[match.group(1)] = pins
    return functions


def python_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Z][A-Z0-9]*)\b", r'v["\1"]', expression)
    return compile(expression, text, "eval")


# NETLIST

class Netlist:
    def __init__(self, path, functions):
        with open(path) as text:
            source = text.read()
        self.functions = functions
        self.cells = {}
        for match in re.finditer(r"\n\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", source, re.S):
            master, name, body = match.groups()
            if master in ("module", "input", "output", "wire", "inout", "assign"):
                continue
            pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
            self.cells[name.lstrip("\\")] = (master, pins)
        self.driver = {}
        self.state_nets = {}
        for name, (master, pins) in self.cells.items():
            logic = functions.get(master, {})
            sequential = master.startswith(("DFF", "SDF"))
            for pin, net in pins.items():
                if pin in logic:
                    self.driver[net] = (name, master, pin)
                elif pin in ("Q", "QN") and sequential:
                    register = name.split("$")[0]
                    self.state_nets[register] = (net, pin == "QN")

    def inputs(self, net):
        name, master, output = self.driver[net]
        return [other for pin, other in self.cells[name][1].items() if pin != output]

    def register(self, name, values):
        if name not in self.state_nets:
            raise KeyError(f"no register {name} in the netlist")
        net, inverted = self.state_nets[name]
        if net not in values:
            values[net] = random.getrandbits(WIDTH)
        return (~values[net] & MASK) if inverted else values[net]

    def value(self, net, values, memo):
        if net in memo:
            return memo[net]
        stack = [net]
        open_nets = set()
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            # A net on a loop is taken as free, like a register output.
            looped = current in open_nets and any(other not in memo for other in self.inputs(current))
            open_nets.add(current)
            if current not in self.driver or looped:
                if current not in values:
                    values[current] = 0 if current.startswith("1'b0") else (MASK if current.startswith("1'b1")
                                                                            else random.getrandbits(WIDTH))
                memo[current] = values[current]
                stack.pop()
                continue
            name, master, output = self.driver[current]
            inputs = {pin: other for pin, other in self.cells[name][1].items() if pin != output}
            missing = [other for other in inputs.values() if other not in memo and other not in open_nets]
            if any(other not in memo for other in inputs.values()) and not missing:
                missing = []
                for other in inputs.values():
                    if other not in memo:
                        values.setdefault(other, random.getrandbits(WIDTH))
                        memo[other] = values[other]
            if missing:
                stack.extend(missing)
                continue
            pins = {pin: memo[other] for pin, other in inputs.items()}
            memo[current] = eval(self.functions[master][output], {}, {"v": pins}) & MASK
            stack.pop()
        return memo[net]


# TARGET FUNCTIONS
# Each role is written from the RTL of release 1.3 in terms of register
# states. Address bits and counters are drawn towards the value that the role
# decodes, since a uniform draw would almost never hit a 16-bit match.

def biased(bit):
    flips = random.getrandbits(WIDTH) & random.getrandbits(WIDTH) & random.getrandbits(WIDTH)
    return (MASK if bit else 0) ^ flips


def draw(netlist, values, name, focus):
    net, inverted = netlist.state_nets[name]
    state = biased(focus)
    values[net] = (~state & MASK) if inverted else state


def equal(bits, value):
    result = MASK
    for index, bit in enumerate(bits):
        result &= bit if (value >> index) & 1 else (~bit & MASK)
    return result


def targets(netlist, address, seed):
    random.seed(seed)
    values = {}
    for index in range(16):
        if address is not None:
            draw(netlist, values, f"u_regs.cmd_addr[{index}]", (address >> index) & 1)
    for index in range(5):
        draw(netlist, values, f"u_cal.step[{index}]", 0)
        draw(netlist, values, f"u_cal.timer[{index}]", 1 if index == 0 else 0)

    def state(name):
        return netlist.register(name, values)

    addr = [state(f"u_regs.cmd_addr[{index}]") for index in range(16)]
    execute = state("u_regs.exec")
    write_enable = state("u_regs.cmd_we")
    engine = [state(f"u_cal.state[{index}]") for index in range(3)]
    step = [state(f"u_cal.step[{index}]") for index in range(5)]
    timer = [state(f"u_cal.timer[{index}]") for index in range(5)]
    round_enable = [state(f"u_cal.round_en[{index}]") for index in range(3)]
    read_wait = state("u_cap.read_wait")
    busy = state("u_cap.busy")

    store = equal(addr[9:16], 0x08)
    is_cap = equal(addr[2:16], 0x0009) & ~write_enable
    in_port = equal(engine, 4)
    cal_ack = in_port & ((~store & ~addr[9] & equal(step, 0)) | (store & equal(step, 1))
                         | (~store & addr[9] & equal(step, 2)))
    cap_ack = read_wait | (execute & is_cap & busy)
    local_ack_n = ~cal_ack & ~cap_ack & MASK
    round_fire = equal(timer, 1) & state("u_cal.marker_ended_block") & (round_enable[0] | round_enable[1]
                                                                        | round_enable[2])
    ctrl_write = execute & write_enable & equal(addr, 0x0004)
    roles = {
        "reset_n": state("u_rst_sync.release_sync"),
        "execute": execute,
        "ctrl_address": equal(addr, 0x0004),
        "ctrl_write": ctrl_write,
        "ctrl_write_n": ~ctrl_write & MASK,
        "write_data_2": state("u_regs.cmd_wdata[2]"),
        "local_ack_n": local_ack_n,
        "id_read": local_ack_n & equal(addr, 0x0000),
        "capture_busy": busy,
        "round_fire_n": ~round_fire & MASK,
    }
    return values, roles


# Each round draws the address towards one value, or uniformly. A net must
# carry its role in every round, so that a gate which only agrees near the
# decoded address (an AND with a term that is almost always 1 there) is not
# taken for it.
ADDRESSES = [None, 0x0000, 0x0004, 0x0005, 0x000D, 0x0002, 0x0020, 0x0104, 0x1004, 0x8004]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    netlist = Netlist(args.netlist, read_functions(args.liberty))
    candidates = [net for net in netlist.driver if not net.startswith(("clknet", "scan_en"))]
    found = {}
    for index, address in enumerate(ADDRESSES):
        for round_number in range(ROUNDS):
            values, roles = targets(netlist, address, 1 + round_number + 16 * index)
            memo = {}
            for role, target in roles.items():
                nets = found.get(role, candidates)
                found[role] = [net for net in nets if netlist.value(net, values, memo) == target]

    lines = []
    missing = []
    for role in sorted(found):
        nets = found[role]
        if not nets:
            missing.append(role)
        print(f"eco2 nets: {role}: {len(nets)} nets, " + ", ".join(nets[:8]))
        lines.append(f"dict set functional_nets {role} {{{' '.join(nets)}}}")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    if missing:
        print(f"eco2 nets: no net carries {', '.join(missing)}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
