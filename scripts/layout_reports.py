#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# layout_reports.py: slack and router figures of the last layout stage
# ----------------------------------------------------------------------------
"""Judges the reports of each level's last layout stage.

    layout_reports.py LEVEL_DIR... PENDING

A level folder (build/hge_part/pnr) is named by its parent, and its reports/
folder must hold these files:

    figure             hge_part                          hge_top
    setup slack        6_route_timing.rpt                6_final_timing.rpt
    hold slack         6_route_timing_{slow,fast}.rpt    6_final_timing.rpt
    router violations  6_route_markers.rpt               6_route_markers.rpt
    unrouted nets      6_route_drc.rpt                   6_route_drc.rpt

Each figure fails unless it is met or PENDING lists its key:

    LEVEL:slack     negative setup slack
    LEVEL:hold      negative hold slack
    LEVEL:routing   router violations
    LEVEL:unrouted  unrouted signal nets

LEVEL:* lists every figure of a level, and a key may go on after a further
colon (hge_top:hold:m_axis). A missing or unreadable report, a figure that
does not parse, and a route summary whose violation count differs from the
markers fail whatever PENDING lists. A missing PENDING lists nothing.
"""

import re
import sys
from pathlib import Path

NUMBER = r"-?[0-9]+(?:\.[0-9]+)?"


class ReportError(Exception):
    pass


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


def read_report(path):
    try:
        return path.read_text()
    except FileNotFoundError:
        raise ReportError(f"no report {path.name} in {path.parent}")
    except (OSError, UnicodeDecodeError) as error:
        raise ReportError(f"cannot read {path}: {error}")


# Lines such as "worst slack max -12.0  tns max -80.5"
def worst_slack_line(path, check):
    delay = "max" if check == "setup" else "min"
    text = read_report(path)
    values = re.findall(rf"^worst slack {delay}(.*)$", text, re.M)
    if not values:
        raise ReportError(f"no 'worst slack {delay}' line in {path.name}")
    slacks = []
    for rest in values:
        match = re.match(rf" ({NUMBER})(?:\s|$)", rest)
        if not match:
            raise ReportError(f"unparsed 'worst slack {delay}{rest}' in {path.name}")
        slacks.append(float(match.group(1)))
    return min(slacks)


# The slack_only table after "setup" or "hold", one row a path group
def slack_table(path, check):
    text = read_report(path)
    match = re.search(rf"^{check} Group +Slack\n-+\n((?:.*\S.*\n?)+)", text, re.M)
    if not match:
        raise ReportError(f"no '{check}' slack table in {path.name}")
    slacks = []
    for row in match.group(1).splitlines():
        fields = row.split()
        if len(fields) != 2 or not re.fullmatch(NUMBER, fields[1]):
            raise ReportError(f"unparsed '{check}' row '{row.strip()}' in {path.name}")
        slacks.append(float(fields[1]))
    return min(slacks)


def worst_slack(reports, files, check):
    return min((reader(reports / name, check), name) for reader, name in files)


REPORTS = {
    "hge_part": {
        "setup": [(worst_slack_line, "6_route_timing.rpt")],
        "hold": [(slack_table, "6_route_timing_slow.rpt"), (slack_table, "6_route_timing_fast.rpt")],
        "markers": "6_route_markers.rpt",
        "summary": "6_route_drc.rpt",
    },
    "hge_top": {
        "setup": [(worst_slack_line, "6_final_timing.rpt")],
        "hold": [(worst_slack_line, "6_final_timing.rpt")],
        "markers": "6_route_markers.rpt",
        "summary": "6_route_drc.rpt",
    },
}


def marker_count(path):
    text = read_report(path)
    return sum(1 for line in text.splitlines() if line.strip().startswith("violation type:"))


# Summary of report_route_result: "violations N", "unrouted nets M" and the
# first names, indented
def route_summary(path):
    text = read_report(path)
    figures = {}
    for label in ("violations", "unrouted nets"):
        match = re.search(rf"^{label} (.*)$", text, re.M)
        if not match:
            raise ReportError(f"no '{label}' line in {path.name}")
        if not re.fullmatch(r"[0-9]+", match.group(1).strip()):
            raise ReportError(f"unparsed '{label} {match.group(1)}' in {path.name}")
        figures[label] = int(match.group(1))
    names = re.findall(r"^[ \t]+(\S+)[ \t]*$", text, re.M)
    return figures["violations"], figures["unrouted nets"], names


class Level:
    def __init__(self, name, keys):
        self.name = name
        self.keys = keys
        self.failures = 0

    def judge(self, check, met, message):
        if met:
            state = "PASS"
        elif listed(self.keys, self.name, check):
            state = "PASS"
            message += f" (pending {self.name}:{check})"
        else:
            state = "FAIL"
        self.report(state, message)

    def report(self, state, message):
        self.failures += state == "FAIL"
        print(f"{state} {self.name}: {message}")


def check_level(level_dir, keys):
    level = Level(level_dir.parent.name, keys)
    names = REPORTS.get(level.name)
    if names is None:
        level.report("FAIL", f"no reports are known for this level ({level_dir})")
        return level.failures
    reports = level_dir / "reports"

    # Slack
    for check, label in (("slack", "setup"), ("hold", "hold")):
        try:
            slack, name = worst_slack(reports, names[label], label)
        except ReportError as error:
            level.report("FAIL", f"{label} slack: {error}")
            continue
        level.judge(check, slack >= 0, f"{label} slack {slack} ps in {name}")

    # Router markers
    markers = None
    try:
        markers = marker_count(reports / names["markers"])
        level.judge("routing", markers == 0, f"{markers} router violations in {names['markers']}")
    except ReportError as error:
        level.report("FAIL", f"router violations: {error}")

    # Route summary
    try:
        violations, unrouted, unrouted_names = route_summary(reports / names["summary"])
    except ReportError as error:
        level.report("FAIL", f"unrouted nets: {error}")
        return level.failures
    if markers is not None and violations != markers:
        level.report("FAIL", f"{names['summary']} counts {violations} router violations and "
                             f"{names['markers']} holds {markers}, so one of them is stale")
    message = f"{unrouted} unrouted nets in {names['summary']}"
    if unrouted_names:
        message += f" ({' '.join(unrouted_names)})"
    level.judge("unrouted", unrouted == 0, message)
    return level.failures


def main():
    if len(sys.argv) < 3:
        print("usage: layout_reports.py LEVEL_DIR... PENDING", file=sys.stderr)
        return 2
    *level_dirs, pending = sys.argv[1:]
    keys = pending_keys(pending) if Path(pending).exists() else set()

    failures = sum(check_level(Path(level_dir), keys) for level_dir in level_dirs)
    print(f"LAYOUT REPORTS {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
