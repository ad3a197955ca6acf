#!/usr/bin/env python3
"""Copy a DEF without its SPECIALNETS section, for a picture in which cells show."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()
stripped, count = re.subn(r"\nSPECIALNETS .*?END SPECIALNETS\n", "\n", text, flags=re.S)
if count != 1:
    sys.exit(f"{source}: expected one SPECIALNETS section, found {count}")
with open(target, "w") as handle:
    handle.write(stripped)
