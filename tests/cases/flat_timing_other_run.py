# Deliberate test bug, which flat timing must catch when it reads the hand-off SDC: the top's netlist
# of the sign-off run differs from the hand-off netlist in one cell, as the netlist of another run would.
# The hand-off SDC then names budgets of another layout, and the check must refuse to time with it.

import re


def plant(copy):
    text = copy.read()
    match = re.search(r"^(\s*)INVx1_ASAP7_75t_R (\S+) \(", text, re.M)
    if not match:
        raise SystemExit("flat_timing_other_run: no INVx1_ASAP7_75t_R instance in the netlist")
    start, end = match.span()
    changed = f"{match.group(1)}INVx2_ASAP7_75t_R {match.group(2)} ("
    copy.write(text[:start] + changed + text[end:])
    return {"kind": "resized", "instance": match.group(2), "from": "INVx1_ASAP7_75t_R", "to": "INVx2_ASAP7_75t_R"}
