#!/usr/bin/env python3
"""Write a copy of a DEF without the instances of some cells.

    def_drop_cells.py IN OUT --cell NAME [--cell NAME ...]

Drops each COMPONENTS statement of a named cell, with the count corrected,
and every pin of those instances from the NETS and SPECIALNETS sections.
Everything else is copied as it is. Fails when no instance of a named cell
is found.
"""
import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("source", type=Path)
    parser.add_argument("target", type=Path)
    parser.add_argument("--cell", action="append", required=True)
    args = parser.parse_args()
    lines = args.source.read_text().splitlines(keepends=True)
    start = next((i for i, line in enumerate(lines) if line.startswith("COMPONENTS ")), None)
    end = next((i for i, line in enumerate(lines) if line.startswith("END COMPONENTS")), None)
    if start is None or end is None:
        print(f"FAIL def_drop_cells: {args.source} has no COMPONENTS section")
        return 2

    kept, dropped = [], set()
    statement = []
    for line in lines[start + 1:end]:
        statement.append(line)
        if not line.rstrip().endswith(";"):
            continue
        fields = "".join(statement).split()
        if len(fields) >= 3 and fields[0] == "-" and fields[2] in args.cell:
            dropped.add(fields[1])
        else:
            kept.extend(statement)
        statement = []
    if statement or not dropped:
        print(f"FAIL def_drop_cells: {args.source} has {'an unended statement' if statement else 'no instance of ' + ', '.join(args.cell)}")
        return 2
    count = int(re.match(r"COMPONENTS (\d+) ;", lines[start]).group(1))
    header = f"COMPONENTS {count - len(dropped)} ;\n"

    pin = re.compile(r"\(\s*(\S+)\s+\S+\s*\)")
    body = "".join(lines[end:])
    body = pin.sub(lambda match: "" if match.group(1) in dropped else match.group(0), body)
    args.target.write_text("".join(lines[:start]) + header + "".join(kept) + body)
    print(f"def_drop_cells: {len(dropped)} instances of {', '.join(args.cell)} dropped from {args.source}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
