import csv
import re
from dataclasses import dataclass
from pathlib import Path

HEADER = ["instance", "cell", "group", "region", "x_um", "y_um", "orient"]
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")


class SpareListError(Exception):
    pass


@dataclass
class Spare:
    instance: str
    cell: str
    group: str
    source: str    # file and line

    @property
    def flop(self):
        return bool(FLOP.match(self.cell))


def read_spares(paths):
    """Every row of the spare lists, in order.

    A list without rows, a row of the wrong length and a name listed twice
    are errors, since the list must name the inserted spares exactly.
    """
    spares = []
    seen = {}
    for path in paths:
        with open(path, newline="") as handle:
            rows = list(csv.reader(handle))
        if not rows or [word.strip() for word in rows[0]] != HEADER:
            raise SpareListError(f"{path}: the first line is not '{','.join(HEADER)}'")
        count = 0
        for number, row in enumerate(rows[1:], 2):
            if not any(word.strip() for word in row):
                continue
            if len(row) != len(HEADER):
                raise SpareListError(f"{path}:{number}: {len(row)} fields, not {len(HEADER)}")
            instance = row[0].strip().replace("\\", "")
            cell = row[1].strip()
            if not instance or not cell:
                raise SpareListError(f"{path}:{number}: no instance or cell")
            where = f"{path}:{number}"
            if instance in seen:
                raise SpareListError(f"{where}: {instance} is listed again (first at {seen[instance]})")
            seen[instance] = where
            spares.append(Spare(instance, cell, row[2].strip(), where))
            count += 1
        if count == 0:
            raise SpareListError(f"{path}: lists no spare")
    return spares


def source_names(paths):
    return ", ".join(str(Path(path)) for path in paths)


# USED SPARES

USED_HEADER = ["instance", "fix", "reason"]
TIE = re.compile(r"^TIELO")


@dataclass
class Use:
    instance: str
    fix: str
    reason: str
    source: str    # file and line


def read_used(paths):
    """Every row of the lists of used spares, which may be empty.

    A row needs its fix and a reason, and a spare is listed once.
    """
    uses = []
    seen = {}
    for path in paths:
        with open(path, newline="") as handle:
            rows = list(csv.reader(handle))
        if not rows or [word.strip() for word in rows[0]] != USED_HEADER:
            raise SpareListError(f"{path}: the first line is not '{','.join(USED_HEADER)}'")
        for number, row in enumerate(rows[1:], 2):
            if not any(word.strip() for word in row):
                continue
            where = f"{path}:{number}"
            if len(row) != len(USED_HEADER):
                raise SpareListError(f"{where}: {len(row)} fields, not {len(USED_HEADER)}")
            instance, fix, reason = (word.strip() for word in row)
            instance = instance.replace("\\", "")
            if not instance or not fix or not reason:
                raise SpareListError(f"{where}: {instance or 'the row'} needs its fix and a reason")
            if instance in seen:
                raise SpareListError(f"{where}: {instance} is listed again (first at {seen[instance]})")
            seen[instance] = where
            uses.append(Use(instance, fix, reason, where))
    return uses


def held_uses(uses, fixes):
    """The rows of the fixes that the layout holds, by instance, and the rows of other fixes."""
    held = {use.instance: use for use in uses if use.fix in fixes}
    other = [use for use in uses if use.fix not in fixes]
    return held, other


def other_fix_notes(other):
    return [f"note: {use.instance} is listed as used by fix {use.fix}, which this layout does not hold, "
            f"so it is judged as an unused spare ({use.source})" for use in other]


def tie_cells(spares):
    """The tie cell of each group in the spare list."""
    ties = {}
    for spare in spares:
        if TIE.match(spare.cell):
            ties[spare.group] = spare.instance
    return ties


def judge_use(names, held, reasons):
    """Spares in use with no row of a held fix, and listed spares that are still tied.

    reasons(name) gives why a spare is in use: an input off its group's tie
    net or an output that drives a net. A spare without reasons is still tied
    and open.
    """
    unlisted = []
    still_tied = []
    for name in names:
        why = reasons(name)
        if why and name not in held:
            unlisted.append(f"{name} is in use ({', '.join(why[:3])}) but not listed as used "
                            f"by a fix that the layout holds")
        elif not why and name in held:
            still_tied.append(f"{name} is listed as used by fix {held[name].fix} but is still tied, "
                              f"every input on its group's tie net and its output open")
    return unlisted, still_tied
