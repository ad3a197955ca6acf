#!/usr/bin/env python3
"""Sets flat timing beside each level's own timing, for one mode."""

import argparse
import json
import re
import sys

CHECKS = (("setup", "slow", "SS"), ("hold", "fast", "FF"))

# Port groups of the slice and its placements
INSTANCES = tuple(f"u_slice{index}" for index in range(8))
GROUPS = (("ing_", "input"), ("ing_", "output"), ("cpl_", "input"), ("cpl_", "output"),
          ("drd_", "input"), ("drd_", "output"), ("inv_", "input"), ("inv_", "output"),
          ("mc_", "input"), ("mc_", "output"), ("cfg_", "input"), ("sts_", "output"),
          ("scan_", "input"), ("scan_", "output"), ("rst_", "input"))


def expected_groups(mode, check):
    """Port groups that must have a timed path through every placement.

    The raw reset has no hold check, and in functional mode the top's constraints take the
    slices' scan inputs out of timing, since the first scan flops ignore them while scan_en
    is 0. clk_core and test_mode carry no data path.
    """
    return tuple(group for group in GROUPS
                 if not (check == "hold" and group == ("rst_", "input"))
                 and not (mode == "func" and group == ("scan_", "input")))


def read_figures(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            name, _, value = line.rstrip("\n").partition(" ")
            figures[name] = value
    for needed in ("worst", "total", "failing"):
        if needed not in figures:
            raise ValueError(f"{path} has no {needed}")
    return figures


def port_slacks(figures):
    """Worst slack and path through each instance's port group, None where no path was found."""
    slacks = {}
    for name, value in figures.items():
        match = re.fullmatch(r"port_slack/([^/]+)/([^/]+)/([^/]+)", name)
        if not match:
            continue
        if value == "none":
            slacks[match.groups()] = (None, "")
        else:
            slacks[match.groups()] = (float(value), figures.get(f"port_path/{'/'.join(match.groups())}", ""))
    return slacks


def port_table(mode, check, slacks):
    """Lines of the per-instance table of one check, and the worst path of each group."""
    instances = sorted({key[0] for key in slacks} | set(INSTANCES))
    expected = expected_groups(mode, check)
    groups = list(expected) + sorted({key[1:] for key in slacks} - set(expected))
    header = ("group", "direction", *instances, "worst")
    rows = []
    paths = []
    for prefix, direction in groups:
        cells = []
        found = []
        for instance in instances:
            slack, path = slacks.get((instance, prefix, direction), (None, ""))
            cells.append("-" if slack is None else f"{slack:.1f}")
            if slack is not None:
                found.append((slack, instance, path))
        worst = min(found) if found else None
        rows.append((prefix, direction, *cells, "-" if worst is None else f"{worst[0]:.1f}"))
        if worst is not None:
            paths.append(f"{check}, {prefix} {direction}: {worst[0]:.1f} ps in {worst[1]}, {worst[2]}")
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    lines = ["  ".join(str(cell).ljust(width) if column < 2 else str(cell).rjust(width)
                       for column, (cell, width) in enumerate(zip(row, widths))).rstrip()
             for row in [header] + rows]
    return lines, paths


def signoff_slack(path, check, mode, corner):
    with open(path) as handle:
        figures = json.load(handle).get("figures", {})
    pattern = re.compile(rf"^{check}_slack_{mode}_({corner}|{dict(SS='slow', FF='fast')[corner]})_ns$", re.I)
    found = [value for name, value in figures.items() if pattern.match(name)]
    if len(found) != 1:
        raise ValueError(f"{path} has no single figure {check}_slack_{mode}_{corner}_ns")
    return 1000.0 * float(found[0])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--flat", nargs=2, required=True, metavar=("SETUP", "HOLD"), help="flat figures")
    parser.add_argument("--top", nargs=2, metavar=("SETUP", "HOLD"), help="figures of the top alone")
    parser.add_argument("--slice", nargs=2, metavar=("SETUP", "HOLD"), help="figures of the slice alone")
    parser.add_argument("--signoff", nargs=2, metavar=("TOP", "SLICE"), help="report.json of each level's sign-off run")
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    faults = []
    rows = []
    paths = []
    flat_worst = {}
    port_lines = []
    port_paths = []
    source = "sign-off runs" if options.signoff else "own runs on the same netlists and parasitics"
    for index, (check, corner, signoff_corner) in enumerate(CHECKS):
        try:
            flat = read_figures(options.flat[index])
        except (OSError, ValueError) as error:
            faults.append(f"flat {check}: could not read its figures ({error})")
            continue
        levels = []
        for level, own in (("top", options.top), ("slice", options.slice)):
            try:
                if options.signoff:
                    levels.append(signoff_slack(options.signoff[0 if level == "top" else 1], check, options.mode, signoff_corner))
                elif own:
                    levels.append(float(read_figures(own[index])["worst"]))
                else:
                    raise ValueError("neither own runs nor sign-off runs given")
            except (OSError, ValueError, KeyError) as error:
                faults.append(f"{level} {check}: no level figure ({error})")
                levels.append(None)
        worst = float(flat["worst"])
        flat_worst[check] = worst
        known = [value for value in levels if value is not None]
        difference = f"{worst - min(known):+.1f}" if len(known) == 2 else "-"
        rows.append((check, corner, f"{worst:.1f}", f"{float(flat['total']):.1f}", flat["failing"],
                     *(f"{value:.1f}" if value is not None else "-" for value in levels), difference))
        for name, label in (("all", "worst"), ("into_blocks", "worst into a slice"), ("out_of_blocks", "worst out of a slice")):
            if f"{name}_path" in flat:
                paths.append(f"{check}, {label}: {flat[name + '_slack']} ps, {flat[name + '_path']}")
        if "clock_between" in flat:
            between = float(flat["clock_between"])
            paths.append(f"{check}, clock: the slices' registers take {flat['clock_name']} {abs(between):.1f} ps "
                         f"{'after' if between >= 0 else 'before'} the top's (means {flat['clock_block_mean']} "
                         f"and {flat['clock_top_mean']} ps)")
        if worst < 0:
            faults.append(f"flat {check} slack {worst:.1f} ps at the {corner} corner")

        slacks = port_slacks(flat)
        for instance in INSTANCES:
            for prefix, direction in expected_groups(options.mode, check):
                if slacks.get((instance, prefix, direction), (None,))[0] is None:
                    state = "no path" if (instance, prefix, direction) in slacks else "no figure"
                    faults.append(f"flat {check}: {state} through the {prefix} {direction}s of {instance}")
        lines, group_paths = port_table(options.mode, check, slacks)
        port_lines += ["", f"Worst {check} slack through each slice's port groups at the {corner} corner, ps", ""] + lines
        port_paths += group_paths

    header = ("check", "corner", "flat WNS", "flat TNS", "failing", "top alone", "slice alone", "flat - worse level")
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    lines = [f"Flat timing in {options.mode} mode, ps; level figures from {source}", ""]
    lines += ["  ".join(str(cell).rjust(width) for cell, width in zip(row, widths)) for row in [header] + rows]
    lines += [""] + paths + port_lines + [""] + port_paths + [f"FAULT {fault}" for fault in faults]
    with open(options.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(f"flat_timing_table: {line}" for line in lines if line))

    differences = "; ".join(f"{row[0]} {row[2]} ps ({row[7]} against the worse level)" for row in rows)
    if faults:
        print(f"flat_timing {options.mode}: FAIL, {len(faults)} faults, first: {faults[0]}; {differences}")
        return 1
    print(f"flat_timing {options.mode}: PASS; {differences}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
