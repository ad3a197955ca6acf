# Deliberate test bug, which check-floorplan-routed must catch in the top: a channel over 12 um.
# Slice 2 moves 6 um east, which widens the channel between columns 1 and 2 past the limit.

import re


def plant(copy):
    section = None
    changed = 0
    with open(copy.source) as source, open(copy.target, "w") as target:
        for line in source:
            words = line.split()
            if len(words) == 3 and words[2] == ";" and words[1].isdigit():
                section = words[0]
            elif words[:1] == ["END"]:
                section = None
            elif section == "COMPONENTS" and len(words) > 2 and words[1] == "u_slice2":
                line = re.sub(r"\+ (FIXED|PLACED|FIRM) \( (\d+) ",
                              lambda match: f"+ {match.group(1)} ( {int(match.group(2)) + 6000} ", line)
                changed += 1
            target.write(line)
    if not changed:
        raise SystemExit("floorplan_routed_channel: no component u_slice2 in the DEF")
