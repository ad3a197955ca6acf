#!/usr/bin/env python3
"""Holds a hand-off abstract to its level's ports, pin edges and layers, supply pins and obstructions."""

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

METALS = [f"M{index}" for index in range(1, 10)]
EDGES = ("west", "east", "south", "north")


def read_macro(path, name):
    with open(path) as handle:
        text = handle.read()
    match = re.search(rf"^MACRO {re.escape(name)}\n(.*?)^END {re.escape(name)}\n", text, re.S | re.M)
    if not match:
        raise SystemExit(f"check_handoff_lef: {path} has no macro {name}")
    body = match.group(1)
    macro = {"class": None, "size": None, "pins": {}, "obstructions": collections.defaultdict(list)}
    pin = None
    section = None
    layer = None
    for line in body.splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        key = words[0]
        if pin is None and section is None:
            if key == "CLASS":
                macro["class"] = words[1]
            elif key == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif key == "PIN":
                pin = {"name": words[1], "direction": None, "use": None, "shapes": []}
            elif key == "OBS":
                section = "obstructions"
        elif pin is not None:
            if key == "END" and len(words) > 1 and words[1] == pin["name"]:
                macro["pins"][pin["name"]] = pin
                pin = None
            elif key == "DIRECTION":
                pin["direction"] = words[1]
            elif key == "USE":
                pin["use"] = words[1]
            elif key == "LAYER":
                layer = words[1]
            elif key == "RECT":
                pin["shapes"].append((layer, tuple(float(word) for word in words[-4:])))
        elif key == "END":
            section = None
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT":
            macro["obstructions"][layer].append(tuple(float(word) for word in words[-4:]))
    return text, macro


def netlist_ports(path, design):
    modules = netlist.read(path)
    if design not in modules:
        raise SystemExit(f"check_handoff_lef: {path} has no module {design}")
    module = modules[design]
    ports = {}
    for name, direction in module.ports.items():
        for bit in module.bits(name):
            ports[bit] = direction.upper()
    return ports


def edge_of(rect, size, tolerance=0.001):
    width, height = size
    found = []
    if rect[0] <= tolerance:
        found.append("west")
    if rect[2] >= width - tolerance:
        found.append("east")
    if rect[1] <= tolerance:
        found.append("south")
    if rect[3] >= height - tolerance:
        found.append("north")
    return found


def layer_list(text):
    """M1-M5 or M4,M6 as a list of layer names."""
    layers = []
    for part in text.split(","):
        if "-" in part:
            low, high = part.split("-")
            layers += METALS[METALS.index(low):METALS.index(high) + 1]
        elif part:
            layers.append(part)
    return layers


