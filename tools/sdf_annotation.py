import re


def arguments(delays, scope, sdf):
    """Command-line words that annotate scope from one SDF file with min, typ or max delays."""
    return ["-sdf", f"{delays}:{scope}={sdf}"]


SUMMARY = re.compile(
    r"^\[sdf\] (?P<file>\S+) \((?P<delays>\w+), scope (?P<scope>\S+)\): "
    r"cells (?P<cells_matched>\d+)/(?P<cells>\d+) matched \((?P<not_found>\d+) not found, "
    r"(?P<type_mismatch>\d+) CELLTYPE mismatch\); "
    r"IOPATH (?P<paths>\d+) \((?P<paths_applied>\d+) applied\); "
    r"INTERCONNECT/PORT (?P<wires>\d+) \((?P<wires_applied>\d+) applied, (?P<wires_unresolved>\d+) unresolved\); "
    r"TIMINGCHECK (?P<checks>\d+) \((?P<checks_applied>\d+) applied\); "
    r"empty selected delval components (?P<empty_values>\d+); "
    r"negative delays clamped (?P<clamped>\d+); "
    r"skipped constructs (?P<skipped>\d+); "
    r"parse errors (?P<parse_errors>\d+);")
# Only an incomplete annotation reports its coverage.
COVERAGE = re.compile(
    r"coverage: (?P<instances_full>\d+) of (?P<instances>\d+) annotatable instances fully annotated "
    r"\((?P<instances_partial>\d+) partial, (?P<instances_bare>\d+) not, (?P<default_rows>\d+) path rows at default\)")
SHELLS = re.compile(r"macro shells: (?P<shells_matched>\d+)/(?P<shells>\d+) matched")
UNAPPLIED = re.compile(r"^\S+: warning: (?P<file>\S+): (?P<count>\d+) entries were not applied")


def read_report(text):
    """Annotation records, warnings of unapplied entries, and report lines that could not be read."""
    records = []
    warnings = []
    unread = []
    for line in text.splitlines():
        if line.startswith("[sdf]"):
            match = SUMMARY.match(line)
            if match:
                record = dict.fromkeys(list(COVERAGE.groupindex) + list(SHELLS.groupindex), 0)
                for part in (match, COVERAGE.search(line), SHELLS.search(line)):
                    if part:
                        record.update(part.groupdict())
                records.append({key: value if key in ("file", "delays", "scope") else int(value)
                                for key, value in record.items()})
            else:
                unread.append(line)
            continue
        match = UNAPPLIED.match(line)
        if match:
            warnings.append((match.group("file"), int(match.group("count"))))
        elif "sdf" in line.lower() and ("warning" in line.lower() or "error" in line.lower()):
            unread.append(line)
    return records, warnings, unread
