#!/usr/bin/env python3
# ============================================================================
# cell_list.py : restricted cell list from the installed Liberty
# ============================================================================

import argparse
import glob
import gzip
import os
import re
import sys

THRESHOLDS = ("RVT", "LVT", "SLVT")
SEQUENTIAL_GROUPS = {"ff", "ff_bank", "latch", "latch_bank", "statetable"}

# Liberty tokens of interest: strings are skipped so that their braces do not
# count, group headers open a level, and the clock gate attribute marks a cell.
TOKEN = re.compile(
    r'"(?:[^"\\]|\\.)*"'
    r'|(\w+)\s*\(([^(){}"]*(?:"[^"]*"[^(){}"]*)*)\)\s*\{'
    r'|\{|\}'
    r'|\bclock_gating_integrated_cell\s*:',
    re.S,
)
COMMENT = re.compile(r"/\*.*?\*/", re.S)
AND_OR = re.compile(r"^(AOI|AO|OAI|OA)(\d+)x")


def fail(message):
    print(f"cell_list: FAIL {message}")
    sys.exit(1)


def read_cells(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = COMMENT.sub("", handle.read())

    cells = {}
    depth = 0
    cell = None
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.startswith('"'):
            continue
        if token == "}":
            depth -= 1
            if depth < 2:
                cell = None
            if depth < 0:
                fail(f"{path}: unbalanced braces")
            continue
        if token.startswith("clock_gating_integrated_cell"):
            if cell is None:
                fail(f"{path}: clock gate attribute outside a cell")
            cells[cell] = True
            continue
        depth += 1
        group = match.group(1)
        if group == "cell" and depth == 2:
            cell = match.group(2).strip().strip('"')
            cells[cell] = False
        elif group in SEQUENTIAL_GROUPS and cell is not None:
            cells[cell] = True
    if depth != 0:
        fail(f"{path}: unbalanced braces at the end")
    if not cells:
        fail(f"{path}: no cell read")
    return cells


def three_input_terms(name):
    match = AND_OR.match(name)
    if not match:
        return 0
    return match.group(2).count("3")


def main():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    parser = argparse.ArgumentParser(description="Build the restricted cell list.")
    parser.add_argument("--lib-dir", default=os.path.join(flow_home, "platforms/asap7/lib/NLDM"))
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--out", default="build/cells")
    args = parser.parse_args()

    # Libraries by threshold
    libraries = {}
    for threshold in THRESHOLDS:
        pattern = os.path.join(args.lib_dir, f"*_{threshold}_{args.corner}_*.lib*")
        libraries[threshold] = sorted(glob.glob(pattern))
        if not libraries[threshold]:
            fail(f"no {threshold} {args.corner} Liberty in {args.lib_dir}")

    # Rules
    read = 0
    removed = {}
    counts = {"xp33": 0, "three_input_terms": 0, "slvt_sequential": 0}
    for threshold, paths in libraries.items():
        for path in paths:
            cells = read_cells(path)
            is_seq_library = "_SEQ_" in os.path.basename(path)
            for name, sequential in cells.items():
                read += 1
                if is_seq_library and not sequential:
                    fail(f"{name} in {os.path.basename(path)} has no sequential group")
                reasons = []
                if "xp33" in name:
                    reasons.append("xp33")
                if three_input_terms(name) >= 2:
                    reasons.append("three_input_terms")
                if threshold == "SLVT" and sequential:
                    reasons.append("slvt_sequential")
                for reason in reasons:
                    counts[reason] += 1
                if reasons:
                    removed[name] = reasons

    # Outputs
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "dont_use.txt"), "w") as handle:
        for name in sorted(removed):
            handle.write(name + "\n")
    summary = [
        f"libraries          {sum(len(paths) for paths in libraries.values())}",
        f"cells read         {read}",
        f"xp33               {counts['xp33']}",
        f"three_input_terms  {counts['three_input_terms']}",
        f"slvt_sequential    {counts['slvt_sequential']}",
        f"removed            {len(removed)}",
    ]
    with open(os.path.join(args.out, "summary.txt"), "w") as handle:
        handle.write("\n".join(summary) + "\n")
    print("\n".join(summary))

    if min(counts.values()) == 0:
        fail("a rule removed no cell")
    print(f"cell_list: PASS {len(removed)} of {read} cells removed "
          f"(xp33 {counts['xp33']}, three-input terms {counts['three_input_terms']}, "
          f"SLVT sequential {counts['slvt_sequential']})")


if __name__ == "__main__":
    main()
