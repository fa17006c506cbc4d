#!/usr/bin/env python3
import re
from pathlib import Path

HERE = Path(__file__).resolve().parent
OUTPUT_PINS = {"Y", "QN", "Q"}
CASES = {"top.spef": "top.v", "lane.spef": "lane.v", "lane_skewed.spef": "lane_skewed.v"}
# A net with loads left out of the top, as an extraction that lost it would.
PARTIAL = {"top_partial.spef": ("top.v", "n0")}


def read_module(path):
    text = path.read_text()
    name = re.search(r"module (\w+)", text).group(1)
    ports = {}
    for direction, port in re.findall(r"^\s*(input|output) (\w+);", text, re.M):
        ports[port] = "I" if direction == "input" else "O"
    cells = []
    for master, instance, body in re.findall(r"^\s*(\w+) (\\\S+ |\w+) \((.*)\);", text, re.M):
        if master != "module":
            cells.append((master, instance.strip().lstrip("\\"), re.findall(r"\.(\w+)\((\w+)\)", body)))
    return name, ports, cells


def spef_text(path, skip=None):
    name, ports, cells = read_module(HERE / path)
    blocks = {}
    for other in CASES.values():
        block, block_ports, _ = read_module(HERE / other)
        blocks[block] = block_ports
    nets = {}
    for port, direction in ports.items():
        nets.setdefault(port, []).append((port, direction, direction == "I"))
    for master, instance, pins in cells:
        for pin, net in pins:
            direction = blocks[master][pin] if master in blocks else ("O" if pin in OUTPUT_PINS else "I")
            node = f"{instance.replace('.', chr(92) + '.')}:{pin}"
            nets.setdefault(net, []).append((node, direction, direction == "O"))

    lines = ["*SPEF \"IEEE 1481-1998\"", f"*DESIGN \"{name}\"", "*DATE \"0\"", "*VENDOR \"none\"",
             "*PROGRAM \"make_spef.py\"", "*VERSION \"0\"", "*DESIGN_FLOW \"PIN_CAP NONE\"", "*DIVIDER /",
             "*DELIMITER :", "*BUS_DELIMITER [ ]", "*T_UNIT 1 PS", "*C_UNIT 1 FF", "*R_UNIT 1 KOHM",
             "*L_UNIT 1 UH", "", "*PORTS"]
    lines += [f"{port} {direction}" for port, direction in ports.items()]
    for net, nodes in nets.items():
        drivers = [n for n in nodes if n[2]]
        loads = [n for n in nodes if not n[2]]
        if net == skip or len(drivers) != 1 or not loads:
            continue
        total = 0.1 * (1 + len(loads))
        lines += ["", f"*D_NET {net} {total:.2f}", "*CONN"]
        for node, direction, _ in nodes:
            lines.append(f"*{'I' if ':' in node else 'P'} {node} {direction}")
        lines += ["*CAP", f"1 {net}:1 {total:.2f}", "*RES", f"1 {drivers[0][0]} {net}:1 0.01"]
        lines += [f"{k + 2} {net}:1 {node} 0.01" for k, (node, _, _) in enumerate(loads)]
        lines.append("*END")
    return "\n".join(lines) + "\n"


def main():
    for spef, netlist in CASES.items():
        (HERE / spef).write_text(spef_text(netlist))
    for spef, (netlist, net) in PARTIAL.items():
        (HERE / spef).write_text(spef_text(netlist, skip=net))


if __name__ == "__main__":
    main()
