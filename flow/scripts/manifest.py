#!/usr/bin/env python3

import argparse
import hashlib
import json
import os
import subprocess
import sys
from datetime import datetime, timezone
from pathlib import Path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(repo, *args):
    result = subprocess.run(["git", "-C", str(repo), *args], capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"git {' '.join(args)}: {result.stderr.strip()}")
    return result.stdout


def shown(path, repo):
    path = Path(os.path.abspath(path))
    try:
        return str(path.relative_to(os.path.abspath(repo)))
    except ValueError:
        return str(path)


# The sign-off run of a level, if the build has one, and whether it judged
# the GDS that is delivered.
def signoff_line(config, folder, gds_digest, repo):
    folder = Path(folder)
    if not folder.exists():
        return f"{config}: no sign-off run in this build ({shown(folder, repo)} is absent)"
    report = folder / "report.json"
    try:
        data = json.loads(report.read_text())
        verdict = data["verdict"]
        inputs = data["inputs"]
    except (OSError, ValueError, KeyError) as error:
        raise RuntimeError(f"{report}: no readable verdict ({error})")
    judged = [name for name, digest in inputs.items() if name.endswith(".gds") and digest == gds_digest]
    other = [name for name in inputs if name.endswith(".gds")]
    if judged:
        match = f"judged this GDS ({judged[0]})"
    elif other:
        match = f"judged another GDS ({other[0]}, a different checksum)"
    else:
        match = "names no GDS among its inputs"
    return f"{config}: sign-off run {shown(folder, repo)}, verdict {verdict}, {match}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", type=Path, required=True, help="the hand-off folder")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--repo", type=Path, default=Path("."))
    parser.add_argument("--file", nargs=2, action="append", default=[], metavar=("NAME", "SOURCE"),
                        help="a delivered file, relative to the root, and the log of the run that made it")
    parser.add_argument("--layout", nargs=2, action="append", default=[], metavar=("LEVEL", "FOLDER"))
    parser.add_argument("--signoff", nargs=3, action="append", default=[], metavar=("CONFIG", "LEVEL", "FOLDER"))
    parser.add_argument("--note", action="append", default=[])
    args = parser.parse_args()

    faults = []
    rows = []
    listed = set()
    for name, source in args.file:
        path = args.root / name
        listed.add(path.resolve())
        if not path.is_file():
            faults.append(f"{name} is missing")
            continue
        size = path.stat().st_size
        if size == 0:
            faults.append(f"{name} is empty")
            continue
        if not Path(source).is_file():
            faults.append(f"{name}: the log of its run, {source}, is missing")
        rows.append((name, size, sha256(path), shown(source, args.repo)))
    if not args.file:
        faults.append("no files are listed")

    # Files left from an earlier hand-off would be delivered without a record.
    for path in sorted(args.root.rglob("*")):
        if path.is_file() and path.resolve() not in listed and path.resolve() != args.out.resolve():
            faults.append(f"{path.relative_to(args.root)} is not a listed view")

    try:
        commit = git(args.repo, "rev-parse", "HEAD").strip()
        changed = [line for line in git(args.repo, "status", "--porcelain").splitlines() if line.strip()]
        digests = {name: digest for name, _, digest, _ in rows}
        runs = []
        for config, level, folder in args.signoff:
            runs.append(signoff_line(config, folder, digests.get(f"{level}/{level}.gds"), args.repo))
    except RuntimeError as error:
        faults.append(str(error))

    if faults:
        for fault in faults:
            print(f"FAIL manifest: {fault}")
        print(f"FAIL manifest: {len(faults)} faults, {args.out} not written")
        args.out.unlink(missing_ok=True)
        return 1

    lines = ["Browallia-TIC hand-off", ""]
    lines.append(f"commit {commit}")
    if changed:
        lines.append(f"working tree not clean: {len(changed)} paths differ from the commit")
        lines += [f"  {line}" for line in changed]
    else:
        lines.append("working tree clean")
    lines.append(f"written {datetime.now(timezone.utc).strftime('%Y-%m-%d %H:%M UTC')}")
    lines.append("")
    for level, folder in args.layout:
        lines.append(f"{level}: layout {shown(folder, args.repo)}")
    lines += runs
    lines.append("")
    width = max(len(name) for name, *_ in rows)
    lines.append(f"{'file':<{width}}  {'bytes':>10}  {'sha256':<64}  made by")
    for name, size, digest, source in rows:
        lines.append(f"{name:<{width}}  {size:>10}  {digest}  {source}")
    if args.note:
        lines.append("")
        lines += [f"- {note}" for note in args.note]
    args.out.write_text("\n".join(lines) + "\n")
    print(f"PASS manifest: {len(rows)} files, none missing or empty, in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
