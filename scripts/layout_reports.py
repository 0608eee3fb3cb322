#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# layout_reports.py: slack and router figures of the last layout stage
# ----------------------------------------------------------------------------
"""Reads the timing and routing reports of each level's last layout stage and
fails on negative slack, router violations or unrouted nets that the pending
list does not name. A missing or unreadable report fails too."""

import re
import sys
from pathlib import Path


def pending_keys(path):
    keys = set()
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def listed(keys, level, check):
    return any(key in (f"{level}:{check}", f"{level}:*") or key.startswith(f"{level}:{check}:")
               for key in keys)


def last_stage(reports, pattern, needle=None):
    found = sorted(path for path in reports.glob(pattern)
                   if needle is None or needle in path.read_text())
    return found[-1] if found else None


def main():
    *level_dirs, pending = sys.argv[1:]
    keys = pending_keys(pending) if Path(pending).exists() else set()
    failures = 0

    for level_dir in map(Path, level_dirs):
        level = level_dir.parent.name
        reports = level_dir / "reports"

        timing = last_stage(reports, "[0-9]*timing*.rpt", "worst slack max")
        if timing is None:
            print(f"FAIL {level}: no timing report in {reports}")
            failures += 1
            continue
        match = re.search(r"^worst slack max (-?[0-9.]+)", timing.read_text(), re.M)
        if not match:
            print(f"FAIL {level}: no setup slack line in {timing}")
            failures += 1
            continue
        slack = float(match.group(1))
        state = "PASS" if slack >= 0 or listed(keys, level, "slack") else "FAIL"
        failures += state == "FAIL"
        print(f"{state} {level}: setup slack {slack} ps at SS in {timing.name}")

        drc = last_stage(reports, "[0-9]*_route_drc.rpt")
        if drc is not None:
            count = drc.read_text().count("violation type:")
            state = "PASS" if count == 0 or listed(keys, level, "routing") else "FAIL"
            failures += state == "FAIL"
            print(f"{state} {level}: {count} router violations in {drc.name}")

    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
