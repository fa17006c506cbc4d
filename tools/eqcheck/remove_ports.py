#!/usr/bin/env python3
import argparse
import re
import sys


def remove_ports(text, top, ports):
    header = re.compile(r"(\bmodule\s+\\?%s\s*\()(.*?)(\)\s*;)" % re.escape(top), re.S)
    found = header.search(text)
    if not found:
        raise ValueError(f"module {top} not found")
    names = [name.strip() for name in found.group(2).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        raise ValueError(f"{top} has no port {', '.join(missing)}")
    kept = ",\n    ".join(name for name in names if name not in ports)
    text = text[:found.start(2)] + kept + text[found.end(2):]

    body_end = text.find("endmodule", found.end())
    if body_end < 0:
        raise ValueError(f"module {top} has no end")
    body = text[found.start():body_end]
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port), re.M)
        body, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", body)
        if count != 1:
            raise ValueError(f"{top}: {count} output declarations of {port}")
    return text[:found.start()] + body + text[body_end:]


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with output ports of its top turned into wires.")
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    try:
        with open(args.netlist) as source:
            text = source.read()
        text = remove_ports(text, args.top, args.port)
    except (OSError, ValueError) as error:
        print(f"remove_ports: {error}", file=sys.stderr)
        return 1
    with open(args.output, "w") as target:
        target.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
