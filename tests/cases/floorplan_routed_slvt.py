# Deliberate test bug, which check-floorplan-routed must catch at either level: an SLVT share far over 35%.
# Nine of every twenty LVT and RVT cells of the DEF's components become SLVT, where the kit has that cell.

import re


def plant(copy):
    macros = copy.lef()["macros"]
    section = None
    changed = seen = 0
    with open(copy.source) as source, open(copy.target, "w") as target:
        for line in source:
            words = line.split()
            if len(words) == 3 and words[2] == ";" and words[1].isdigit():
                section = words[0]
            elif words[:1] == ["END"]:
                section = None
            elif section == "COMPONENTS":
                match = re.match(r"(\s*- \S+ )(\S+)_ASAP7_75t_(L|R)( .*)", line, re.S)
                if match and f"{match.group(2)}_ASAP7_75t_SL" in macros:
                    if seen % 20 < 9:
                        line = f"{match.group(1)}{match.group(2)}_ASAP7_75t_SL{match.group(4)}"
                        changed += 1
                    seen += 1
            target.write(line)
    if not changed:
        raise SystemExit("floorplan_routed_slvt: no LVT or RVT cell in the DEF")
