#!/usr/bin/env python3
"""Holds the thermal sensor in the assembled top to its keep-out, routing blockage and own supply."""

import argparse
import os
import re
import subprocess
import sys

from check_floorplan import flow_settings
from lefdef import LayoutError, Def, covers, grow, overlaps, placed_box, read_lef, touches, transform_rect

SENSOR_MASTER = "thermal_sensor"
PLAN_CENTRE = (393.2, 154.98)
KEEPOUT = 10.0
BLOCKED_LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7")
BLOCKED_CUTS = ("V1", "V2", "V3", "V4", "V5", "V6")
# The routing blockage stops short of the sensor's edges so that the router reaches its
# M4 pins from outside, and wires of the sensor's own nets may enter this band.
PIN_BAND = 1.0
# place_macro puts macro pins on tracks, which moves a macro by up to a track pitch.
PLACE_SNAP = 0.15
ANALOG = ("VDDA", "VSSA")


def bump_sites(project):
    output = subprocess.run(["tclsh", os.path.join(project, "flow", "ntw_top", "bumps.tcl"), "sites"],
                            check=True, capture_output=True, text=True).stdout
    sites = {}
    for line in output.splitlines():
        match = re.match(r"sources\.(\S+) = \[(.*)\]$", line)
        if match:
            sites[match.group(1)] = [(layer, float(x), float(y)) for layer, x, y in
                                     re.findall(r'\["(\S+)", (\S+), (\S+)\]', match.group(2))]
    if not all(net in sites for net in ANALOG):
        raise LayoutError(f"bumps.tcl gave no sites for {' and '.join(ANALOG)}")
    return sites


def box_text(box):
    return "(" + ", ".join(f"{value:.3f}" for value in box) + ")"


def cell_box(component, lef):
    return placed_box(component["x"], component["y"], component["orient"], lef["macros"][component["master"]]["size"])


