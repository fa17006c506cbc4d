#!/usr/bin/env python3
"""Write the derived design descriptions: the derivative's and the fast grade's.

designs/tic_top_wide.json, designs/tic_lane_1050.json,
designs/tic_top_1050.json and designs/tic_top_wide_1050.json are generated
by this script and committed with it. The derivative's description is the
base top's (tic_top.json) with its own capture unit, macro wrapper and
capture macro in place of the base's. Each fast description equals its
standard one except the periods and targets of clk_a and clk_b, which are
the fast grade's from the constraints' grade table. Every bench run of a
sign-off, the power workload included, runs at the first clock's period of
the description, so each grade needs its own.

    python3 designs/fast_grade.py           write the four files
    python3 designs/fast_grade.py --check   fail if any differs from what
                                            this script would write
"""
import argparse
import json
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "checks"))
import grade  # noqa: E402

LEVELS = ("tic_lane", "tic_top", "tic_top_wide")

# The derivative's files and macro in place of the base's
WIDE_FILES = {"rtl/top_cap.sv": "rtl_wide/top_cap.sv", "rtl/tic_sram_cap.sv": "rtl_wide/tic_sram_cap_wide.sv"}
WIDE_MACROS = {"fakeram_256x128": "fakeram7_256x256"}


def dump(description):
    return json.dumps(description, indent=2) + "\n"


def wide_description():
    description = json.loads((ROOT / "designs" / "tic_top.json").read_text())
    for key, table in (("files", WIDE_FILES), ("macros", WIDE_MACROS)):
        if not set(table) <= set(description[key]):
            raise SystemExit(f"tic_top.json lacks {sorted(set(table) - set(description[key]))}")
        description[key] = [table.get(item, item) for item in description[key]]
    return dump(description)


def fast_description(level):
    if level == "tic_top_wide":
        description = json.loads(wide_description())
    else:
        description = json.loads((ROOT / "designs" / f"{level}.json").read_text())
    periods = grade.periods_ns(ROOT / "constraints" / "grade.sdc", "fast")
    seen = set()
    for clock in description["clocks"]:
        if clock["port"] in periods:
            clock["period_ns"] = clock["target_ns"] = periods[clock["port"]]
            seen.add(clock["port"])
    if seen != set(periods):
        raise SystemExit(f"{level}.json lacks clocks {sorted(set(periods) - seen)}")
    return dump(description)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--check", action="store_true")
    args = parser.parse_args()
    stale = []
    outputs = [(ROOT / "designs" / "tic_top_wide.json", wide_description())]
    outputs += [(ROOT / "designs" / f"{level}_1050.json", fast_description(level)) for level in LEVELS]
    for path, text in outputs:
        if args.check:
            if not path.exists() or path.read_text() != text:
                stale.append(path.name)
        else:
            path.write_text(text)
    if stale:
        print(f"FAIL fast_grade: {', '.join(stale)} differ from the base and standard descriptions; "
              "run python3 designs/fast_grade.py")
        return 1
    print("PASS fast_grade: " + ("the derived descriptions are current" if args.check else "wrote the derived descriptions"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
