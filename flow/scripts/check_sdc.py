#!/usr/bin/env python3

import argparse
import re
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

# A path that starts at a root or home folder, unless it follows a name
# character, which makes it a hierarchy separator (u_lane0/clk_a).
ABSOLUTE_PATH = re.compile(r"(?<![\w.\]\)}$\\])(~|\.\.?)?/[\w.+-]+(/[\w.+-]*)*")
FILE_NAME = re.compile(r"[\w.+-]+\.(lib|sdc|tcl|spef|lef|def|odb|gds|db|sdf)(\.gz)?(?![\w\[/.])")
FILE_COMMAND = re.compile(r"(?:^|[\[;])\s*(source|include|exec|open|load|glob|file|read_\w+)\b")
ENVIRONMENT = re.compile(r"\$(::)?env\(")

LINK_START = "check_sdc: link start"
LINKED = "check_sdc: linked"
START = "check_sdc: read start"
END = "check_sdc: read end, clocks"


def commands(text):
    """Logical lines with their first line number, continuations joined."""
    joined, first = "", None
    for number, line in enumerate(text.splitlines(), 1):
        if first is None:
            first = number
        if line.endswith("\\"):
            joined += line[:-1] + " "
            continue
        yield first, joined + line
        joined, first = "", None
    if first is not None:
        yield first, joined


def portability(text):
    faults = []
    for number, line in commands(text):
        stripped = line.strip()
        if not stripped:
            continue
        for pattern, what in ((ABSOLUTE_PATH, "a path"), (FILE_NAME, "a file name"),
                              (ENVIRONMENT, "an environment variable")):
            found = pattern.search(stripped)
            if found:
                faults.append(f"line {number} names {what}: {found.group(0)}")
                break
        if stripped.startswith("#"):
            continue
        found = FILE_COMMAND.search(stripped)
        if found:
            faults.append(f"line {number} runs {found.group(1)}, which reads or runs another file")
    return faults


def session_script(sdc, netlist, top, libraries):
    lines = [f"read_liberty {{{library}}}" for library in libraries]
    lines += [f"read_verilog {{{netlist}}}",
              f'puts "{LINK_START}"',
              f"link_design {top}",
              f'puts "{LINKED}"',
              f'puts "{START}"',
              f"if {{[catch {{read_sdc {{{sdc}}}}} message]}} {{ puts \"Error: read_sdc: $message\" }}",
              f'puts "{END} [llength [all_clocks]]"']
    return "\n".join(lines) + "\n"


def read_back(timer, sdc, netlist, top, corner, libraries, work, timeout):
    """Faults seen when a fresh timer session reads the SDC, and the clock count."""
    script = work / f"read_{corner}.tcl"
    log = work / f"read_{corner}.log"
    script.write_text(session_script(sdc.resolve(), netlist.resolve(), top,
                                     [Path(library).resolve() for library in libraries]))
    command = shlex.split(timer) + ["-no_init", "-exit", str(script)]
    if not shutil.which(command[0]):
        return [f"no timer '{command[0]}' on this machine"], None
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return [f"the timer did not end within {timeout} s"], None
    output = result.stdout + result.stderr
    log.write_text(output)
    lines = output.splitlines()
    if LINKED not in lines:
        return [f"the netlist did not link, see {log}"], None
    faults = []
    for line in lines[lines.index(LINK_START) + 1:lines.index(LINKED)]:
        if re.match(r"(Warning|Error)\b", line) or "[WARNING" in line or "[ERROR" in line:
            faults.append(f"link: {line.strip()}")
    if START not in lines:
        return faults + [f"the timer stopped before reading, see {log}"], None
    ends = [line for line in lines if line.startswith(END)]
    body = lines[lines.index(START) + 1:lines.index(ends[0]) if ends else len(lines)]
    for line in body:
        if re.match(r"(Warning|Error)\b", line) or "[WARNING" in line or "[ERROR" in line:
            faults.append(line.strip())
    if not ends:
        return faults + [f"the timer ended ({result.returncode}) before the end of the file, see {log}"], None
    clocks = int(ends[0].split()[-1])
    if result.returncode != 0:
        faults.append(f"the timer ended with {result.returncode}, see {log}")
    return faults, clocks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdc", type=Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--liberty", nargs="+", action="append", required=True, metavar=("CORNER", "FILE"),
                        help="a corner's name and its Liberty files; one session a corner")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--timer", default="sta")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    label = f"check_sdc {args.sdc.name}"
    inputs = [args.sdc, args.netlist] + [Path(f) for corner in args.liberty for f in corner[1:]]
    missing = [str(path) for path in inputs if not path.is_file() or path.stat().st_size == 0]
    if missing or any(len(corner) < 2 for corner in args.liberty):
        print(f"FAIL {label}: missing or empty inputs: {', '.join(missing) or 'a corner without Liberty'}")
        return 2
    args.work.mkdir(parents=True, exist_ok=True)

    text = args.sdc.read_text()
    failed = 0
    faults = portability(text)
    if faults:
        failed += 1
        print(f"FAIL {label} portability: {len(faults)} lines depend on this machine")
        for fault in faults[:20]:
            print(f"  {fault}")
    else:
        print(f"PASS {label} portability: no path, file name or file command")

    for corner, *libraries in args.liberty:
        faults, clocks = read_back(args.timer, args.sdc, args.netlist, args.top, corner, libraries,
                                   args.work, args.timeout)
        if clocks == 0:
            faults.append("the file defines no clock")
        if faults:
            failed += 1
            print(f"FAIL {label} read back at {corner}: {len(faults)} faults")
            for fault in faults[:20]:
                print(f"  {fault}")
        else:
            print(f"PASS {label} read back at {corner}: {clocks} clocks, no warning or error "
                  f"against {args.netlist.name} and {len(libraries)} Liberty files")

    if failed:
        print(f"FAIL {label}: {failed} items failed")
        return 1
    print(f"PASS {label}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
