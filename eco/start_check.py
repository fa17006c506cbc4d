#!/usr/bin/env python3
import argparse
import hashlib
import sys
from pathlib import Path

# GDSII records whose data are the modification and access times of the
# library (BGNLIB) and of each structure (BGNSTR).
TIME_RECORDS = (0x01, 0x05)


def file_hash(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()


def content_hash(path):
    """SHA-256 of a GDSII stream with the time fields of its records set to zero."""
    data = bytearray(Path(path).read_bytes())
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError(f"{path}: stream ends inside a record header at byte {position}")
        length = int.from_bytes(data[position:position + 2], "big")
        if length < 4 or position + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {position}")
        if data[position + 2] in TIME_RECORDS:
            data[position + 4:position + length] = bytes(length - 4)
        position += length
    return hashlib.sha256(data).hexdigest()


def read_manifest(path):
    hashes = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) >= 3 and len(words[2]) == 64 and "/" in words[0]:
            hashes[words[0]] = words[2]
    if not hashes:
        raise ValueError(f"{path}: no file entries")
    return hashes


def read_content(path):
    hashes = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 2 or len(words[1]) != 64:
            raise ValueError(f"{path}:{number}: expected 'name sha256'")
        hashes[words[0]] = words[1]
    return hashes


def main():
    parser = argparse.ArgumentParser(description="Compares rebuilt views with a release's hand-off manifest.")
    parser.add_argument("--manifest", help="the release's MANIFEST.txt")
    parser.add_argument("--content", help="time-free hashes of the release's GDS files")
    parser.add_argument("--file", nargs=2, action="append", default=[], metavar=("NAME", "PATH"),
                        help="a manifest name and the rebuilt file")
    parser.add_argument("--content-hash", nargs="+", metavar=("NAME", "PATH"),
                        help="print 'NAME hash' for GDS files given as NAME=PATH, and compare nothing")
    args = parser.parse_args()

    if args.content_hash:
        for entry in args.content_hash:
            name, _, path = entry.partition("=")
            print(name, content_hash(path))
        return 0

    if not args.manifest or not args.file:
        parser.error("--manifest and at least one --file are needed")
    manifest = read_manifest(args.manifest)
    content = read_content(args.content) if args.content else {}
    failures = 0
    for name, path in args.file:
        if name not in manifest:
            print(f"FAIL {name}: not in {args.manifest}")
            failures += 1
            continue
        if not Path(path).is_file():
            print(f"FAIL {name}: {path} is missing")
            failures += 1
            continue
        found = file_hash(path)
        if found == manifest[name]:
            print(f"equal {name}: {path} {found}")
            continue
        if name.endswith(".gds") and name in content:
            found_content = content_hash(path)
            if found_content == content[name]:
                print(f"equal {name}: {path} differs from {manifest[name][:12]} only in the GDS time fields "
                      f"(time-free hash {found_content})")
                continue
            print(f"FAIL {name}: {path} differs beyond the time fields ({found_content[:12]} "
                  f"against {content[name][:12]})")
        else:
            print(f"FAIL {name}: {path} {found} against {manifest[name]}")
        failures += 1
    print(f"{'FAIL' if failures else 'PASS'} start check: {len(args.file) - failures} of {len(args.file)} equal")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
