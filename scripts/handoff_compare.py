#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# handoff_compare.py: hand-off view timing against the sign-off figures
# ----------------------------------------------------------------------------

import argparse
import json
import re
import sys

CORNER_NAMES = {"slow": "SS", "typical": "TT", "fast": "FF"}
VIEWS_LINE = re.compile(r"^VIEWS corner (\S+) setup_slack_ns (\S+) hold_slack_ns (\S+) "
                        r"unannotated_drivers (\d+) unannotated_loaded_nets (\d+)$", re.M)


def read_views(corner, path):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        return None, f"{corner}: cannot read {path} ({error})"
    found = VIEWS_LINE.findall(text)
    if len(found) != 1 or found[0][0] != corner:
        return None, f"{corner}: no result line for this corner in {path}"
    _, setup, hold, drivers, loaded = found[0]
    try:
        return {"setup": float(setup), "hold": float(hold),
                "drivers": int(drivers), "loaded": int(loaded)}, None
    except ValueError:
        return None, f"{corner}: unreadable figures in {path}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--tolerance-ps", type=float, required=True)
    parser.add_argument("--views", action="append", required=True, help="CORNER=LOG")
    arguments = parser.parse_args()

    errors = []
    try:
        with open(arguments.report) as stream:
            figures = json.load(stream)["figures"]
    except (OSError, ValueError, KeyError) as error:
        print(f"VIEWS FAIL: cannot read the sign-off figures in {arguments.report} ({error})")
        return 1

    rows = []
    for entry in arguments.views:
        corner, path = entry.split("=", 1)
        tag = CORNER_NAMES[corner]
        views, error = read_views(corner, path)
        if error:
            errors.append(error)
            continue
        if views["loaded"]:
            errors.append(f"{tag}: {views['loaded']} loaded nets without parasitics")
        for check in ("setup", "hold"):
            name = f"{check}_slack_{arguments.mode}_{tag}_ns"
            signed = figures.get(name)
            if not isinstance(signed, (int, float)):
                errors.append(f"{tag}: sign-off figure {name} missing")
                continue
            difference = (views[check] - signed) * 1000.0
            agrees = abs(difference) <= arguments.tolerance_ps
            rows.append((tag, check, views[check], signed, difference, views["drivers"], views["loaded"],
                         "agrees" if agrees else "DIFFERS"))
            if not agrees:
                errors.append(f"{tag} {check}: views {views[check]:.6f} ns, sign-off {signed:.6f} ns")

    print(f"{'corner':<7}{'check':<7}{'views ns':>11}{'sign-off ns':>13}{'diff ps':>10}"
          f"{'unannotated':>13}{'loaded':>8}  result")
    for tag, check, views, signed, difference, drivers, loaded, result in rows:
        print(f"{tag:<7}{check:<7}{views:>11.6f}{signed:>13.6f}{difference:>10.3f}{drivers:>13}{loaded:>8}  {result}")
    print(f"tolerance {arguments.tolerance_ps:g} ps, mode {arguments.mode}, figures from {arguments.report}")

    if len(rows) != 2 * len(arguments.views):
        errors.append(f"{len(rows)} of {2 * len(arguments.views)} comparisons made")
    if errors:
        for error in errors:
            print(f"VIEWS FAIL: {error}")
        return 1
    print("VIEWS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
