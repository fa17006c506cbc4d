"""The speed grades' core clock periods, read from the constraints' table.

constraints/grade.sdc holds the table that every SDC reads through the
environment variable GRADE. The project's clock-dependent checks read the
same table here, and compare the periods that they use with the clocks that
the SDCs create (sdc_periods), so that a check run at periods other than its
constraints' fails.
"""
import pathlib
import re

CORE_CLOCKS = ("clk_a", "clk_b")


def table(path):
    """{grade: {"clk_a": ps, "clk_b": ps}} from the grade table; any other
    line inside the table fails."""
    text = pathlib.Path(path).read_text()
    match = re.search(r"^set grade_periods \{\n(.*?)^\}", text, re.S | re.M)
    if not match:
        raise ValueError(f"{path}: no 'set grade_periods {{' table")
    grades = {}
    for line in match.group(1).splitlines():
        if not line.strip():
            continue
        row = re.fullmatch(r"\s*(\w+) \{(\d+(?:\.\d+)?) (\d+(?:\.\d+)?)\}\s*", line)
        if not row:
            raise ValueError(f"{path}: unparsed line in the grade table: {line!r}")
        grades[row.group(1)] = {"clk_a": float(row.group(2)), "clk_b": float(row.group(3))}
    if not grades:
        raise ValueError(f"{path}: the grade table is empty")
    return grades


def periods_ps(path, name):
    grades = table(path)
    if name not in grades:
        raise ValueError(f"{path}: no grade {name!r}; the table has {', '.join(grades)}")
    return grades[name]


def periods_ns(path, name):
    return {clock: round(ps / 1000.0, 6) for clock, ps in periods_ps(path, name).items()}


def sdc_periods(clocks_sdc, grade_sdc, name):
    """The periods (ps) that a level's clocks.sdc creates for the core clocks
    at a grade: each create_clock of clk_a and clk_b, with the grade table's
    variables put in. A core clock that is not created, or a period that is
    neither a number nor a grade variable, fails."""
    variables = {f"{clock}_period": ps for clock, ps in periods_ps(grade_sdc, name).items()}
    found = {}
    for line in pathlib.Path(clocks_sdc).read_text().splitlines():
        match = re.match(r"\s*create_clock\s+-name\s+(\S+)\s+-period\s+(\S+)\s", line)
        if not match or match.group(1) not in CORE_CLOCKS:
            continue
        value = match.group(2)
        if value.startswith("$"):
            if value[1:] not in variables:
                raise ValueError(f"{clocks_sdc}: period {value} of {match.group(1)} is no grade variable")
            found[match.group(1)] = variables[value[1:]]
        else:
            found[match.group(1)] = float(value)
    missing = [clock for clock in CORE_CLOCKS if clock not in found]
    if missing:
        raise ValueError(f"{clocks_sdc}: no create_clock for {', '.join(missing)}")
    return found


def require_match(check, used, clocks_sdc, grade_sdc, name):
    """Fail (ValueError) unless the periods (ps) that a check uses equal those
    that the SDC creates at the grade; returns the SDC's periods."""
    sdc = sdc_periods(clocks_sdc, grade_sdc, name)
    wrong = [f"{clock} {used[clock]:g} ps against the SDC's {sdc[clock]:g} ps"
             for clock in CORE_CLOCKS if abs(used[clock] - sdc[clock]) > 1e-6]
    if wrong:
        raise ValueError(f"{check}: the periods used differ from the constraints at grade {name}: " + "; ".join(wrong))
    return sdc


# CHECK ARGUMENTS
TABLE = pathlib.Path(__file__).resolve().parent.parent / "constraints" / "grade.sdc"


def add_arguments(parser):
    """--grade, --periods and --grade-table of a clock-dependent check."""
    parser.add_argument("--grade", default="standard", help="the speed grade, which the SDCs read as GRADE")
    parser.add_argument("--periods", nargs=2, type=float, metavar=("CLK_A", "CLK_B"),
                        help="the clk_a and clk_b periods in ps that the check uses, the grade's by default")
    parser.add_argument("--grade-table", default=str(TABLE))


def used_periods(args):
    """The periods (ps) that a check uses: those given, else the grade's."""
    if args.periods:
        return dict(zip(CORE_CLOCKS, args.periods))
    return periods_ps(args.grade_table, args.grade)


def created_faults(used, created):
    """Differences between the periods that a check uses and those that the
    timer created from the SDC ({clock: ps or None})."""
    faults = []
    for clock in CORE_CLOCKS:
        value = created.get(clock)
        if value is None:
            faults.append(f"the constraints create no {clock}")
        elif abs(value - used[clock]) > 0.01:
            faults.append(f"the constraints create {clock} at {value:g} ps, the check uses {used[clock]:g} ps")
    return faults


# COMMAND LINE
def main():
    import argparse
    import sys

    parser = argparse.ArgumentParser()
    parser.add_argument("--table", default=str(TABLE))
    parser.add_argument("--periods", metavar="GRADE", required=True,
                        help="print the grade's clk_a and clk_b periods in ps")
    args = parser.parse_args()
    try:
        periods = periods_ps(args.table, args.periods)
    except (OSError, ValueError) as error:
        print(f"grade: {error}", file=sys.stderr)
        return 2
    print(" ".join(f"{periods[clock]:g}" for clock in CORE_CLOCKS))
    return 0


if __name__ == "__main__":
    raise SystemExit(main())
