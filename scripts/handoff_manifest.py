#!/usr/bin/env python3
import argparse
import csv
import hashlib
import os
import re
import sys

parser = argparse.ArgumentParser(description="List the hand-off files with their hashes, commit and run.")
parser.add_argument("--folder", required=True)
parser.add_argument("--commit", required=True)
parser.add_argument("--run", action="append", required=True, help="LEVEL=RUN, once for each level")
parser.add_argument("--out", required=True)
parser.add_argument("files", nargs="+")
args = parser.parse_args()

runs = dict(item.split("=", 1) for item in args.run)
if not args.commit.strip():
    sys.exit("handoff_manifest: no commit")

KINDS = {
    ".gds": "layout",
    ".lef": "abstract",
    ".v": "netlist",
    ".lib": "timing view",
    ".spef": "parasitics",
    ".sdc": "constraints",
}

NOTES = {
    ("rre_host", ".gds"): "the memories fakeram_256x64 and fakeregfile_64x64 are empty cells, since the kit has no layout of them",
    ("rre_top", ".gds"): "the eight partitions merged from the partition's own layout; the memories are empty cells",
    ("rre_host", ".lef"): "every layer in use blocked over the die; signal pins on M3 and M5 at the north edge, supply pins on M6",
    ("rre_top", ".lef"): "every layer in use blocked over the die less the notch, which is free on every layer; SIZE is the bounding box",
    ("rre_host", ".v"): "final netlist with scan chains, and with fill, decap and tap cells",
    ("rre_top", ".v"): "final netlist with scan chains, and with fill, decap and tap cells; the eight rre_host instances are blocks",
    ("rre_host", ".lib"): "func mode; the memories' typical-only views with a 10% derate, so figures at SS and FF are estimates",
    ("rre_top", ".lib"): "func mode, with the partition's view of the same corner for the eight instances",
    ("rre_host", ".sdc"): "from constraints/rre_host.sdc with its mode set, resolved on the final database at SS",
    ("rre_top", ".sdc"): "from constraints/rre_top.sdc with its mode set, resolved on the final database at SS",
}


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


rows = []
missing = []
for path in args.files:
    name = os.path.basename(path)
    match = re.fullmatch(r"(rre_host|rre_top)(?:_(SS|TT|FF|func|shift))?(\.\w+)", name)
    if not match:
        sys.exit(f"handoff_manifest: {name} is no hand-off file")
    level, tag, suffix = match.groups()
    if level not in runs:
        sys.exit(f"handoff_manifest: no run named for {level}")
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        missing.append(path)
        continue
    rows.append({
        "file": name,
        "level": level,
        "kind": KINDS[suffix],
        "corner": tag if tag in ("SS", "TT", "FF") else "",
        "mode": tag if tag in ("func", "shift") else "",
        "run": runs[level],
        "commit": args.commit,
        "bytes": os.path.getsize(path),
        "sha256": sha256(path),
        "note": NOTES.get((level, suffix), ""),
    })
if missing:
    sys.exit(f"handoff_manifest: missing or empty: {', '.join(missing)}")

# The kit has one set of extraction rules, so the parasitics of every corner are one extraction.
# The note says so, and names the file that each one equals.
for level in ("rre_host", "rre_top"):
    spefs = [row for row in rows if row["level"] == level and row["kind"] == "parasitics"]
    first = spefs[0]
    for row in spefs:
        if row["sha256"] != first["sha256"]:
            sys.exit(f"handoff_manifest: {row['file']} differs from {first['file']}, one extraction was expected")
        same = "" if row is first else f"; equal to {first['file']}"
        row["note"] = f"one extraction with the kit's only RC rules (ASAP7 has no corner rules){same}"

with open(args.out, "w", newline="") as stream:
    writer = csv.DictWriter(stream, fieldnames=list(rows[0].keys()))
    writer.writeheader()
    writer.writerows(rows)
print(f"handoff_manifest: {len(rows)} files in {args.out}, commit {args.commit}, runs {', '.join(f'{k} {v}' for k, v in runs.items())}")
