#!/usr/bin/env python3

import argparse
import csv
import sys


def read_pins(path):
    size = None
    pins = []
    pin = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE" and size is None:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"name": words[1], "direction": "", "layer": "", "rect": None}
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1].lower()
            elif pin is not None and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                pin["supply"] = True
            elif pin is not None and words[0] == "LAYER" and not pin["layer"]:
                pin["layer"] = words[1]
            elif pin is not None and words[0] == "RECT" and pin["rect"] is None:
                pin["rect"] = [float(value) for value in words[1:5]]
            elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] == pin["name"]:
                pins.append(pin)
                pin = None
    if size is None:
        raise ValueError(f"{path}: no SIZE line")
    return size, pins


def edge_of(rect, size):
    x0, y0, x1, y1 = rect
    width, height = size
    distances = {"west": x0, "east": width - x1, "south": y0, "north": height - y1}
    return min(distances, key=distances.get)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    size, pins = read_pins(args.lef)
    rows = []
    for pin in pins:
        if pin.get("supply"):
            continue
        if pin["rect"] is None:
            print(f"FAIL pin order: pin {pin['name']} has no shape", file=sys.stderr)
            return 1
        x0, y0, x1, y1 = pin["rect"]
        edge = edge_of(pin["rect"], size)
        position = (y0 + y1) / 2 if edge in ("west", "east") else (x0 + x1) / 2
        rows.append((edge, position, pin["name"], pin["direction"], pin["layer"]))

    # Edges in order, each from south to north or west to east.
    order = {"west": 0, "north": 1, "east": 2, "south": 3}
    rows.sort(key=lambda row: (order[row[0]], row[1]))
    with open(args.out, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["edge", "position_um", "pin", "direction", "layer"])
        for edge, position, name, direction, layer in rows:
            writer.writerow([edge, f"{position:.3f}", name, direction, layer])
    print(f"pin order: {len(rows)} pins of a {size[0]} x {size[1]} um block")
    return 0


if __name__ == "__main__":
    sys.exit(main())
