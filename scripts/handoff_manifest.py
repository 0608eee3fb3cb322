#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# handoff_manifest.py: manifest and checksums of the hand-off views
# ----------------------------------------------------------------------------

import argparse
import functools
import hashlib
import json
import os
import subprocess
import sys

CORNER_NAMES = {"slow": "SS", "typical": "TT", "fast": "FF"}


@functools.lru_cache(maxsize=None)
def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def fail(message):
    print(f"HANDOFF ERROR: {message}", file=sys.stderr)
    sys.exit(1)


# ----------------------------------------------------------------------------
# Descriptions
# ----------------------------------------------------------------------------

def describe(name, single_rules):
    folder, base = name.split("/")
    stem = base.rsplit(".", 1)[0]
    level = "hge_part" if stem.startswith("hge_part") else "hge_top"
    corner = stem.rsplit("_", 1)[-1]
    if folder == "gds":
        return f"{level} layout stream, merged with the kit's cells"
    if folder == "lef":
        return f"{level} abstract"
    if folder == "lib":
        return f"{level} timing view at {CORNER_NAMES[corner]} ({corner})"
    if folder == "netlist" and stem.endswith("_physical"):
        return f"{level} routed netlist with every cell and the supply pins"
    if folder == "netlist":
        return f"{level} routed netlist without fill, decap and tap cells"
    if folder == "spef":
        text = f"{level} parasitics at {CORNER_NAMES[corner]} ({corner})"
        if single_rules:
            text += ", from the kit's one set of rules"
        return text
    if folder == "sdc":
        return f"{level} constraints of mode {corner}, standalone"
    fail(f"no description for {name}")


# ----------------------------------------------------------------------------
# Sign-off inputs
# ----------------------------------------------------------------------------

# Each level's last sign-off run records the checksum of every input it read,
# so a source that matches it is the layout that was signed off.
def signoff_inputs(folder):
    inputs = {}
    for level in ("hge_part", "hge_top"):
        path = os.path.join(folder, level, "report.json")
        if not os.path.isfile(path):
            continue
        with open(path) as stream:
            report = json.load(stream)
        for source, digest in report.get("inputs", {}).items():
            inputs.setdefault(source, {})[level] = (digest, report.get("verdict", "?"))
    return inputs


def signoff_state(source, digest, inputs):
    recorded = inputs.get(source)
    if not recorded:
        return "not an input of a sign-off run"
    states = []
    for level, (signed, verdict) in sorted(recorded.items()):
        if signed == digest:
            states.append(f"{level} run {verdict}")
        else:
            states.append(f"differs from {level} run")
    return ", ".join(states)


# ----------------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--rules", nargs="+", required=True)
    parser.add_argument("--origins", nargs="+", required=True)
    arguments = parser.parse_args()

    origins = dict(entry.split("=", 1) for entry in arguments.origins)
    rules = dict(entry.split("=", 1) for entry in arguments.rules)
    for corner, path in rules.items():
        if not os.path.isfile(path):
            fail(f"no extraction rules for {corner}: {path}")
    rule_digests = {corner: sha256(path) for corner, path in rules.items()}
    single_rules = len(set(rule_digests.values())) == 1

    # A file that no rule wrote is stale, and would pass for a view.
    present = set()
    for root, _, files in os.walk(arguments.dir):
        for base in files:
            present.add(os.path.relpath(os.path.join(root, base), arguments.dir))
    present -= {"MANIFEST.tsv", "SHA256SUMS"}
    if present - set(origins):
        fail(f"files that the hand-off did not write: {sorted(present - set(origins))}")
    if set(origins) - present:
        fail(f"missing hand-off files: {sorted(set(origins) - present)}")

    commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True).stdout.strip()
    inputs = signoff_inputs(arguments.signoff)

    rows = []
    for name in sorted(origins):
        path = os.path.join(arguments.dir, name)
        source = os.path.relpath(origins[name])
        source_digest = sha256(source)
        rows.append([name, str(os.path.getsize(path)), sha256(path), describe(name, single_rules),
                     source, source_digest, signoff_state(source, source_digest, inputs)])

    with open(os.path.join(arguments.dir, "MANIFEST.tsv"), "w") as stream:
        stream.write(f"# commit\t{commit or 'unknown'}\n")
        for corner in rules:
            stream.write(f"# extraction rules {corner}\t{rules[corner]}\t{rule_digests[corner]}\n")
        if single_rules:
            stream.write("# The kit has one set of extraction rules for every corner, so the SPEF files "
                         "of a level hold the same parasitics.\n")
        stream.write("file\tbytes\tsha256\tcontent\tsource\tsource_sha256\tsign-off\n")
        for row in rows:
            stream.write("\t".join(row) + "\n")

    with open(os.path.join(arguments.dir, "SHA256SUMS"), "w") as stream:
        for row in rows:
            stream.write(f"{row[2]}  {row[0]}\n")
        stream.write(f"{sha256(os.path.join(arguments.dir, 'MANIFEST.tsv'))}  MANIFEST.tsv\n")

    print(f"manifest of {len(rows)} files in {arguments.dir}")


if __name__ == "__main__":
    main()
