#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# damage_spef.py: deliberate test bug, nets dropped from a SPEF
# ----------------------------------------------------------------------------

import pathlib
import re
import sys

source, target, pattern = sys.argv[1], sys.argv[2], re.compile(sys.argv[3])
text = pathlib.Path(source).read_text()

names = dict(re.findall(r"^(\*\d+) (\S+)$", text.split("*PORTS", 1)[0], re.MULTILINE))
kept = []
dropped = 0
skipping = False
for line in text.splitlines(keepends=True):
    if line.startswith("*D_NET "):
        net = line.split()[1]
        skipping = bool(pattern.search(names.get(net, net)))
        dropped += skipping
    if not skipping:
        kept.append(line)
    if skipping and line.startswith("*END"):
        skipping = False

if dropped == 0:
    sys.exit(f"damage_spef: no net of {source} matches {pattern.pattern}")
print(f"damage_spef: dropped {dropped} nets matching {pattern.pattern}")
pathlib.Path(target).parent.mkdir(parents=True, exist_ok=True)
pathlib.Path(target).write_text("".join(kept))
