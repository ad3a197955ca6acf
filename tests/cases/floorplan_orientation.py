# Deliberate test bug, which the placed floorplan check (slice-check) must catch: a register file turned to E.
# The first fakeregfile_64x64 of the placed slice's DEF is given orientation E, which the floorplan never uses.

import re


def plant(copy):
    text, count = re.subn(r"(- \S+ fakeregfile_64x64 \+ FIXED \( \S+ \S+ \)) \S+ ;", r"\1 E ;", copy.read(), count=1)
    if not count:
        raise SystemExit("floorplan_orientation: no fixed fakeregfile_64x64 in the DEF")
    copy.write(text)
