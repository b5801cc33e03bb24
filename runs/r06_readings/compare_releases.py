#!/usr/bin/env python3
# ============================================================================
# compare_releases.py : hand-off views of two releases side by side
# ============================================================================

import filecmp
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "r05_readings"))
import liberty_text  # noqa: E402

old_dir = os.environ.get("OLD_DIR", "build/handoff_1_0")
new_dir = os.environ.get("NEW_DIR", "build/handoff")
failures = []


def fail(message):
    failures.append(message)
    print("FAIL " + message)


# ----------------------------------------------------------------------------
# Liberty arcs
# ----------------------------------------------------------------------------

# Each arc by pin, related pin and timing type, with the largest value of
# each of its tables
def liberty_arcs(path):
    library = liberty_text.parse(path)
    arcs = {}
    for cell in library.find("cell"):
        for pin in cell.find("pin") + [p for bus in cell.find("bus") for p in bus.find("pin")]:
            for timing in pin.find("timing"):
                key = (pin.args[0], timing.attrs.get("related_pin", ""), timing.attrs.get("timing_type", "combinational"),
                       timing.attrs.get("timing_sense", ""))
                worst = {}
                for table in timing.groups:
                    if "values" in table.complex:
                        values = liberty_text.numbers(table.complex["values"][0])
                        worst[table.kind] = max(values)
                arcs[key] = worst
    return arcs


for corner in ("ss", "ff"):
    name = f"hlb_{corner}.lib"
    try:
        old = liberty_arcs(os.path.join(old_dir, name))
        new = liberty_arcs(os.path.join(new_dir, name))
    except (OSError, ValueError, KeyError) as error:
        fail(f"{name}: cannot read: {error}")
        continue
    if not old or not new:
        fail(f"{name}: no arcs read")
        continue
    added = sorted(set(new) - set(old))
    removed = sorted(set(old) - set(new))
    changes = []
    for key in set(old) & set(new):
        for table in set(old[key]) | set(new[key]):
            before = old[key].get(table)
            after = new[key].get(table)
            if before is None or after is None:
                changes.append((float("inf"), key, table, before, after))
            elif abs(after - before) > 0.0:
                changes.append((abs(after - before), key, table, before, after))
    changes.sort(key=lambda entry: -entry[0])
    over_1 = sum(1 for entry in changes if entry[0] > 1.0)
    over_5 = sum(1 for entry in changes if entry[0] > 5.0)
    print(f"{name}: {len(old)} arcs in 1.0, {len(new)} in 1.1, {len(added)} added, {len(removed)} removed, "
          f"{len(changes)} table maxima changed, {over_1} by more than 1 ps, {over_5} by more than 5 ps")
    for _, key, table, before, after in changes[:8]:
        print(f"  {key[0]} from {key[1] or '-'} ({key[2]}) {table}: {before} to {after}")

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

def spef_totals(path):
    nets = 0
    total = 0.0
    with open(path) as handle:
        for line in handle:
            if line.startswith("*D_NET"):
                nets += 1
                total += float(line.split()[2])
    return nets, total


try:
    old_nets, old_cap = spef_totals(os.path.join(old_dir, "hlb.spef"))
    new_nets, new_cap = spef_totals(os.path.join(new_dir, "hlb.spef"))
    print(f"hlb.spef: {old_nets} nets and {old_cap:.1f} pF in 1.0, {new_nets} nets and {new_cap:.1f} pF in 1.1")
    if old_nets == 0 or new_nets == 0:
        fail("hlb.spef: no nets read")
except (OSError, ValueError, IndexError) as error:
    fail(f"hlb.spef: cannot read: {error}")

# ----------------------------------------------------------------------------
# Abstract, pin order and netlist
# ----------------------------------------------------------------------------

for name in ("hlb.lef", "hlb_pin_order.txt"):
    try:
        same = filecmp.cmp(os.path.join(old_dir, name), os.path.join(new_dir, name), shallow=False)
        print(f"{name}: {'equal' if same else 'differs'} between 1.0 and 1.1")
    except OSError as error:
        fail(f"{name}: cannot read: {error}")


def cell_count(path):
    with open(path) as handle:
        text = handle.read()
    return len(re.findall(r"^\s*[A-Za-z0-9_]+_ASAP7_75t_[A-Z]+\s", text, re.M))


try:
    print(f"hlb_sim.v: {cell_count(os.path.join(old_dir, 'hlb_sim.v'))} cells in 1.0, "
          f"{cell_count(os.path.join(new_dir, 'hlb_sim.v'))} in 1.1")
except OSError as error:
    fail(f"hlb_sim.v: cannot read: {error}")

print(f"compare: {'FAIL' if failures else 'PASS'}")
sys.exit(1 if failures else 0)
