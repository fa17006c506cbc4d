#!/usr/bin/env python3
import argparse
import sys

from netlist import PHYSICAL, NetlistError, leaf_cells, read_netlist


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="+")
    parser.add_argument("--top", required=True)
    parser.add_argument("--stop", action="append", default=[],
                        help="module counted as another level (a hardened block)")
    parser.add_argument("--max-pct", type=float, default=25.0)
    args = parser.parse_args()

    try:
        modules = read_netlist(args.netlist)
        cells, others = leaf_cells(modules, args.top, set(args.stop))
    except (OSError, NetlistError, StopIteration) as error:
        print(f"FAIL slvt_share {args.top}: cannot read the netlist ({error or 'truncated'})")
        return 2

    logic = [cell for cell, _ in cells if not PHYSICAL.match(cell)]
    if not logic:
        print(f"FAIL slvt_share {args.top}: no kit cells found")
        return 2
    slvt = sum(1 for cell in logic if cell.endswith("_SL"))
    share = 100.0 * slvt / len(logic)
    flavours = {}
    for cell in logic:
        flavour = cell.rsplit("_", 1)[1]
        flavours[flavour] = flavours.get(flavour, 0) + 1
    print("cells by threshold voltage: " + ", ".join(f"{k} {v}" for k, v in sorted(flavours.items())))
    if others:
        print(f"not counted: {len(others)} macro or block instances ({', '.join(sorted({c for c, _ in others}))})")

    verdict = "PASS" if share <= args.max_pct else "FAIL"
    print(f"{verdict} slvt_share {args.top}: {slvt} of {len(logic)} cells are SLVT, "
          f"{share:.1f}% (limit {args.max_pct:g}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
