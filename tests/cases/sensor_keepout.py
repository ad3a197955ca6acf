# Deliberate test bug, which check-sensor must catch: one standard cell inside the sensor's 10 um keep-out.
# The first placed cell of the top's DEF moves to half the keep-out west of the sensor, 20 um above its foot.

import re

from check_sensor import KEEPOUT, SENSOR_MASTER, cell_box
from lefdef import Def


def plant(copy):
    lef = copy.lef()
    sensors = [item for item in Def(str(copy.source), lef).components.values() if item["master"] == SENSOR_MASTER]
    if len(sensors) != 1:
        raise SystemExit(f"sensor_keepout: {len(sensors)} sensors in the DEF")
    box = cell_box(sensors[0], lef)
    x = round((box[0] - KEEPOUT / 2) * 1000)
    y = round((box[1] + 2 * KEEPOUT) * 1000 / 270) * 270

    section = None
    done = False
    with open(copy.source) as source, open(copy.target, "w") as target:
        for line in source:
            words = line.split()
            if words and re.fullmatch(r"[A-Z]+", words[0]) and len(words) == 3 and words[2] == ";":
                section = words[0]
            elif line.strip().startswith("END "):
                section = None
            elif not done and section == "COMPONENTS" and re.search(r"_ASAP7_75t_\S+ \+ PLACED", line):
                line = re.sub(r"\+ PLACED \( \S+ \S+ \)", f"+ PLACED ( {x} {y} )", line)
                done = True
            target.write(line)
    if not done:
        raise SystemExit("sensor_keepout: no placed standard cell in the DEF")