def broken(text, kind, macro, supplies):
    """The abstract with one fault put in, for the check's own test."""
    if kind == "pin":
        name = next(name for name, pin in macro["pins"].items() if pin["use"] == "SIGNAL")
        return re.sub(rf"^  PIN {re.escape(name)}\n.*?^  END {re.escape(name)}\n", "", text, count=1, flags=re.S | re.M)
    if kind == "supply":
        name = next(iter(supplies))
        return re.sub(rf"^  PIN {re.escape(name)}\n.*?^  END {re.escape(name)}\n", "", text, count=1, flags=re.S | re.M)
    if kind == "obstruction":
        return re.sub(r"^(  OBS\n)(.*?)(^  END\n)", lambda match: match.group(1) + re.sub(
            r"^\s*LAYER M1 ;\n(\s*RECT[^\n]*\n)*", "", match.group(2), flags=re.M) + match.group(3),
            text, count=1, flags=re.S | re.M)
    raise SystemExit(f"check_handoff_lef: no fault of kind {kind}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True, help="the level's netlist, for its ports")
    parser.add_argument("--design", required=True)
    parser.add_argument("--edge", action="append", default=[], metavar="EDGE=LAYERS",
                        help="an edge that may hold signal pins, and their layers (north=M3,M5)")
    parser.add_argument("--supply", action="append", default=[], metavar="NET=LAYERS",
                        help="a supply pin and exactly the layers of its shapes (VDD=M8,M9)")
    parser.add_argument("--obstructions", required=True, metavar="LAYERS",
                        help="metal layers that must be obstructed, and no other (M1-M7)")
    parser.add_argument("--report", help="pins by edge and layer")
    parser.add_argument("--break", dest="break_kind", choices=["pin", "supply", "obstruction"],
                        help="check a copy with one fault put in, which must fail")
    arguments = parser.parse_args()

    edges = {}
    for item in arguments.edge:
        edge, _, layers = item.partition("=")
        if edge not in EDGES:
            raise SystemExit(f"check_handoff_lef: no edge {edge}")
        edges[edge] = layer_list(layers)
    supplies = {}
    for item in arguments.supply:
        net, _, layers = item.partition("=")
        supplies[net] = layer_list(layers)
    obstructed = layer_list(arguments.obstructions)

    text, macro = read_macro(arguments.lef, arguments.design)
    if arguments.break_kind:
        with open(arguments.lef) as handle:
            text = broken(handle.read(), arguments.break_kind, macro, supplies)
        broken_path = arguments.lef + f".broken_{arguments.break_kind}"
        with open(broken_path, "w") as handle:
            handle.write(text)
        text, macro = read_macro(broken_path, arguments.design)
        os.remove(broken_path)

    faults = []
    if macro["class"] != "BLOCK":
        faults.append(f"class {macro['class']}, not BLOCK")
    if macro["size"] is None:
        raise SystemExit("check_handoff_lef: the macro has no SIZE")

    # Signal pins against the netlist's ports
    ports = netlist_ports(arguments.netlist, arguments.design)
    signals = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(set(ports) - set(signals)):
        faults.append(f"port {name} has no pin")
    for name in sorted(set(signals) - set(ports)):
        faults.append(f"pin {name} is no port of the netlist")

    table = collections.Counter()
    for name, pin in sorted(signals.items()):
        if name in ports and pin["direction"] != ports[name]:
            faults.append(f"pin {name} is {pin['direction']}, the port {ports[name]}")
        if not pin["shapes"]:
            faults.append(f"pin {name} has no shape")
            continue
        places = set()
        for layer, rect in pin["shapes"]:
            sides = edge_of(rect, macro["size"])
            if len(sides) != 1:
                faults.append(f"pin {name} on {layer} touches {len(sides)} edges")
                continue
            places.add((sides[0], layer))
        for side, layer in places:
            if side not in edges:
                faults.append(f"pin {name} is on the {side} edge, which holds no pins")
            elif layer not in edges[side]:
                faults.append(f"pin {name} is on {layer} at the {side} edge, not on {','.join(edges[side])}")
            table[(side, layer)] += 1

    # Supply pins
    for net, layers in supplies.items():
        pin = macro["pins"].get(net)
        if pin is None:
            faults.append(f"supply pin {net} is missing")
            continue
        if pin["use"] not in ("POWER", "GROUND"):
            faults.append(f"supply pin {net} has USE {pin['use']}")
        found = {layer for layer, rect in pin["shapes"]}
        for layer in sorted(set(layers) - found):
            faults.append(f"supply pin {net} has no shape on {layer}")
        for layer in sorted(found - set(layers)):
            faults.append(f"supply pin {net} has shapes on {layer}")
        table[("supply " + net, ",".join(sorted(found)))] += len(pin["shapes"])
    for name, pin in macro["pins"].items():
        if pin["use"] in ("POWER", "GROUND") and name not in supplies:
            faults.append(f"supply pin {name} is not one of {' '.join(supplies)}")

    # Obstructions
    for layer in obstructed:
        if not macro["obstructions"].get(layer):
            faults.append(f"no obstruction on {layer}")
    for layer in METALS:
        if layer not in obstructed and macro["obstructions"].get(layer):
            faults.append(f"obstruction on {layer}")

    lines = [f"{arguments.design}: {macro['size'][0]:g} x {macro['size'][1]:g} um, {len(signals)} signal pins"]
    for (place, layer), count in sorted(table.items()):
        lines.append(f"  {place:14s} {layer:10s} {count}")
    lines.append("  obstructions   " + ",".join(layer for layer in METALS if macro["obstructions"].get(layer)))
    lines += [f"FAULT {fault}" for fault in faults]
    lines.append(f"{'FAIL' if faults else 'PASS'}: {len(faults)} faults")
    print("\n".join(lines))
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
