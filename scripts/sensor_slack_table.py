#!/usr/bin/env python3
"""Prints the sensor paths' worst slack by mode, corner and check from a top sign-off run, as an rst table.

Sign-off's sta.tsv gives each endpoint's worst path. The sensor's inputs are
endpoints of their own; for its outputs the table gives the worst slack at the
registers that take them, which bounds the sensor's own paths from below."""

import argparse
import pathlib
import sys

# Sensor pins and the data sheet's figures that their timing views carry
PINS = {
    "code": ("output", "changes 0.2 to 1.2 ns after ``clk``"),
    "valid": ("output", "changes 0.2 to 1.2 ns after ``clk``"),
    "en": ("input", "0.8 ns setup, 0.3 ns hold"),
    "sel": ("input", "0.8 ns setup, 0.3 ns hold"),
}
CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")


def sensor_pin(name, instance):
    """The sensor pin group a path end names, or None."""
    if not name.startswith(instance + "/"):
        return None
    pin = name[len(instance) + 1:].split("[")[0]
    if pin not in PINS:
        raise ValueError(f"unknown sensor pin {name}")
    return pin


def slack_rows(path):
    """(check, slack in ns, endpoint, startpoint) of each slack row of one sta.tsv."""
    rows = []
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) < 7:
            raise ValueError(f"{path}: short slack row: {line}")
        rows.append(({"max": "setup", "min": "hold"}[fields[1]], float(fields[4]), fields[5], fields[6]))
    if not rows:
        raise ValueError(f"{path}: no slack rows")
    return rows


def worst_slacks(rows, instance, capture):
    """{(pin, check): worst slack in ns}: inputs at the sensor's pins, outputs at the registers in capture."""
    worst = {}
    for check, slack, end, start in rows:
        pins = []
        pin = sensor_pin(end, instance)
        if pin is not None:
            pins.append(pin)
        for output, registers in capture.items():
            if end in registers:
                pins.append(output)
        for pin in pins:
            key = (pin, check)
            worst[key] = min(worst.get(key, slack), slack)
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=pathlib.Path, help="sign-off run folder of the top, such as build/signoff/ntw_top")
    parser.add_argument("--instance", default="u_sensor")
    parser.add_argument("--name", required=True, help="the run's name for the caption")
    args = parser.parse_args()

    rows = {}
    for mode in MODES:
        for corner in CORNERS:
            path = args.run / "timing" / mode / corner / "sta.tsv"
            if not path.is_file():
                print(f"sensor_slack_table: missing {path}", file=sys.stderr)
                return 1
            rows[(mode, corner)] = slack_rows(path)

    # Registers that take each output, from the rows that start at it
    capture = {pin: set() for pin, (direction, sheet) in PINS.items() if direction == "output"}
    for mode_rows in rows.values():
        for check, slack, end, start in mode_rows:
            pin = sensor_pin(start, args.instance)
            if pin in capture:
                capture[pin].add(end)
    capture["code"] |= capture["valid"]
    capture["valid"] = capture["code"]
    for pin, registers in capture.items():
        if not registers:
            print(f"sensor_slack_table: no register takes {pin}", file=sys.stderr)
            return 1
    table = {key: worst_slacks(mode_rows, args.instance, capture) for key, mode_rows in rows.items()}

    print(f".. list-table:: Worst slack of the sensor's paths in ns, sign-off run {args.name}")
    print("   :header-rows: 1")
    print()
    print("   * - Pin")
    print("     - Data sheet")
    print("     - Check")
    for mode in MODES:
        for corner in CORNERS:
            print(f"     - {mode} {corner}")
    for pin, (direction, sheet) in PINS.items():
        if pin == "valid":
            continue
        label = "``code`` and ``valid``, at the registers that take them" if pin == "code" else f"``{pin}``"
        for check in ("setup", "hold"):
            print(f"   * - {label} ({direction})")
            print(f"     - {sheet}")
            print(f"     - {check}")
            for mode in MODES:
                for corner in CORNERS:
                    value = table[(mode, corner)].get((pin, check))
                    if value is None:
                        print(f"sensor_slack_table: no {check} path at {pin} in {mode} {corner}", file=sys.stderr)
                        return 1
                    print(f"     - {value:+.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
