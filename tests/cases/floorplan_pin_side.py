# Deliberate test bug, which the placed floorplan check (slice-check) must catch: mc_wr_data[0] on the wrong edge.
# The pin is moved from the slice's outer (south) edge to the north edge of the die.

import re


def plant(copy):
    text = copy.read()
    die = re.search(r"^DIEAREA \( \S+ \S+ \) \( \S+ (\S+) \) ;", text, re.M)
    if die is None:
        raise SystemExit("floorplan_pin_side: the DEF has no DIEAREA")
    text, count = re.subn(r"(- mc_wr_data\[0\] \+ NET[^;]*?\+ (?:PLACED|FIXED) \( \S+ )\S+( \))",
                          rf"\g<1>{die.group(1)}\2", text, count=1)
    if not count:
        raise SystemExit("floorplan_pin_side: no placed pin mc_wr_data[0] in the DEF")
    copy.write(text)
