#!/usr/bin/env python3
# ============================================================================
# compare_views.py : views timing against the sign-off figures
# ============================================================================

import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from rst_table import rst_table  # noqa: E402

LIMIT_PS = 2.0
MODES = ("func", "shift")
CORNERS = ("ss", "ff")
CHECKS = ("setup", "output_setup", "hold", "output_hold")

out_dir = os.environ.get("OUT_DIR", ".")
signoff_dir = os.environ.get("SIGNOFF_DIR", "build/signoff/hlb")
failures = []


def fail(message):
    failures.append(message)
    print("FAIL " + message)


# Sign-off items
try:
    with open(os.path.join(signoff_dir, "report.json")) as handle:
        report = json.load(handle)
    items = {item["name"]: item["text"] for item in report["checks"]["slack"]["items"]}
except (OSError, KeyError, ValueError) as error:
    print(f"FAIL cannot read the sign-off slack items: {error}")
    sys.exit(1)

signoff = {}
for name, text in items.items():
    match = re.match(r"\s*(-?[0-9.eE+-]+) ns .*?, (\S+) to (\S+)\s*$", text)
    if match:
        signoff[name] = (float(match.group(1)) * 1000.0, match.group(2), match.group(3))

# Views readings
rows = []
for mode in MODES:
    for corner in CORNERS:
        path = os.path.join(out_dir, f"views_{mode}_{corner}.tsv")
        try:
            with open(path) as handle:
                lines = handle.read().splitlines()
        except OSError as error:
            fail(f"{mode} {corner}: no views reading ({error})")
            continue
        header = lines[0] if lines else ""
        match = re.search(r"unannotated_with_loads (\d+)", header)
        if not match:
            fail(f"{mode} {corner}: no parasitics coverage in {path}")
        elif int(match.group(1)) != 0:
            fail(f"{mode} {corner}: {match.group(1)} loaded nets without parasitics")
        found = {}
        for line in lines[1:]:
            fields = line.split("\t")
            if len(fields) == 4:
                found[fields[0]] = (float(fields[1]), fields[2], fields[3])
            elif len(fields) == 2 and fields[1] == "none":
                found[fields[0]] = None
            else:
                fail(f"{mode} {corner}: unread line {line!r}")
        for check in CHECKS:
            key = f"{check}/{mode}/{corner.upper()}"
            views = found.get(check)
            reference = signoff.get(key)
            if views is None or reference is None:
                fail(f"{key}: views {'missing' if views is None else 'there'}, "
                     f"sign-off {'missing' if reference is None else 'there'}")
                rows.append((mode, corner.upper(), check, views, reference, None, False))
                continue
            difference = views[0] - reference[0]
            within = abs(difference) <= LIMIT_PS
            if not within:
                fail(f"{key}: views {views[0]:.1f} ps, sign-off {reference[0]:.1f} ps")
            same_end = views[2] == reference[2]
            rows.append((mode, corner.upper(), check, views, reference, difference, within, same_end))

# Table
header = ("Mode", "Corner", "Check", "Views WNS (ps)", "Sign-off WNS (ps)", "Difference (ps)",
          "Same end", "Within 2 ps")
table = []
for row in rows:
    mode, corner, check, views, reference, difference = row[:6]
    table.append((mode, corner, check.replace("_", " "),
                  f"{views[0]:+.1f}" if views else "missing",
                  f"{reference[0]:+.1f}" if reference else "missing",
                  f"{difference:+.1f}".replace("-0.0", "+0.0") if difference is not None else "n/a",
                  ("yes" if row[7] else "no") if len(row) > 7 else "n/a",
                  "yes" if row[6] else "no"))


text = rst_table(header, table)
with open(os.path.join(out_dir, "views_table.rst"), "w") as handle:
    handle.write(text)
print(text)

# Ends, for the record
for mode, corner, check, views, reference, *rest in rows:
    if views and reference:
        print(f"{mode} {corner} {check}: views {views[1]} -> {views[2]}; sign-off {reference[1]} -> {reference[2]}")

print(f"views timing: {'FAIL' if failures else 'PASS'} "
      f"({len(rows)} figures, {len(failures)} failures)")
sys.exit(1 if failures else 0)
