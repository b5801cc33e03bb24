#!/usr/bin/env python3
# ============================================================================
# liberty_arcs.py : arcs of every port and SS against FF
# ============================================================================

import itertools
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty_text  # noqa: E402
from rst_table import rst_table  # noqa: E402

handoff_dir = os.environ.get("HANDOFF_DIR", "build/handoff")
out_dir = os.environ.get("OUT_DIR", ".")
slow_lib = os.environ.get("SLOW_LIB", os.path.join(handoff_dir, "hlb_ss.lib"))
fast_lib = os.environ.get("FAST_LIB", os.path.join(handoff_dir, "hlb_ff.lib"))
netlist = os.path.join(handoff_dir, "hlb_sim.v")
constraints = os.path.join(handoff_dir, "hlb_func_ss.sdc")
os.makedirs(out_dir, exist_ok=True)

# Transitions (ps) and loads (fF) at which the two corners are compared
TRANSITIONS = (10.0, 40.0, 160.0)
LOADS = (1.0, 5.0, 20.0)

failures = []


def fail(message):
    failures.append(message)
    print("FAIL " + message)


# ----------------------------------------------------------------------------
# Ports of the netlist
# ----------------------------------------------------------------------------

try:
    with open(netlist) as handle:
        netlist_text = handle.read()
    with open(constraints) as handle:
        constraint_text = handle.read().replace("\\\n", " ")
    slow = liberty_text.parse(slow_lib)
    fast = liberty_text.parse(fast_lib)
except (OSError, ValueError) as error:
    print(f"liberty arcs: FAIL cannot run: {error}")
    sys.exit(1)

ports = {}
for direction, high, low, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;",
                                             netlist_text, re.M):
    if high:
        for bit in range(int(low), int(high) + 1):
            ports[f"{name}[{bit}]"] = direction
    else:
        ports[name] = direction
if not ports:
    print(f"liberty arcs: FAIL cannot run: no ports in {netlist}")
    sys.exit(1)


def interface_of(name):
    rules = ((r"^(clk|reg_clk)$", "clocks"), (r"^(rst_n|reg_rst_n)$", "resets"),
             (r"^scan_", "scan"), (r"^hdr_in_", "parser ingress"), (r"^hdr_out_", "write-back"),
             (r"^pt_", "pass-through"), (r"^core(\d)_", r"core port \1"), (r"^reg_", "register port"))
    for pattern, label in rules:
        match = re.match(pattern, name)
        if match:
            return match.expand(label)
    return "other"


def clock_of(name):
    if re.match(r"^(reg_|scan_in\[15\]$|scan_out\[15\]$)", name):
        return "reg_clk"
    return "clk"


# ----------------------------------------------------------------------------
# Reasons from the constraints and the netlist
# ----------------------------------------------------------------------------

def port_names(pattern_text):
    names = set()
    for pattern in pattern_text.split():
        regex = "^" + re.escape(pattern).replace(r"\*", ".*") + "$"
        names |= {name for name in ports if re.match(regex, name) or re.match(regex, name.split("[")[0])}
    return names


no_hold = set()
for match in re.finditer(r"set_false_path\s+-hold\s+-from\s+\[get_ports\s+\{?([^}\]]*)\}?\]", constraint_text):
    no_hold |= port_names(match.group(1))
latency_free = set()
for match in re.finditer(r"set_max_delay\s+\S+\s+-ignore_clock_latency\s+-from\s+\[get_ports\s+\{?([^}\]]*)\}?\]",
                         constraint_text):
    latency_free |= port_names(match.group(1))

# Driver of each net, for outputs without an arc
drivers = {}
for cell, instance, body in re.findall(r"^\s*(\w+)\s+(\S+)\s*\((.*?)\);", netlist_text, re.M | re.S):
    connections = dict(re.findall(r"\.(\w+)\(([^()]*)\)", body))
    for pin in ("Y", "L", "H", "Q", "QN"):
        if pin in connections:
            drivers[connections[pin].strip()] = (cell, instance, connections.get("A", "").strip())


def constant_source(net):
    for _ in range(8):
        cell, instance, source = drivers.get(net, ("", "", ""))
        if cell.startswith(("TIELO", "TIEHI")):
            return f"{cell} {instance}"
        if not cell.startswith(("BUF", "HB", "INV")) or not source:
            return None
        net = source
    return None


# ----------------------------------------------------------------------------
# Arcs of every port
# ----------------------------------------------------------------------------

def arcs_of(library):
    pins = liberty_text.cell_pins(library, "hlb")
    arcs = {}
    for name, pin in pins.items():
        found = defaultdict(list)
        for timing in pin.find("timing"):
            kind = timing.attrs.get("timing_type", "combinational")
            related = timing.attrs.get("related_pin", "")
            early = "sdf_cond" in timing.attrs
            found[(kind, related)].append((early, timing))
        arcs[name] = (pin.attrs.get("direction"), found)
    return arcs


