#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# swap_to_slvt.py: deliberate test bug, cells moved to SLVT
# ----------------------------------------------------------------------------

import pathlib
import re
import sys

source, target, share = sys.argv[1], sys.argv[2], float(sys.argv[3])
text = pathlib.Path(source).read_text()

cell = re.compile(r"^(\s*)((?!TAPCELL|FILLER|DECAP)\w+_ASAP7_75t_)(R|L)(\s)", re.MULTILINE)
matches = list(cell.finditer(text))
step = max(1, round(1 / share))
chosen = matches[::step]
for match in reversed(chosen):
    text = text[:match.start(3)] + "SL" + text[match.end(3):]

print(f"swap_to_slvt: {len(chosen)} of {len(matches)} RVT and LVT cells now SLVT")
pathlib.Path(target).parent.mkdir(parents=True, exist_ok=True)
pathlib.Path(target).write_text(text)
