# Deliberate test bug, which check-sensor must catch: VDDA no longer reaches the sensor.
# The VDDA special net loses its vias, so its straps no longer reach the sensor's pins.

import re


def plant(copy):
    section = None
    name = None
    removed = 0
    done = False
    with open(copy.source) as source, open(copy.target, "w") as target:
        for line in source:
            stripped = line.strip()
            words = stripped.split()
            if words and re.fullmatch(r"[A-Z]+", words[0]) and len(words) == 3 and words[2] == ";":
                section = words[0]
            elif stripped.startswith("END "):
                section = None
            elif not done and section == "SPECIALNETS":
                if stripped.startswith("- "):
                    name = words[1]
                elif name == "VDDA" and stripped.startswith("NEW ") and re.search(r"\) [A-Za-z]\S*( ;)?$", stripped):
                    line = "    ;\n" if stripped.endswith(";") else ""
                    removed += 1
                if name == "VDDA" and stripped.endswith(";"):
                    done = removed > 0
            target.write(line)
    if not done:
        raise SystemExit("sensor_vdda: no via of VDDA in the DEF")
