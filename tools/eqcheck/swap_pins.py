#!/usr/bin/env python3
"""Copy a flat netlist with the nets of two pins of one cell exchanged, as a known fault."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--cell", required=True, help="regular expression for the library cell")
    parser.add_argument("--instance", help="instance to change; the first one of the cell by default")
    parser.add_argument("--pins", nargs=2, required=True)
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    statement = re.compile(r"^\s*(%s)\s+(\S+)\s*\((.*?)\);" % args.cell, re.M | re.S)
    for match in statement.finditer(text):
        cell, instance, connections = match.group(1), match.group(2).lstrip("\\"), match.group(3)
        if args.instance is not None and instance != args.instance:
            continue
        found = [re.search(r"\.%s\s*\(([^()]*)\)" % re.escape(pin), connections) for pin in args.pins]
        if None in found:
            continue
        first, second = found
        if not first.group(1).strip() or first.group(1).strip() == second.group(1).strip():
            continue

        # The later connection is replaced first, so that the earlier offsets stay valid.
        edits = sorted([(first.span(1), second.group(1)), (second.span(1), first.group(1))], reverse=True)
        for (start, end), net in edits:
            connections = connections[:start] + net + connections[end:]
        start, end = match.span(3)
        with open(args.output, "w") as target:
            target.write(text[:start] + connections + text[end:])
        print(f"swap_pins: {instance} ({cell}) now has {args.pins[0]} on {second.group(1).strip()} "
              f"and {args.pins[1]} on {first.group(1).strip()}")
        return

    sys.exit(f"swap_pins: no instance {args.instance or ''} of {args.cell} with "
             f"{args.pins[0]} and {args.pins[1]} on different nets")


if __name__ == "__main__":
    main()
