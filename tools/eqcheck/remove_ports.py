#!/usr/bin/env python3
"""Copy a flat netlist with some ports of its top module turned into plain wires."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    header = re.search(r"\bmodule\s+\\?%s\s*\((.*?)\);" % re.escape(args.top), text, re.S)
    if header is None:
        sys.exit(f"remove_ports: no module {args.top} in {args.netlist}")
    body_end = text.find("endmodule", header.end())
    if body_end < 0:
        sys.exit(f"remove_ports: module {args.top} has no end")

    names = [name.strip() for name in header.group(1).split(",")]
    for port in args.port:
        if port not in names:
            sys.exit(f"remove_ports: {args.top} has no port {port}")
    kept = ", ".join(name for name in names if name not in args.port)
    new_header = text[header.start():header.start(1)] + kept + ");"

    body = text[header.end():body_end]
    for port in args.port:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)%s\s*;" % re.escape(port), re.M)
        body, count = declaration.subn(lambda match: match.group(1) + "wire" + match.group(2) + port + ";", body)
        if count != 1:
            sys.exit(f"remove_ports: {count} output declarations of {port} in {args.top}")

    with open(args.output, "w") as target:
        target.write(text[:header.start()] + new_header + body + text[body_end:])


if __name__ == "__main__":
    main()