slow_arcs = arcs_of(slow)
fast_arcs = arcs_of(fast)
summary = defaultdict(lambda: defaultdict(int))
exceptions = []
for name, direction in ports.items():
    interface = interface_of(name)
    summary[interface]["bits"] += 1
    for corner, arcs in (("SS", slow_arcs), ("FF", fast_arcs)):
        if name not in arcs:
            fail(f"{corner}: port {name} missing from the model")
            continue
        lib_direction, found = arcs[name]
        if lib_direction != direction:
            fail(f"{corner}: {name} is {lib_direction} in the model, {direction} in the netlist")
        if interface == "clocks":
            if corner == "SS":
                summary[interface]["clock pins"] += 1
            continue
        clock = clock_of(name)
        other = sorted({related for (kind, related) in found if related != clock})
        if direction == "input":
            has_setup = ("setup_rising", clock) in found
            has_hold = ("hold_rising", clock) in found
            if has_setup and has_hold:
                if corner == "SS":
                    summary[interface]["complete"] += 1
            else:
                missing = [kind for kind, there in (("setup", has_setup), ("hold", has_hold)) if not there]
                reasons = []
                if "hold" in missing and name in no_hold:
                    reasons.append("no hold arc: set_false_path -hold from the port")
                if not reasons or len(missing) > len(reasons):
                    fail(f"{corner}: {name} has no {' and no '.join(missing)} arc against {clock}")
                elif corner == "SS":
                    exceptions.append((name, interface, "; ".join(reasons)))
        else:
            late = [timing for early, timing in found.get(("rising_edge", clock), []) if not early]
            early_groups = [timing for early, timing in found.get(("rising_edge", clock), []) if early]
            if late and early_groups:
                if corner == "SS":
                    summary[interface]["complete"] += 1
            else:
                source = constant_source(name)
                if source and not found:
                    if corner == "SS":
                        exceptions.append((name, interface, f"no arc: constant, driven from {source}"))
                else:
                    fail(f"{corner}: {name} has no clock-to-output arc against {clock}")
        if name in latency_free and corner == "SS":
            exceptions.append((name, interface, "setup arc stands for set_max_delay -ignore_clock_latency, "
                                                "which a Liberty check can't express"))
        for related in other:
            if corner != "SS":
                continue
            crossing = re.search(rf"set_max_delay\s+\S+\s+-ignore_clock_latency\s+-from\s+\[get_clocks\s+{clock}\]"
                                 rf"\s+-to\s+\[get_clocks\s+{related}\]", constraint_text)
            kinds = " and ".join(sorted(kind.replace("_rising", "") for kind, other_clock in found
                                        if other_clock == related))
            if crossing:
                exceptions.append((name, interface, f"{kinds} arcs also against {related}, where the constraints "
                                                    f"bound the {clock} to {related} crossing with set_max_delay "
                                                    "-ignore_clock_latency and no hold check"))
            else:
                exceptions.append((name, interface, f"extra arcs against {related}"))

arc_rows = []
for interface in sorted(summary, key=lambda label: (label == "clocks", label)):
    counts = summary[interface]
    named = [row for row in exceptions if row[1] == interface]
    arc_rows.append((interface, counts["bits"],
                     counts["clock pins"] if interface == "clocks" else counts["complete"],
                     len({row[0] for row in named})))
arc_text = rst_table(("Interface", "Port bits", "Bits with all arcs", "Bits noted"), arc_rows)
grouped = defaultdict(list)
for name, interface, reason in exceptions:
    grouped[(interface, reason)].append(name)
note_rows = [(interface, ", ".join(names[:4]) + (f" and {len(names) - 4} more" if len(names) > 4 else ""), reason)
             for (interface, reason), names in sorted(grouped.items())]
note_text = rst_table(("Interface", "Ports", "Note"), note_rows)

# ----------------------------------------------------------------------------
# SS against FF
# ----------------------------------------------------------------------------

slow_templates = liberty_text.templates_of(slow)
fast_templates = liberty_text.templates_of(fast)
for key in ("time_unit", "capacitive_load_unit"):
    values = (slow.attrs.get(key, slow.complex.get(key)), fast.attrs.get(key, fast.complex.get(key)))
    if str(values[0]) != str(values[1]):
        fail(f"units differ: {key} {values[0]} and {values[1]}")

POINT_SETS = {
    "clock to output": [{"input_net_transition": t, "total_output_net_capacitance": c}
                        for t, c in itertools.product(TRANSITIONS, LOADS)],
    "setup": [{"related_pin_transition": r, "constrained_pin_transition": t}
              for r, t in itertools.product(TRANSITIONS, TRANSITIONS)],
    "hold": [{"related_pin_transition": r, "constrained_pin_transition": t}
             for r, t in itertools.product(TRANSITIONS, TRANSITIONS)],
}
TABLES = {"clock to output": ("cell_rise", "cell_fall"), "setup": ("rise_constraint", "fall_constraint"),
          "hold": ("rise_constraint", "fall_constraint")}
