#!/usr/bin/env python3
"""Give registers of a synthesized netlist the names of the cells that hold them in a layout."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--map", required=True, help="lines 'register cell'")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    names = {}
    with open(args.map) as text:
        for number, line in enumerate(text, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if len(words) != 2:
                print(f"{args.map}:{number}: expected 'register cell'", file=sys.stderr)
                return 1
            names[words[0]] = words[1]

    with open(args.netlist) as text:
        netlist = text.read()
    found = {}

    def rename(match):
        register = match.group(2).lstrip("\\").split("$")[0]
        if register not in names:
            return match.group(0)
        found[register] = found.get(register, 0) + 1
        return f"{match.group(1)}{names[register]} ("

    netlist = re.sub(r"(\n\s*\w+\s+)(\\\S+|\w+)\s+\(", rename, netlist)
    wrong = [register for register in names if found.get(register) != 1]
    if wrong:
        print(f"register_names: {', '.join(wrong)} not found exactly once in {args.netlist}", file=sys.stderr)
        return 1
    with open(args.out, "w") as out:
        out.write(netlist)
    for register, cell in names.items():
        print(f"register_names: {register} is {cell}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
