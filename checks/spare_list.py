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