KINDS = {"clock to output": "rising_edge", "setup": "setup_rising", "hold": "hold_rising"}

# A setup time at the port counts from the clock at the block's clock pin,
# so it can grow at FF where the clock tree is longer than the data path.
# The criterion therefore takes it together with the early clock tree
# delay of its clock pin (min_clock_tree_path), which is the data path and
# the register's setup time, and must shrink at FF.
def tree_tables(library, templates):
    pins = liberty_text.cell_pins(library, "hlb")
    tables = {}
    for clock in ("clk", "reg_clk"):
        for timing in pins[clock].find("timing"):
            if timing.attrs.get("timing_type") == "min_clock_tree_path":
                tables[clock] = liberty_text.Table(timing.find("cell_rise")[0], templates)
    return tables


slow_tree = tree_tables(slow, slow_templates)
fast_tree = tree_tables(fast, fast_templates)
for clock in ("clk", "reg_clk"):
    if clock not in slow_tree or clock not in fast_tree:
        fail(f"no min_clock_tree_path arc on {clock}")

COMPARISONS = (("clock to output", "rising_edge", False, True),
               ("setup with clock tree", "setup_rising", True, True),
               ("setup as written", "setup_rising", False, False),
               ("hold as written", "hold_rising", False, False))
speed = {}
for label, kind, with_tree, criterion in COMPARISONS:
    family = "clock to output" if kind == "rising_edge" else ("setup" if kind == "setup_rising" else "hold")
    compared = 0
    slower = []
    smallest = None
    for name in ports:
        for (arc_kind, related), slow_groups in slow_arcs.get(name, (None, {}))[1].items():
            if arc_kind != kind:
                continue
            fast_groups = fast_arcs.get(name, (None, {}))[1].get((arc_kind, related))
            if not fast_groups:
                if criterion:
                    fail(f"{name}: {kind} against {related} at SS only")
                continue
            for early in (False, True):
                slow_timing = [timing for flag, timing in slow_groups if flag == early]
                fast_timing = [timing for flag, timing in fast_groups if flag == early]
                if not slow_timing or not fast_timing:
                    continue
                for table_name in TABLES[family]:
                    slow_tables = slow_timing[0].find(table_name)
                    fast_tables = fast_timing[0].find(table_name)
                    if not slow_tables or not fast_tables:
                        continue
                    slow_table = liberty_text.Table(slow_tables[0], slow_templates)
                    fast_table = liberty_text.Table(fast_tables[0], fast_templates)
                    compared += 1
                    for point in POINT_SETS[family]:
                        margin = slow_table.lookup(point) - fast_table.lookup(point)
                        if with_tree:
                            clock_point = {"input_net_transition": point["related_pin_transition"]}
                            margin += slow_tree[related].lookup(clock_point) - fast_tree[related].lookup(clock_point)
                        if smallest is None or margin < smallest[0]:
                            smallest = (margin, name, table_name, "early" if early else "late")
                        if margin <= 0:
                            slower.append((name, table_name, point))
    if compared == 0:
        fail(f"no {label} tables compared")
    if slower and criterion:
        fail(f"{label}: FF not faster than SS in {len(slower)} lookups, first {slower[0]}")
    speed[label] = (compared, slower, smallest, criterion, family)

speed_rows = []
for label, (compared, slower, smallest, criterion, family) in speed.items():
    margin, name, table_name, group = smallest or (0.0, "", "", "")
    count = compared * len(POINT_SETS[family])
    if criterion:
        verdict = "yes" if not slower else f"no, {len(slower)} of {count} lookups"
    else:
        verdict = f"not a criterion, {len(slower)} of {count} lookups not faster"
    speed_rows.append((label, compared, len(POINT_SETS[family]), f"{margin:+.1f} ({name}, {table_name}, {group})",
                       verdict))
speed_text = rst_table(("Values", "Tables compared", "Lookups each", "Smallest SS minus FF (ps)",
                        "FF faster everywhere"), speed_rows)

corner_rows = []
for label, library in (("SS", slow), ("FF", fast)):
    corner_rows.append((label, library.args[0] if library.args else "?", library.attrs.get("nom_voltage"),
                        library.attrs.get("nom_temperature"), library.attrs.get("time_unit"),
                        library.attrs.get("capacitive_load_unit", "")))
corner_text = rst_table(("Corner", "Library", "Voltage (V)", "Temperature (C)", "Time unit", ""), corner_rows)

text = "\n".join([arc_text, note_text, speed_text])
with open(os.path.join(out_dir, "liberty_arcs_table.rst"), "w") as handle:
    handle.write(text)
print(corner_text)
print(text)
print(f"liberty arcs: {'FAIL' if failures else 'PASS'} ({len(ports)} port bits, {len(failures)} failures)")
sys.exit(1 if failures else 0)
