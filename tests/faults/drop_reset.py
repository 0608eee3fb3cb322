#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# drop_reset.py: deliberate test bug, one reset assignment removed
# ----------------------------------------------------------------------------

import pathlib
import sys

source, target_dir, line_text = sys.argv[1], sys.argv[2], sys.argv[3]
lines = pathlib.Path(source).read_text().splitlines(keepends=True)
matches = [index for index, line in enumerate(lines) if line.strip() == line_text]
if not matches:
    sys.exit(f"drop_reset: no line '{line_text}' in {source}")
del lines[matches[0]]
target = pathlib.Path(target_dir) / pathlib.Path(source).name
target.parent.mkdir(parents=True, exist_ok=True)
target.write_text("".join(lines))
print(f"drop_reset: line {matches[0] + 1} of {source} removed in {target}")
