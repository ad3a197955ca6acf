# Deliberate test bug, which the placed floorplan check (slice-check) must catch: one scan input left open.
# The first scan-input connection in the DEF's nets is dropped, so a chain loses its link to that flop.

import re


def plant(copy):
    text, count = re.subn(r" \( \S+ SI \)", "", copy.read(), count=1)
    if not count:
        raise SystemExit("floorplan_chain: no SI connection in the DEF")
    copy.write(text)
