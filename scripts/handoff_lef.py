#!/usr/bin/env python3
"""Hand-off abstract of the top: the router's closed abstract with the supply layers opened to their straps."""

import argparse
import collections
import re
import sys


def supply_shapes(path):
    shapes = collections.defaultdict(lambda: collections.defaultdict(list))
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if len(words) != 6:
                sys.exit(f"handoff_lef: {path}: line not understood: {line.strip()}")
            net, layer = words[:2]
            shapes[net][layer].append(tuple(float(word) for word in words[2:]))
    return shapes


def pin_block(net, use, layers):
    lines = [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT"]
    for layer in sorted(layers):
        lines.append(f"      LAYER {layer} ;")
        for rect in sorted(set(layers[layer])):
            lines.append("        RECT  {:g} {:g} {:g} {:g} ;".format(*rect))
    lines += ["    END", f"  END {net}"]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--abstract", required=True, help="abstract from write_abstract_lef -bloat_occupied_layers")
    parser.add_argument("--supply", required=True, help="supply shapes: NET LAYER x0 y0 x1 y1 in microns")
    parser.add_argument("--supply-layers", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.abstract) as handle:
        text = handle.read()
    shapes = supply_shapes(arguments.supply)

    # Supply pins
    # A supply pin of the abstract holds every shape of the net at the edge,
    # rails and straps of the lower layers included. The chip joins the top's
    # supply on the top layers only, so each pin is written again from its straps.
    for net, layers in shapes.items():
        match = re.search(rf"^  PIN {re.escape(net)}\n(.*?)^  END {re.escape(net)}\n", text, re.S | re.M)
        if match:
            use = re.search(r"USE (\w+) ;", match.group(1))
            if not use or use.group(1) not in ("POWER", "GROUND"):
                sys.exit(f"handoff_lef: the abstract's pin {net} is not a supply pin")
            text = text[:match.start()] + pin_block(net, use.group(1), layers) + text[match.end():]
        else:
            sys.exit(f"handoff_lef: the abstract has no pin {net}")

    # Obstructions
    # The supply layers hold nothing but those straps, so they carry no
    # obstruction, which would cover the pins.
    match = re.search(r"^  OBS\n(.*?)^  END\n", text, re.S | re.M)
    if not match:
        sys.exit("handoff_lef: the abstract has no obstructions")
    kept = []
    keep = True
    for line in match.group(1).splitlines(keepends=True):
        layer = re.match(r"\s*LAYER (\S+) ;", line)
        if layer:
            keep = layer.group(1) not in arguments.supply_layers
        if keep:
            kept.append(line)
    text = text[:match.start(1)] + "".join(kept) + text[match.end(1):]

    with open(arguments.out, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