def connected_groups(shapes):
    """Union of same-layer shapes that touch; each shape is (layer, box, group), group tying a via's layers."""
    parent = list(range(len(shapes)))

    def find(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    def join(a, b):
        parent[find(a)] = find(b)

    by_group = {}
    for index, (layer, box, group) in enumerate(shapes):
        if group is not None:
            by_group.setdefault(group, []).append(index)
    for members in by_group.values():
        for member in members[1:]:
            join(members[0], member)
    for first in range(len(shapes)):
        for second in range(first + 1, len(shapes)):
            if shapes[first][0] == shapes[second][0] and touches(shapes[first][1], shapes[second][1]):
                join(first, second)
    return [find(index) for index in range(len(shapes))]


def check(design, lef, sites):
    faults = []
    figures = {}

    # Sensor
    sensors = [name for name, component in design.components.items() if component["master"] == SENSOR_MASTER]
    if len(sensors) != 1:
        return figures, [f"found {len(sensors)} {SENSOR_MASTER} instances, planned one"]
    sensor_name = sensors[0]
    sensor = design.components[sensor_name]
    if sensor["x"] is None:
        return figures, [f"sensor {sensor_name} is not placed"]
    sensor_lef = lef["macros"][SENSOR_MASTER]
    sensor_box = cell_box(sensor, lef)
    centre = ((sensor_box[0] + sensor_box[2]) / 2, (sensor_box[1] + sensor_box[3]) / 2)
    figures["sensor"] = f"{sensor_name} {box_text(sensor_box)}, centre ({centre[0]:.3f}, {centre[1]:.3f})"
    if max(abs(centre[0] - PLAN_CENTRE[0]), abs(centre[1] - PLAN_CENTRE[1])) > PLACE_SNAP:
        faults.append(f"sensor centre ({centre[0]:.3f}, {centre[1]:.3f}) is off the planned {PLAN_CENTRE}")

    # Keep-out
    keepout = grow(sensor_box, KEEPOUT)
    intruders = []
    nearest = None
    for name, component in design.components.items():
        macro = lef["macros"].get(component["master"])
        if macro is None:
            faults.append(f"no LEF for {component['master']}")
            break
        if not macro["class"].startswith("CORE") or component["x"] is None:
            continue
        box = cell_box(component, lef)
        gap = max(sensor_box[0] - box[2], box[0] - sensor_box[2], sensor_box[1] - box[3], box[1] - sensor_box[3], 0.0)
        nearest = gap if nearest is None else min(nearest, gap)
        if overlaps(box, keepout):
            intruders.append(f"{name} at ({component['x']:.3f}, {component['y']:.3f})")
    figures["keepout_cells"] = len(intruders)
    figures["nearest_cell_um"] = "none" if nearest is None else f"{nearest:.3f}"
    if intruders:
        faults.append(f"{len(intruders)} cells within {KEEPOUT} um of the sensor, first {intruders[0]}")
    if not any(blockage["layer"] is None and not blockage["soft"] and covers(blockage["box"], keepout)
               for blockage in design.blockages):
        faults.append(f"no hard placement blockage covers the keep-out {box_text(keepout)}")

    # Routing blockage
    inner = grow(sensor_box, -PIN_BAND)
    insets = []
    for layer in BLOCKED_LAYERS:
        found = [blockage["box"] for blockage in design.blockages
                 if blockage["layer"] == layer and not blockage["soft"] and covers(blockage["box"], inner)]
        if not found:
            faults.append(f"no {layer} routing blockage covers the sensor to within {PIN_BAND} um of its edges")
            continue
        box = found[0]
        insets.append(max(box[0] - sensor_box[0], box[1] - sensor_box[1], sensor_box[2] - box[2], sensor_box[3] - box[3]))
    figures["blocked_layers"] = f"{len(insets)} of {len(BLOCKED_LAYERS)}"
    if insets:
        figures["blockage_inset_um"] = f"{max(insets):.3f}"

    # Signal wires over the sensor
    sensor_nets = {net for net, pins in design.net_pins.items() if any(inst == sensor_name for inst, _ in pins)}
    figures["routed_nets"] = design.routed_nets
    if design.routed_nets == 0:
        faults.append("the DEF has no signal routing, so wires over the sensor cannot be checked")
    crossing = []
    pin_access = 0
    for net, (layer, box, kind) in design.wires:
        if layer not in BLOCKED_LAYERS + BLOCKED_CUTS or not overlaps(box, sensor_box):
            continue
        if net in sensor_nets and not overlaps(box, inner):
            pin_access += 1
        else:
            crossing.append(f"{net} on {layer} {box_text(box)}")
    figures["signal_shapes_over_sensor"] = len(crossing)
    figures["sensor_pin_shapes"] = pin_access
    if crossing:
        faults.append(f"{len(crossing)} signal wire or via shapes on M1 to M7 over the sensor, first {crossing[0]}")

    # Supply wires below M8 over the sensor
    supply_over = [f"{net} on {layer} {box_text(box)}" for net, (layer, box, kind) in design.special_wires
                   if layer in BLOCKED_LAYERS + BLOCKED_CUTS and overlaps(box, sensor_box)]
    figures["supply_shapes_below_m8_over_sensor"] = len(supply_over)
    if supply_over:
        faults.append(f"{len(supply_over)} supply shapes on M1 to M7 over the sensor, first {supply_over[0]}")

    # Own supplies
    for analog in ANALOG:
        nets = [net for net, pins in list(design.special_pins.items()) + list(design.net_pins.items())
                if (sensor_name, analog) in pins or ("*", analog) in pins]
        if nets != [analog]:
            faults.append(f"sensor pin {analog} is on {' and '.join(nets) or 'no net'}, not on {analog} alone")
            continue
        shapes = [(layer, box, None if kind == "wire" else kind) for layer, box, kind in design.special.get(analog, [])]
        pin_shapes = [(layer, transform_rect(rect, sensor["orient"], sensor_lef["size"], (sensor["x"], sensor["y"])))
                      for layer, rect in sensor_lef["pins"].get(analog, [])]
        if not pin_shapes:
            faults.append(f"the sensor's LEF has no {analog} pin shapes")
            continue
        first_pin = len(shapes)
        shapes += [(layer, box, f"pin {analog}") for layer, box in pin_shapes]
        bumps = [(x, y) for layer, x, y in sites[analog] if layer == "M9"]
        if len(bumps) != 1:
            faults.append(f"{len(bumps)} {analog} bump sites, planned one")
            continue
        bump = bumps[0]
        groups = connected_groups(shapes)
        pin_groups = {groups[index] for index in range(first_pin, len(shapes))}
        straps = [index for index, (layer, box, group) in enumerate(shapes[:first_pin])
                  if layer == "M9" and group is None and covers(box, (bump[0], bump[1], bump[0], bump[1]))]
        reached = [index for index in straps if groups[index] in pin_groups]
        if not straps:
            faults.append(f"no M9 strap of {analog} lies under its bump at {bump}")
        elif not reached:
            faults.append(f"the {analog} strap under the bump at {bump} does not reach the sensor's {analog} pin")
        else:
            strap = shapes[reached[0]][1]
            margin = min(bump[0] - strap[0], strap[2] - bump[0], bump[1] - strap[1], strap[3] - bump[1])
            figures[f"{analog}_bump"] = f"({bump[0]}, {bump[1]}) on strap {box_text(strap)}, {margin:.3f} um inside"
        figures[f"{analog}_shapes"] = first_pin

        # The analog net must touch neither core rail on any layer.
        for rail in ("VDD", "VSS"):
            joined = [box for net, (layer, box, kind) in design.special_wires if net == rail and any(
                layer == own_layer and touches(box, own_box) for own_layer, own_box, _ in shapes)]
            if joined:
                faults.append(f"{analog} touches {rail} at {box_text(joined[0])}")
    return figures, faults


class NearSensor:
    """Keeps, while the DEF is read, only the wiring over the sensor and its keep-out."""

    def __init__(self, size):
        self.size = size
        self.reach = None

    def __call__(self, design, net, shape):
        if self.reach is None:
            sensors = [item for item in design.components.values() if item["master"] == SENSOR_MASTER]
            if len(sensors) != 1 or sensors[0]["x"] is None:
                return False
            x, y = sensors[0]["x"], sensors[0]["y"]
            self.reach = grow((x, y, x + self.size[0], y + self.size[1]), KEEPOUT)
        return overlaps(shape[1], self.reach)


def break_copy(path, kind, folder, sensor_box):
    """A copy of the DEF with one fault of the given kind, made line by line."""
    broken = os.path.join(folder, f"broken_{kind}.def")
    section = None
    done = False
    statement_routed = False
    statement_name = None
    removed = 0
    with open(path) as source, open(broken, "w") as target:
        for line in source:
            stripped = line.strip()
            words = stripped.split()
            if words and re.fullmatch(r"[A-Z]+", words[0]) and len(words) == 3 and words[2] == ";":
                section = words[0]
                if kind == "blockage" and section == "BLOCKAGES":
                    line = f"BLOCKAGES {int(words[1]) - 1} ;\n"
            elif stripped.startswith("END "):
                section = None
            elif done:
                pass
            elif kind == "keepout" and section == "COMPONENTS" and re.search(r"_ASAP7_75t_\S+ \+ PLACED", line):
                x = sensor_box[0] - KEEPOUT / 2
                y = sensor_box[1] + 2 * KEEPOUT
                line = re.sub(r"\+ PLACED \( \S+ \S+ \)", f"+ PLACED ( {round(x * 1000)} {round(y * 1000 / 270) * 270} )", line)
                done = True
            elif kind == "blockage" and section == "BLOCKAGES" and stripped.startswith("- LAYER M5 "):
                line = ""
                done = True
            elif kind == "vdda" and section == "SPECIALNETS":
                # Every via of VDDA goes, so its straps no longer reach the sensor's pins.
                if stripped.startswith("- "):
                    statement_name = words[1]
                elif statement_name == "VDDA" and stripped.startswith("NEW ") and re.search(r"\) [A-Za-z]\S*( ;)?$", stripped):
                    line = "    ;\n" if stripped.endswith(";") else ""
                    removed += 1
                if statement_name == "VDDA" and stripped.endswith(";"):
                    done = removed > 0
            elif kind == "wire" and section == "NETS":
                if stripped.startswith("- "):
                    statement_routed = False
                    statement_name = words[1]
                if "+ ROUTED" in stripped:
                    statement_routed = True
                if stripped.endswith(";") and statement_name:
                    y = round((sensor_box[1] + sensor_box[3]) / 2 * 1000)
                    x0 = round((sensor_box[0] - 2) * 1000)
                    x1 = round((sensor_box[2] + 2) * 1000)
                    keyword = "NEW" if statement_routed else "+ ROUTED"
                    line = line.rstrip()[:-1].rstrip() + f"\n      {keyword} M5 ( {x0} {y} ) ( {x1} {y} ) ;\n"
                    done = True
            target.write(line)
    if not done:
        raise SystemExit(f"check_sensor: could not break the copy ({kind})")
    return broken


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True, help="the top's config.mk, for its LEFs")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed top")
    parser.add_argument("--report", help="file for figures and faults")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--break", dest="break_kind", choices=["keepout", "wire", "vdda", "blockage"],
                        help="check a copy of the DEF with one fault of this kind put in")
    parser.add_argument("--broken-dir", help="folder for the broken copy")
    options = parser.parse_args()

    project = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    lines = []
    try:
        settings = flow_settings(os.path.abspath(options.config), options.flow_home)
        lefs = [settings["TECH_LEF"]] + settings["SC_LEF"].split() + settings["ADDITIONAL_LEFS"].split()
        lef = read_lef(lefs)
        if SENSOR_MASTER not in lef["macros"]:
            raise LayoutError(f"no LEF names {SENSOR_MASTER}")
        sites = bump_sites(project)
        def_file = options.def_file
        if options.break_kind:
            placed = Def(def_file, lef)
            sensor = [component for component in placed.components.values() if component["master"] == SENSOR_MASTER][0]
            sensor_box = cell_box(sensor, lef)
            os.makedirs(options.broken_dir, exist_ok=True)
            def_file = break_copy(def_file, options.break_kind, options.broken_dir, sensor_box)
            print(f"check_sensor: checking {def_file}")
        design = Def(def_file, lef, special_nets=ANALOG, keep_wire=NearSensor(lef["macros"][SENSOR_MASTER]["size"]))
        figures, faults = check(design, lef, sites)
    except (LayoutError, OSError, subprocess.CalledProcessError, KeyError, ValueError, IndexError) as error:
        figures, faults = {}, [f"could not run: {error}"]

    lines = [f"{name} {value}" for name, value in figures.items()] + [f"FAULT {fault}" for fault in faults]
    for line in lines:
        print(f"check_sensor: {line}")
    if options.report:
        with open(options.report, "w") as report:
            report.write(f"DEF {options.def_file}\n" + "\n".join(lines) + "\n")
    summary = (f"keep-out {figures.get('keepout_cells', '-')} cells (nearest {figures.get('nearest_cell_um', '-')} um), "
               f"blocked {figures.get('blocked_layers', '-')}, "
               f"{figures.get('signal_shapes_over_sensor', '-')} signal shapes over it in {figures.get('routed_nets', '-')} routed nets, "
               f"VDDA {'reaches its bump' if 'VDDA_bump' in figures else 'open'}, "
               f"VSSA {'reaches its bump' if 'VSSA_bump' in figures else 'open'}")
    if faults:
        print(f"check_sensor: FAIL, {len(faults)} faults, first: {faults[0]}; {summary}")
        return 1
    print(f"check_sensor: PASS; {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
