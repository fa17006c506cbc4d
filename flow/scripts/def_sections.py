#!/usr/bin/env python3
"""Compare two DEF files section by section.

    def_sections.py BEFORE AFTER

Prints whether the files are equal and, if not, how many lines differ in
each section (header, COMPONENTS, NETS and so on). Exits 2 when a file cannot
be read; a difference is reported, not failed.
"""
import difflib
import hashlib
import re
import sys
from pathlib import Path

SECTION = re.compile(r"^(COMPONENTS|PINS|NETS|SPECIALNETS|VIAS|ROWS|TRACKS|GCELLGRID|BLOCKAGES|REGIONS|GROUPS"
                     r"|NONDEFAULTRULES|FILLS|PROPERTYDEFINITIONS)\b")


def sections(lines):
    parts = {}
    current = "header"
    for line in lines:
        match = SECTION.match(line)
        if match:
            current = match.group(1)
        elif line.startswith("END ") and line.split()[1] == current:
            parts.setdefault(current, []).append(line)
            current = "header"
            continue
        elif re.match(r"^(ROW|TRACKS|GCELLGRID) ", line):
            current_line = line.split()[0]
            parts.setdefault(current_line, []).append(line)
            continue
        parts.setdefault(current, []).append(line)
    return parts


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    texts = []
    for name in sys.argv[1:]:
        try:
            texts.append(Path(name).read_bytes())
        except OSError as error:
            print(f"FAIL def_sections: cannot read {name}: {error.strerror}")
            return 2
    before, after = sys.argv[1:]
    digests = [hashlib.sha256(text).hexdigest()[:16] for text in texts]
    if texts[0] == texts[1]:
        print(f"equal: {after} and {before} (sha256 {digests[0]})")
        return 0
    print(f"different: {after} (sha256 {digests[1]}) against {before} (sha256 {digests[0]})")
    old, new = (sections(text.decode().splitlines()) for text in texts)
    for name in sorted(set(old) | set(new)):
        changed = sum(1 for line in difflib.unified_diff(old.get(name, []), new.get(name, []), n=0, lineterm="")
                      if line[:1] in "+-" and not line.startswith(("+++", "---")))
        if changed:
            print(f"  {name}: {changed} lines differ")
    return 0


if __name__ == "__main__":
    sys.exit(main())
