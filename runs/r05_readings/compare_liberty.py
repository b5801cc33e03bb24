#!/usr/bin/env python3
# ============================================================================
# compare_liberty.py : Liberty model against flat timing at ports
# ============================================================================

import os
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from rst_table import rst_table  # noqa: E402

LIMIT_PS = 5.0
LIMIT_SHARE = 0.02
CORNERS = ("ss", "ff")

out_dir = os.environ.get("OUT_DIR", ".")
port_file = os.environ.get("PORT_LIST", os.path.join(os.path.dirname(os.path.abspath(__file__)), "ports.txt"))
failures = []


def fail(message):
    failures.append(message)
    print("FAIL " + message)


def read_arcs(path):
    arcs = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) == 3 and fields[2] == "missing":
                arcs[(fields[0], "port", "none")] = None
            elif len(fields) == 4 and fields[3] == "unconstrained":
                arcs[(fields[0], fields[1], "none")] = "unconstrained"
            elif len(fields) == 7:
                arcs[(fields[0], fields[1], fields[2])] = (float(fields[3]), fields[5], fields[6])
            else:
                raise ValueError(f"{path}: unread line {line!r}")
    return arcs


interfaces = {}
with open(port_file) as handle:
    for line in handle:
        if line.strip() and not line.startswith("#"):
            port, interface = line.split(None, 1)
            interfaces[port] = interface.strip()

CHECK_NAMES = {"setup": "setup", "hold": "hold", "clock_to_output_max": "clock to output, late",
               "clock_to_output_min": "clock to output, early", "early": "hold", "late": "setup"}
rows = []
limits = []
nominal_spread = defaultdict(float)
for corner in CORNERS:
    try:
        flat = read_arcs(os.path.join(out_dir, f"flat_arcs_{corner}.tsv"))
        model = read_arcs(os.path.join(out_dir, f"model_arcs_{corner}.tsv"))
        nominal = read_arcs(os.path.join(out_dir, f"model_nominal_arcs_{corner}.tsv"))
    except (OSError, ValueError) as error:
        fail(f"{corner}: cannot read the port readings: {error}")
        continue
    keys = sorted(set(flat) | set(model), key=lambda key: (list(interfaces).index(key[0])
                                                            if key[0] in interfaces else 999, key[1], key[2]))
    for key in keys:
        port, check, clock = key
        interface = interfaces.get(port, "?")
        flat_value, model_value = flat.get(key), model.get(key)
        arc = f"{CHECK_NAMES.get(check, check)}, {clock}" if clock != "none" else CHECK_NAMES.get(check, check)
        if flat_value == "unconstrained" and model_value == "unconstrained":
            rows.append((port, interface, corner.upper(), arc, "none", "none", "", "n/a, untimed in both"))
            continue
        if not isinstance(flat_value, tuple) or not isinstance(model_value, tuple):
            fail(f"{corner} {port} {check} {clock}: flat {flat_value}, model {model_value}")
            rows.append((port, interface, corner.upper(), arc,
                         "missing" if not isinstance(model_value, tuple) else f"{model_value[0]:.1f}",
                         "missing" if not isinstance(flat_value, tuple) else f"{flat_value[0]:.1f}", "", "no"))
            continue
        difference = model_value[0] - flat_value[0]
        allowed = max(LIMIT_PS, LIMIT_SHARE * abs(flat_value[0]))
        if flat_value[1] == "path_delay":
            # A bound that ignores the clock latency has no form in a Liberty
            # check, so the model is wrong here by the capture clock latency.
            verdict = "no, limit of the model"
            limits.append((corner, port, check, clock, difference))
        elif abs(difference) <= allowed:
            verdict = "yes"
        else:
            verdict = "no"
            fail(f"{corner} {port} {check} {clock}: model {model_value[0]:.1f} ps, flat {flat_value[0]:.1f} ps")
        rows.append((port, interface, corner.upper(), arc, f"{model_value[0]:.1f}", f"{flat_value[0]:.1f}",
                     f"{difference:+.1f}".replace("-0.0", "+0.0"), verdict))
        nominal_value = nominal.get(key)
        if isinstance(nominal_value, tuple) and flat_value[1] != "path_delay":
            spread_key = (corner.upper(), CHECK_NAMES.get(check, check))
            spread = nominal_value[0] - flat_value[0]
            if abs(spread) > abs(nominal_spread[spread_key]):
                nominal_spread[spread_key] = spread

header = ("Port", "Interface", "Corner", "Arc", "Model (ps)", "Flat (ps)", "Difference (ps)", "Within limit")
text = rst_table(header, rows)
with open(os.path.join(out_dir, "liberty_flat_table.rst"), "w") as handle:
    handle.write(text)
print(text)

# Model read without the hand-off derates
spread_rows = [(corner, check, f"{value:+.1f}") for (corner, check), value in sorted(nominal_spread.items())]
spread_text = rst_table(("Corner", "Arc", "Largest difference without derates (ps)"), spread_rows)
with open(os.path.join(out_dir, "liberty_nominal_table.rst"), "w") as handle:
    handle.write(spread_text)
print(spread_text)

for corner, port, check, clock, difference in limits:
    print(f"limit of the model: {corner} {port} {check} against {clock}: model {difference:+.1f} ps from flat")
compared = sum(1 for row in rows if row[7] in ("yes", "no"))
print(f"liberty against flat: {'FAIL' if failures else 'PASS'} ({compared} arcs compared, "
      f"{len(failures)} outside the limit; {len(limits)} arcs beyond the model, not passed)")
sys.exit(1 if failures else 0)
