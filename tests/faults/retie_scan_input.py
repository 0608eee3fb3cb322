#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# retie_scan_input.py: deliberate test bug, one scan input tied low
# ----------------------------------------------------------------------------

import pathlib
import re
import sys

source, target, position = sys.argv[1], sys.argv[2], int(sys.argv[3])
pins = list(re.finditer(r"\.SI\((\\\S+ |[^)]*)\)", pathlib.Path(source).read_text()))
if position >= len(pins):
    sys.exit(f"retie_scan_input: {source} has {len(pins)} SI pins")

text = pathlib.Path(source).read_text()
pin = pins[position]
print(f"retie_scan_input: SI pin {position} was on {pin.group(1).strip()}, now on 1'b0")
pathlib.Path(target).parent.mkdir(parents=True, exist_ok=True)
pathlib.Path(target).write_text(text[:pin.start()] + ".SI(1'b0)" + text[pin.end():])
