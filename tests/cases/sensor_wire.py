# Deliberate test bug, which check-sensor must catch: a signal wire on M5 straight across the sensor.
# The first net of the top's DEF gets an M5 segment over the sensor's middle, 2 um past each side.

import re

from check_sensor import SENSOR_MASTER, cell_box
from lefdef import Def


def plant(copy):
    lef = copy.lef()
    sensors = [item for item in Def(str(copy.source), lef).components.values() if item["master"] == SENSOR_MASTER]
    if len(sensors) != 1:
        raise SystemExit(f"sensor_wire: {len(sensors)} sensors in the DEF")
    box = cell_box(sensors[0], lef)
    y = round((box[1] + box[3]) / 2 * 1000)
    x0 = round((box[0] - 2) * 1000)
    x1 = round((box[2] + 2) * 1000)

    section = None
    name = None
    routed = False
    done = False
    with open(copy.source) as source, open(copy.target, "w") as target:
        for line in source:
            stripped = line.strip()
            words = stripped.split()
            if words and re.fullmatch(r"[A-Z]+", words[0]) and len(words) == 3 and words[2] == ";":
                section = words[0]
            elif stripped.startswith("END "):
                section = None
            elif not done and section == "NETS":
                if stripped.startswith("- "):
                    routed = False
                    name = words[1]
                if "+ ROUTED" in stripped:
                    routed = True
                if stripped.endswith(";") and name:
                    keyword = "NEW" if routed else "+ ROUTED"
                    line = line.rstrip()[:-1].rstrip() + f"\n      {keyword} M5 ( {x0} {y} ) ( {x1} {y} ) ;\n"
                    done = True
            target.write(line)
    if not done:
        raise SystemExit("sensor_wire: no net in the DEF")
