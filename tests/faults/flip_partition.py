#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# flip_partition.py: deliberate test bug, partition turned in a DEF copy
# ----------------------------------------------------------------------------

import pathlib
import re
import sys

source, target, instance = sys.argv[1:4]
flipped = {"N": "FN", "FN": "N", "S": "FS", "FS": "S"}
pattern = re.compile(r"^(\s*- %s \S+ \+ (?:FIXED|PLACED) \( -?\d+ -?\d+ \) )(\w+)( ;)" % re.escape(instance), re.M)

text = pathlib.Path(source).read_text()
text, count = pattern.subn(lambda match: match.group(1) + flipped[match.group(2)] + match.group(3), text, count=1)
if count != 1:
    sys.exit(f"flip_partition: no placed component {instance} in {source}")
pathlib.Path(target).parent.mkdir(parents=True, exist_ok=True)
pathlib.Path(target).write_text(text)
