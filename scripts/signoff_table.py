#!/usr/bin/env python3
"""Prints one level's sign-off run as rst: its verdict, main figures and a table of its checks with their notes."""

import argparse
import json
import pathlib
import sys

FIGURES = (
    ("setup_slack_ns", "worst setup slack", 1000.0, "ps"),
    ("hold_slack_ns", "worst hold slack", 1000.0, "ps"),
    ("ir_drop_pct", "static IR drop, worse rail", 1.0, "%"),
    ("power_mw", "power", 1.0, "mW"),
    ("clock_slew_ps", "clock slew", 1.0, "ps"),
    ("port_skew_ns", "port register skew", 1000.0, "ps"),
    ("die_area_um2", "die area", 1.0, "um2"),
    ("cell_area_um2", "cell area", 1.0, "um2"),
    ("synth_cells", "synthesized cells", 1.0, ""),
    ("all_levels_cells", "cells of all levels", 1.0, ""),
)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", type=pathlib.Path, help="report.json of a sign-off run")
    parser.add_argument("--name", required=True, help="the run's name, such as S19")
    args = parser.parse_args()
    report = json.loads(args.report.read_text())
    for key in ("name", "verdict", "release", "figures", "checks"):
        if key not in report:
            print(f"signoff_table: {args.report} has no {key}", file=sys.stderr)
            return 1

    level = report["name"]
    release = "with the release bars" if report["release"] else "without the release bars"
    print(f"Run {args.name} of ``{level}``, {release}: SIGNOFF {report['verdict']}.")
    print()
    shown = [(label, report["figures"][key] * scale, unit) for key, label, scale, unit in FIGURES
             if key in report["figures"]]
    if shown:
        texts = [f"{label} {value:,.0f}" if unit in ("", "um2") else f"{label} {value:,.2f} {unit}"
                 for label, value, unit in shown]
        print("Figures: " + "; ".join(text + (" um2" if text.startswith(("die", "cell area")) else "") for text in texts) + ".")
        print()
    print(f".. list-table:: Checks of run {args.name}")
    print("   :header-rows: 1")
    print("   :widths: 14 10 76")
    print()
    print("   * - Check")
    print("     - Result")
    print("     - Items, and what the check notes it left out or estimated")
    for name, check in report["checks"].items():
        items = check.get("items", [])
        passed = sum(1 for item in items if item.get("status") == "pass")
        failed = [item for item in items if item.get("status") not in ("pass", "na")]
        status = check["status"].upper()
        if status == "NA":
            status = "N/A"
        lines = []
        if items:
            lines.append(f"{passed} of {len(items)} items passed.")
        for item in failed:
            lines.append(f"{item.get('status')}: {item.get('name')}: {item.get('text', '')}.")
        if check["status"] == "na" and check.get("reason"):
            lines.append(check["reason"] + ".")
        for note in check.get("notes", []):
            lines.append(f"Note: {note}.")
        text = " ".join(line.replace("..", ".") for line in lines) or "-"
        print(f"   * - ``{name}``")
        print(f"     - {status}")
        print(f"     - {text}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
