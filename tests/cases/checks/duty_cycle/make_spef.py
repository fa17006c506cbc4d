#!/usr/bin/env python3
import re
from pathlib import Path

HERE = Path(__file__).resolve().parent
OUTPUT_PINS = {"Y", "QN", "GCLK", "L"}
CASES = {"top.spef": "top.v", "lane.spef": "lane.v", "lane_renamed.spef": "lane_renamed.v",
         "lane_crossed.spef": "lane_crossed.v"}


def read_module(path):
    text = path.read_text()
    name = re.search(r"module (\w+)", text).group(1)
    ports = {port: "I" if direction == "input" else "O"
             for direction, port in re.findall(r"^\s*(input|output) (\w+);", text, re.M)}
    cells = [(master, instance.strip().lstrip("\\"), re.findall(r"\.(\w+)\((\w+)\)", body))
             for master, instance, body in re.findall(r"^\s*(\w+) (\\\S+ |\w+) \((.*)\);", text, re.M)
             if master != "module"]
    return name, ports, cells


def spef_text(path):
    name, ports, cells = read_module(HERE / path)
    _, lane_ports, _ = read_module(HERE / "lane.v")
    nets = {}
    for port, direction in ports.items():
        nets.setdefault(port, []).append((port, direction, direction == "I"))
    for master, instance, pins in cells:
        for pin, net in pins:
            if master == "tic_lane":
                direction = lane_ports[pin]
            else:
                direction = "O" if pin in OUTPUT_PINS else "I"
            node = f"{instance.replace('.', chr(92) + '.')}:{pin}"
            nets.setdefault(net, []).append((node, direction, direction == "O" and master != "tic_lane"))

    lines = ["*SPEF \"IEEE 1481-1998\"", "// Written by make_spef.py in this folder; rerun it after changing a netlist.",
             f"*DESIGN \"{name}\"", "*DATE \"0\"", "*VENDOR \"none\"", "*PROGRAM \"make_spef.py\"",
             "*VERSION \"0\"", "*DESIGN_FLOW \"PIN_CAP NONE\"", "*DIVIDER /", "*DELIMITER :",
             "*BUS_DELIMITER [ ]", "*T_UNIT 1 PS", "*C_UNIT 1 FF", "*R_UNIT 1 KOHM", "*L_UNIT 1 UH", "", "*PORTS"]
    lines += [f"{port} {direction}" for port, direction in ports.items()]
    for net, nodes in nets.items():
        drivers = [n for n in nodes if n[2]]
        loads = [n for n in nodes if not n[2]]
        if len(drivers) != 1 or not loads:
            continue
        total = 0.5 * (1 + len(loads))
        lines += ["", f"*D_NET {net} {total:.2f}", "*CONN"]
        lines += [f"*{'I' if ':' in node else 'P'} {node} {direction}" for node, direction, _ in nodes]
        lines += ["*CAP", f"1 {net}:1 {total:.2f}", "*RES", f"1 {drivers[0][0]} {net}:1 0.05"]
        lines += [f"{k + 2} {net}:1 {node} 0.05" for k, (node, _, _) in enumerate(loads)]
        lines.append("*END")
    return "\n".join(lines) + "\n"


def main():
    for spef, netlist in CASES.items():
        (HERE / spef).write_text(spef_text(netlist))


if __name__ == "__main__":
    main()
