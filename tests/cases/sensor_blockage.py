# Deliberate test bug, which check-sensor must catch: the M5 routing blockage over the sensor is gone.
# The first M5 entry of the top's BLOCKAGES section is dropped and the section's count lowered by one.

import re


def plant(copy):
    section = None
    done = False
    with open(copy.source) as source, open(copy.target, "w") as target:
        for line in source:
            stripped = line.strip()
            words = stripped.split()
            if words and re.fullmatch(r"[A-Z]+", words[0]) and len(words) == 3 and words[2] == ";":
                section = words[0]
                if section == "BLOCKAGES":
                    line = f"BLOCKAGES {int(words[1]) - 1} ;\n"
            elif stripped.startswith("END "):
                section = None
            elif not done and section == "BLOCKAGES" and stripped.startswith("- LAYER M5 "):
                line = ""
                done = True
            target.write(line)
    if not done:
        raise SystemExit("sensor_blockage: no M5 blockage in the DEF")
