#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py : sign-off power by group, unit, cell and path
# ============================================================================

import argparse
import collections
import json
import re
import sys
import tomllib

MACROS = ("fakeram_256x128", "fakeregfile_128x64")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "L", "H", "SN", "CON"}
MACRO_OUTPUT = re.compile(r"^(rd_out|rdata_out)\[\d+\]$")
MACRO_CLOCK_PINS = {"clk", "rclk", "wclk"}
FLOP = re.compile(r"^(SDF|DFF)\w*_ASAP7_75t_")
GATE = re.compile(r"^ICG\w*_ASAP7_75t_")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_")
INVERTER = re.compile(r"^INV\w*_ASAP7_75t_")
SIZE = re.compile(r"^(\w+?)_ASAP7_75t_(\w+)$")

UNITS = (
    ("ports", r"u_port\["),
    ("pass-through", r"u_passthru\."),
    ("dispatcher (ingress)", r"u_ingress\."),
    ("release unit (egress)", r"u_egress\."),
    ("banks", r"u_bank\["),
    ("bands", r"u_band_(north|south)\."),
    ("waiters", r"u_lock\.u_waiters\."),
    ("lock", r"u_lock\."),
    ("registers", r"u_regs\."),
    ("reset synchronizers", r"u_(core|reg)_reset_sync\."),
    ("spare cells", r"spare_"),
)

REPAIRS = (
    ("timing repair", "rebuffer"),
    ("hold repair", "hold"),
    ("input port buffers", "input"),
    ("output port buffers", "output"),
    ("slew and load repair", "load_slew"),
    ("fan-out repair", "fanout"),
    ("spare cells", "spare_"),
    ("remapped cells", "remap"),
)


class InputError(Exception):
    pass


def fail(message):
    print(f"power_breakdown: {message}", file=sys.stderr)
    sys.exit(1)


def opened(path):
    try:
        return open(path)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")


def plain(name):
    return name.replace("\\", "")


def unit_of(name):
    for unit, pattern in UNITS:
        if re.match(pattern, name):
            return unit
    return "other"


def size_of(master):
    match = SIZE.match(master)
    return match[1] if match else master


def kind_of(gate):
    return re.sub(r"\[\d+\]", "[*]", gate.replace(".u_icg", ""))


def mw(watts):
    return f"{watts * 1e3:.3f}"


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_instances(path):
    rows = {}
    with opened(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise InputError(f"{path}:1: not the sign-off's instance table")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                rows[fields[0]] = (fields[1], *(float(value) for value in fields[2:]))
            except ValueError:
                raise InputError(f"{path}:{number}: unparsed line: {line.strip()[:80]}")
    if not rows:
        raise InputError(f"{path}: no instance")
    return rows


def read_def(path):
    """Components, port directions and each net's pins of a DEF."""
    masters, ports, nets = {}, {}, {}
    section, current, collecting, port = None, None, False, None
    pin_pair = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    with opened(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text:
                continue
            words = text.split()
            if words[0] in ("COMPONENTS", "PINS", "NETS") and section is None:
                section = words[0]
                continue
            if section and words[0] == "END" and words[1] == section:
                section, collecting = None, False
                continue
            if section == "COMPONENTS":
                if words[0] == "-" and len(words) >= 3:
                    masters[plain(words[1])] = words[2]
                elif words[0] != "+":
                    raise InputError(f"{path}:{number}: unparsed component line: {text[:80]}")
            elif section == "PINS":
                if words[0] == "-":
                    port = plain(words[1])
                    ports[port] = None
                if "DIRECTION" in words:
                    ports[port] = words[words.index("DIRECTION") + 1]
                elif words[0] not in ("-", "+"):
                    raise InputError(f"{path}:{number}: unparsed pin line: {text[:80]}")
            elif section == "NETS":
                if words[0] == "-":
                    current = plain(words[1])
                    nets[current] = []
                    collecting = True
                    body = text[len(words[0]) + len(words[1]) + 2:]
                elif collecting and words[0] == "(":
                    body = text
                elif words[0] in ("+", "NEW") or words[0] == ";":
                    collecting = False
                    continue
                else:
                    raise InputError(f"{path}:{number}: unparsed net line: {text[:80]}")
                head = body.split("+")[0].split(";")[0]
                nets[current] += [(plain(a), plain(b)) for a, b in pin_pair.findall(head)]
                if "+" in body or ";" in body:
                    collecting = False
    if not masters or not nets:
        raise InputError(f"{path}: no COMPONENTS or NETS section")
    return masters, ports, nets


def read_activity(path):
    """Toggle rate (per second) and duty of each pin from set_power_activity's table."""
    entry = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    rates = {}
    with opened(path) as handle:
        for number, line in enumerate(handle, 1):
            # The table ends where the loop that applies it begins.
            if line.startswith("foreach {objects setter}"):
                break
            match = entry.match(line.strip())
            if not match:
                raise InputError(f"{path}:{number}: unparsed line: {line.strip()[:80]}")
            rates[plain(match[1])] = (float(match[2]), float(match[3]))
    return rates


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------

class Design:
    def __init__(self, masters, ports, nets):
        self.masters = masters
        self.nets = nets
        self.driver, self.loads, self.pin_net = {}, {}, {}
        self.outputs = collections.defaultdict(list)
        for net, pins in nets.items():
            loads = []
            for instance, pin in pins:
                self.pin_net[(instance, pin)] = net
                if instance == "PIN":
                    if ports.get(pin) == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    else:
                        loads.append(("PIN", pin))
                elif self.is_output(instance, pin):
                    self.driver[net] = (instance, pin)
                    self.outputs[instance].append(net)
                else:
                    loads.append((instance, pin))
            self.loads[net] = loads

    def is_output(self, instance, pin):
        master = self.masters.get(instance)
        if master is None:
            raise InputError(f"net pin on unknown instance {instance}")
        return MACRO_OUTPUT.match(pin) if master in MACROS else pin in OUTPUT_PINS

    def master(self, instance):
        return self.masters.get(instance, "PIN")

    def is_repeater(self, instance):
        return bool(BUFFER.match(self.master(instance)) or INVERTER.match(self.master(instance)))

    def trace_clocks(self, roots):
        """Each clock sink's root and gate, the clock network's instances and each gate's root."""
        sinks, network, gate_root, gate_cells = {}, set(), {}, collections.defaultdict(set)
        pending = collections.deque((self.pin_net[("PIN", root)], root, None) for root in roots)
        seen = set()
        while pending:
            net, root, gate = pending.popleft()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in self.loads[net]:
                master = self.master(instance)
                if instance == "PIN":
                    continue
                if GATE.match(master) and pin == "CLK":
                    network.add(instance)
                    gate_root[instance] = root
                    pending += [(out, root, instance) for out in self.outputs[instance]]
                elif FLOP.match(master) or master in MACROS:
                    if pin == "CLK" or pin in MACRO_CLOCK_PINS:
                        sinks[(instance, pin)] = (root, gate)
                else:
                    # The timer carries a clock through any combinational cell.
                    network.add(instance)
                    if gate:
                        gate_cells[gate].add(instance)
                    pending += [(out, root, gate) for out in self.outputs[instance]]
        return sinks, network, gate_root, gate_cells


# ----------------------------------------------------------------------------
# Waveform of the RTL simulation
# ----------------------------------------------------------------------------

def read_vcd(path, watched, clocks, sampled, conditions=None):
    """Per-cycle change counts of watched register bits, edge counts and sampled enables.

    watched: {signal path: {bit: set of group keys}}, each group keyed to a clock
    clocks: {clock name: signal path}, counted on rising edges
    sampled: {signal path: clock name}, counted high at that clock's rising edge
    conditions: {name: [[(signal path, value)]]}, counted at core clock edges where all terms of one alternative hold
    """
    conditions = conditions or {}
    codes, widths = {}, {}
    scope = []
    with opened(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var":
                full = ".".join(scope + [words[4]])
                codes.setdefault(full, words[3])
                widths[words[3]] = (int(words[2]), words[5] if words[5] != "$end" else "")
            elif words[0] == "$enddefinitions":
                break
        terms = [path for options in conditions.values() for option in options for path, _value in option]
        missing = [name for name in list(watched) + list(clocks.values()) + list(sampled) + terms if name not in codes]
        if missing:
            raise InputError(f"{path}: {len(missing)} signals not in the waveform, first {missing[0]}")

        watch = collections.defaultdict(list)
        for name, bits in watched.items():
            code = codes[name]
            width, span = widths[code]
            lsb = int(re.match(r"\[(-?\d+)(?::(-?\d+))?\]", span).group(2) or 0) if span else 0
            for bit, groups in bits.items():
                watch[code].append((width - 1 - (bit - lsb), frozenset(groups)))
        clock_code = {codes[path]: name for name, path in clocks.items()}
        sample_code = {codes[path]: clock for path, clock in sampled.items()}
        sample_code |= {codes[path]: "clk" for path in terms if codes[path] not in sample_code}
        condition_codes = {name: [[(codes[path], value) for path, value in option] for option in options]
                           for name, options in conditions.items()}
        met = collections.Counter()

        value, edges = {}, collections.Counter()
        high = collections.Counter()
        last_cycle, changes = {}, collections.Counter()
        now = 0
        sample_now = collections.defaultdict(list)
        for line in handle:
            head = line[0]
            if head == "#":
                now = int(line[1:])
                continue
            if head in "01xz":
                new, code = head, line[1:].strip()
            elif head in "br":
                new, code = line[1:].split()
            else:
                continue
            if code in clock_code:
                if new == "1" and value.get(code) == "0":
                    clock = clock_code[code]
                    edges[clock] += 1
                    # The enables are sampled before this instant's own changes.
                    for enable_code, enable_clock in sample_code.items():
                        if enable_clock == clock and value.get(enable_code) == "1":
                            high[enable_code] += 1
                    if clock == "clk":
                        for name, options in condition_codes.items():
                            if any(all(value.get(code) == wanted for code, wanted in option) for option in options):
                                met[name] += 1
                value[code] = new
                continue
            if code in sample_code:
                value[code] = new
            if code not in watch:
                continue
            width = widths[code][0]
            if len(new) < width:
                new = (new[0] if new[0] in "xz" else "0") * (width - len(new)) + new
            old = value.get(code)
            value[code] = new
            if old is None:
                continue
            for position, groups in watch[code]:
                if old[position] != new[position]:
                    for clock, key in groups:
                        cycle = edges[clock]
                        if last_cycle.get(key) != cycle:
                            last_cycle[key] = cycle
                            changes[key] += 1
    return changes, edges, {path: high[codes[path]] for path in sampled}, met


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def table(title, heading, rows, out):
    columns = list(zip(*([heading] + rows))) if rows else [[word] for word in heading]
    widths = [max(len(str(cell)) for cell in column) for column in columns]
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    print(title, file=out)
    print(file=out)
    print(rule, file=out)
    print(line(heading), file=out)
    print(rule, file=out)
    for row in rows:
        print(line(row), file=out)
    print(rule, file=out)
    print(file=out)


def main():
    parser = argparse.ArgumentParser(description="Power of a routed block by group, unit, cell and path.")
    parser.add_argument("--instances", required=True, help="power/instances.tsv of the sign-off")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF that the power was computed on")
    parser.add_argument("--report", required=True, help="report.json of the same sign-off run")
    parser.add_argument("--limits", required=True, help="limits file with power.macro_mw")
    parser.add_argument("--activity", required=True, help="activity/activity.tcl of the same run")
    parser.add_argument("--vcd", help="waveform of the RTL workload run, for per-cycle change counts")
    parser.add_argument("--output", help="table file (default: standard output)")
    parser.add_argument("--json", help="figures as JSON")
    arguments = parser.parse_args()
    try:
        run(arguments)
    except InputError as error:
        fail(str(error))


def run(arguments):
    instances = read_instances(arguments.instances)
    masters, ports, nets = read_def(arguments.def_file)
    with opened(arguments.report) as handle:
        figures = json.load(handle)["figures"]
    with opened(arguments.limits) as handle:
        macro_mw = tomllib.loads(handle.read())["power"]["macro_mw"]
    activity = read_activity(arguments.activity)
    out = open(arguments.output, "w") if arguments.output else sys.stdout
    record = {}

    placed = {name for name, master in masters.items()}
    if placed != set(instances):
        raise InputError(f"the DEF and the instance table differ in {len(placed ^ set(instances))} instances")
    for name, (cell, *_rest) in instances.items():
        if masters[name] != cell:
            raise InputError(f"{name} is {masters[name]} in the DEF and {cell} in the instance table")
    design = Design(masters, ports, nets)
    total = {name: row[4] for name, row in instances.items()}

    # Groups as the sign-off takes them
    sinks, network, gate_root, gate_cells = design.trace_clocks(["clk", "reg_clk"])
    group = {}
    for name, master in masters.items():
        if master in MACROS:
            group[name] = "macro"
        elif name in network:
            group[name] = "clock"
        elif FLOP.match(master) or GATE.match(master):
            group[name] = "sequential"
        else:
            group[name] = "combinational"
    sums = collections.Counter()
    for name, watts in total.items():
        sums[group[name]] += watts
    assumed = sum(macro_mw[master] / 1e3 for master in masters.values() if master in macro_mw)
    banks = sum(total[name] for name, master in masters.items() if master == "fakeram_256x128")
    counters = sum(total[name] for name, master in masters.items() if master == "fakeregfile_128x64")
    leakage = sum(row[3] for row in instances.values())
    whole = sum(total.values()) + assumed
    macro_count = collections.Counter(master for master in masters.values() if master in MACROS)
    rows = [
        ["Macros, assumed", mw(assumed), f"{macro_count['fakeram_256x128']} x {macro_mw['fakeram_256x128']} + "
         f"{macro_count['fakeregfile_128x64']} x {macro_mw['fakeregfile_128x64']} mW"],
        ["Macros, Liberty", mw(sums["macro"]), f"banks {mw(banks)}, counter macros {mw(counters)}"],
        ["Clock network", mw(sums["clock"]), f"{sum(1 for name in network)} instances"],
        ["Sequential", mw(sums["sequential"]), f"{sum(1 for name in group if group[name] == 'sequential')} flops and spare flops"],
        ["Combinational", mw(sums["combinational"]), ""],
        ["Total", mw(whole), f"leakage {mw(leakage)} of it"],
    ]
    table("Power by group (TT, workload).", ["Group", "mW", "Contents"], rows, out)
    reported = {
        "power_mw": whole, "macro_power_mw": sums["macro"] + assumed, "clock_power_mw": sums["clock"],
        "sequential_power_mw": sums["sequential"], "combinational_power_mw": sums["combinational"],
        "leakage_power_mw": leakage,
        "internal_power_mw": sum(row[1] for row in instances.values()),
        "switching_power_mw": sum(row[2] for row in instances.values()),
    }
    rows = []
    for key, watts in reported.items():
        delta = watts * 1e3 - figures[key]
        rows.append([key, f"{figures[key]:.3f}", mw(watts), f"{delta:+.4f}"])
    table("Reconciliation with the sign-off report.", ["Figure", "Report", "Here", "Difference"], rows, out)
    record["groups"] = {key: watts * 1e3 for key, watts in reported.items()} | {"macro_assumed_mw": assumed * 1e3}
    worst = max(abs(watts * 1e3 - figures[key]) for key, watts in reported.items())
    if worst > 0.01:
        raise InputError(f"the groups differ from the report by {worst:.3f} mW")

    # Flops by unit
    flops = [name for name, master in masters.items() if FLOP.match(master)]
    by_unit = collections.defaultdict(lambda: [0, 0.0, 0, 0.0])
    for name in flops:
        entry = by_unit[unit_of(name)]
        entry[0] += 1
        entry[1] += total[name]
        if sinks.get((name, "CLK"), (None, None))[1]:
            entry[2] += 1
            entry[3] += total[name]
    rows = [[unit, count, mw(watts), gated, mw(gated_watts)]
            for unit, (count, watts, gated, gated_watts) in sorted(by_unit.items(), key=lambda item: -item[1][1])]
    rows.append(["Total", len(flops), mw(sum(total[name] for name in flops)),
                 sum(entry[2] for entry in by_unit.values()), mw(sum(entry[3] for entry in by_unit.values()))])
    table("Flops by unit (power of the flop cells alone).", ["Unit", "Flops", "mW", "Gated flops", "Gated mW"], rows, out)
    record["flops"] = {unit: {"count": entry[0], "mw": entry[1] * 1e3} for unit, entry in by_unit.items()}

    # Clock network by level and size
    levels = collections.defaultdict(lambda: collections.defaultdict(lambda: [0, 0.0]))
    for name in network:
        master = masters[name]
        if GATE.match(master):
            level = "clock gates"
        elif name.startswith("clkbuf_leaf"):
            level = "leaf buffers"
        elif name.startswith("clkbuf_memory"):
            level = "memory clock buffers"
        elif name.startswith("clkbuf"):
            level = "upper buffers"
        else:
            level = "other clock cells"
        entry = levels[level][size_of(master)]
        entry[0] += 1
        entry[1] += total[name]
    rows = []
    for level in ("leaf buffers", "upper buffers", "memory clock buffers", "clock gates", "other clock cells"):
        if level not in levels:
            continue
        sizes = levels[level]
        count = sum(entry[0] for entry in sizes.values())
        watts = sum(entry[1] for entry in sizes.values())
        rows.append([level, "all", count, mw(watts)])
        for size, (number, size_watts) in sorted(sizes.items(), key=lambda item: -item[1][1]):
            rows.append(["", size, number, mw(size_watts)])
    table("Clock network by level and size.", ["Level", "Size", "Count", "mW"], rows, out)
    record["clock"] = {level: {size: entry for size, entry in sizes.items()} for level, sizes in levels.items()}

    # Combinational cells by the step that made them
    made = collections.defaultdict(lambda: collections.defaultdict(lambda: [0, 0.0]))
    for name, master in masters.items():
        if group[name] != "combinational" or not total[name] and not (BUFFER.match(master) or INVERTER.match(master)):
            continue
        step = next((step for step, prefix in REPAIRS if name.startswith(prefix)), None)
        if step is None:
            step = "synthesis, buffers" if BUFFER.match(master) or INVERTER.match(master) else "synthesis, logic"
        entry = made[step][size_of(master)]
        entry[0] += 1
        entry[1] += total[name]
    rows = []
    for step, sizes in sorted(made.items(), key=lambda item: -sum(entry[1] for entry in item[1].values())):
        count = sum(entry[0] for entry in sizes.values())
        watts = sum(entry[1] for entry in sizes.values())
        rows.append([step, "all", count, mw(watts)])
        if step.startswith("synthesis"):
            continue
        for size, (number, size_watts) in sorted(sizes.items(), key=lambda item: -item[1][1]):
            if number >= 20 or size_watts >= 5e-5:
                rows.append(["", size, number, mw(size_watts)])
    table("Combinational cells by the step that made them, with every size of 20 cells or 0.05 mW and more.",
          ["Step", "Size", "Cells", "mW"], rows, out)
    record["combinational"] = {step: {size: entry for size, entry in sizes.items()} for step, sizes in made.items()}

    # Clock gates: open against change
    periods = {"clk": 1e-9, "reg_clk": 1e-8}
    length_ns = figures.get("workload_ns")
    behind = collections.defaultdict(list)
    for (instance, pin), (root, gate) in sinks.items():
        if gate:
            behind[gate].append(instance)
    watched, keys = collections.defaultdict(lambda: collections.defaultdict(set)), {}

    def watch(key, clock, members):
        for name in members:
            base = name.split("$")[0]
            match = re.match(r"^(.*)\[(\d+)\]$", base)
            signal, bit = (match[1], int(match[2])) if match else (base, 0)
            watched["hlb_tb.dut." + signal][bit].add((clock, key))
        keys[key] = clock

    gates, first_of_kind, fields = [], {}, collections.defaultdict(lambda: collections.defaultdict(list))
    for gate in sorted(gate_root):
        root = gate_root[gate]
        rate = activity.get(gate + ".GCLK")
        if rate is None:
            raise InputError(f"no activity for {gate}.GCLK")
        members = [name for name in behind[gate] if FLOP.match(masters[name])]
        open_fraction = rate[0] * periods[root] / 2
        q_rates = [activity[name + ".QN"][0] * periods[root] for name in members]
        watts = sum(total[name] for name in members) + sum(total[name] for name in gate_cells[gate]) + total[gate]
        gates.append([gate, root, len(members), open_fraction, max(q_rates, default=0), min(1.0, sum(q_rates)), watts])
        watch(gate, root, members)
        if kind_of(gate) not in first_of_kind:
            first_of_kind[kind_of(gate)] = gate
            for member in members:
                field = re.sub(r"\[\d+\]$", "", member.split("$")[0])
                fields[gate][field].append(member)
    for gate, by_field in fields.items():
        for field, members in by_field.items():
            watch((gate, field), gate_root[gate], members)

    # Ungated registers, grouped by register name with unit indices taken out
    ungated = collections.defaultdict(list)
    for (instance, pin), (root, gate) in sinks.items():
        if gate is None and FLOP.match(masters[instance]) and not instance.startswith("spare_"):
            base = re.sub(r"\[\d+\]$", "", instance.split("$")[0])
            ungated[(re.sub(r"\[\d+\]", "[*]", base), root)].append(instance)
    big = {key: members for key, members in ungated.items() if len(members) > 50}
    for (name, root), members in big.items():
        watch(name, root, members)

    # Macro enables and clock pins
    enables = {}
    for name, master in masters.items():
        if master == "fakeram_256x128":
            enables[(name, "clk")] = [(name, "ce_in")]
        elif master == "fakeregfile_128x64":
            enables[(name, "rclk")] = [(name, "ren_in")]
            enables[(name, "wclk")] = [(name, "wen_in")]

    changes, edges, high, met = collections.Counter(), collections.Counter(), {}, collections.Counter()
    # Loads that carry a request, against the gates' open cycles
    conditions = {}
    for gate in gate_root:
        port = re.match(r"^(u_port\[\d+\])\.u_(skid|head)_gate\.", gate)
        if port:
            scope = f"hlb_tb.dut.{port[1]}"
            if port[2] == "skid":
                conditions[gate] = [[(f"{scope}.accept", "1"), (f"{scope}.head_free", "0")]]
            else:
                conditions[gate] = [[(f"{scope}.head_free", "1"), (f"{scope}.skid_valid", "1")],
                                    [(f"{scope}.head_free", "1"), (f"{scope}.accept", "1")]]
    if arguments.vcd:
        sampled = {f"hlb_tb.dut.{name}.{pin}": "clk" for pins in enables.values() for name, pin in pins}
        sampled |= {f"hlb_tb.dut.{gate}.ENA": gate_root[gate] for gate in gate_root}
        changes, edges, high, met = read_vcd(arguments.vcd, watched, {"clk": "hlb_tb.dut.clk", "reg_clk": "hlb_tb.dut.reg_clk"},
                                             sampled, conditions)
        if not edges["clk"]:
            raise InputError(f"{arguments.vcd}: the core clock never rises")

    rows, record["gates"] = [], {}
    for gate, root, count, open_fraction, q_max, q_sum, watts in gates:
        change = changes[gate] / edges[root] if edges[root] else None
        rtl_open = high[f"hlb_tb.dut.{gate}.ENA"] / edges[root] if edges[root] else None
        reference = change if change is not None else q_max
        stake = watts * max(0.0, open_fraction - reference) / open_fraction if open_fraction else 0.0
        request = met[gate] / edges["clk"] if gate in conditions and edges["clk"] else None
        request_stake = watts * (open_fraction - request) / open_fraction if request is not None and open_fraction else 0.0
        flag = ("change " if open_fraction >= 2 * reference and stake >= 1e-5 else "") + \
               ("request" if request is not None and open_fraction - request >= 0.1 else "")
        loaded = "" if request is None else f"{request:.3f}"
        rows.append([gate.replace(".u_icg", ""), root, count, f"{open_fraction:.3f}",
                     "-" if rtl_open is None else f"{rtl_open:.3f}",
                     "-" if change is None else f"{change:.3f}", loaded, f"{q_max:.3f}", f"{q_sum:.2f}",
                     mw(watts), mw(stake), mw(request_stake) if request is not None else "", flag.strip()])
        record["gates"][gate] = {"clock": root, "flops": count, "open": open_fraction, "rtl_open": rtl_open,
                                 "change": change, "q_max": q_max, "q_sum": q_sum, "mw": watts * 1e3,
                                 "stake_mw": stake * 1e3,
                                 "request": request, "request_stake_mw": request_stake * 1e3}
    table("Clock gates: open fraction of the gate against the fraction of cycles in which its registers change.",
          ["Gate", "Clock", "Flops", "Open", "Open RTL", "Change", "Request", "Q max", "Q sum", "mW behind", "mW at stake",
           "mW on requests", "Flag"],
          rows, out)

    # Gates summed by kind
    kinds = collections.defaultdict(lambda: [0, 0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0])
    for gate, root, count, open_fraction, q_max, q_sum, watts in gates:
        kind = kind_of(gate)
        info = record["gates"][gate]
        entry = kinds[kind]
        entry[0] += 1
        entry[1] += count
        entry[2] += open_fraction
        entry[3] += info["change"] if info["change"] is not None else q_max
        entry[4] += info["rtl_open"] or 0.0
        entry[5] += watts
        entry[6] += info["stake_mw"] / 1e3
        entry[7] += info["request_stake_mw"] / 1e3
    rows = [[kind, number, count, f"{open_sum / number:.3f}", f"{rtl_sum / number:.3f}", f"{change_sum / number:.3f}",
             mw(watts), mw(stake), mw(request_stake)]
            for kind, (number, count, open_sum, change_sum, rtl_sum, watts, stake, request_stake) in
            sorted(kinds.items(), key=lambda item: -item[1][6])]
    table("Clock gates by kind (fractions are means over the gates of a kind).",
          ["Gate kind", "Gates", "Flops", "Open", "Open RTL", "Change", "mW behind", "mW at stake",
           "mW on requests"], rows, out)

    # Registers behind one gate of each kind
    rows = []
    for gate, by_field in fields.items():
        root = gate_root[gate]
        for field, members in sorted(by_field.items(), key=lambda item: -changes[(gate, item[0])]):
            change = changes[(gate, field)] / edges[root] if edges[root] else None
            q_rates = [activity[member + ".QN"][0] * periods[root] for member in members]
            rows.append([gate.replace(".u_icg", ""), field.split(".")[-1], len(members),
                         "-" if change is None else f"{change:.3f}", f"{sum(q_rates) / len(q_rates):.3f}"])
    table("Registers behind the first gate of each kind: cycles with a change, and mean toggles per bit and cycle.",
          ["Gate", "Register", "Flops", "Change", "Toggles per bit"], rows, out)

    # Ungated groups
    rows, record["ungated"] = [], {}
    for (name, root), members in sorted(big.items(), key=lambda item: -sum(total[n] for n in item[1])):
        watts = sum(total[member] for member in members)
        change = changes[name] / edges[root] if edges[root] else None
        q_rates = [activity[member + ".QN"][0] * periods[root] for member in members]
        rows.append([name, root, len(members), "-" if change is None else f"{change:.3f}",
                     f"{max(q_rates):.3f}", f"{min(1.0, sum(q_rates)):.2f}", mw(watts)])
        record["ungated"][name] = {"clock": root, "flops": len(members), "change": change, "mw": watts * 1e3}
    table("Ungated registers of more than 50 flops.",
          ["Register", "Clock", "Flops", "Change", "Q max", "Q sum", "mW"], rows, out)

    # Macro clock pins
    rows, record["macros"] = [], {}
    for (name, pin), pins in sorted(enables.items()):
        clock_rate = activity[f"{name}.{pin}"][0] * 1e-9 / 2
        enable, duty = pins[0][1], activity[f"{name}.{pins[0][1]}"][1]
        sampled_high = high.get(f"hlb_tb.dut.{name}.{enable}")
        fraction = sampled_high / edges["clk"] if sampled_high is not None and edges["clk"] else None
        watts = total[name] / len(MACRO_CLOCK_PINS & {pin for _n, pin in enables if _n == name} or {pin})
        rows.append([name, pin, enable, f"{clock_rate:.3f}", f"{duty:.3f}", "-" if fraction is None else f"{fraction:.3f}",
                     mw(watts)])
        record["macros"][f"{name}.{pin}"] = {"enable": enable, "clock": clock_rate, "duty": duty, "access": fraction,
                                             "liberty_mw": watts * 1e3}
    table("Macro clock pins: clock edges per cycle and access fraction (enable high).",
          ["Macro", "Clock pin", "Enable", "Clock", "Enable duty", "Access RTL", "Liberty mW"], rows, out)

    # Hold buffers by path class
    def source_of(instance):
        seen = set()
        while instance not in seen and instance != "PIN" and design.is_repeater(instance):
            seen.add(instance)
            net = design.pin_net.get((instance, "A"))
            if net is None or net not in design.driver:
                return None
            instance, pin = design.driver[net]
            if instance == "PIN":
                return ("PIN", pin)
            if not design.is_repeater(instance):
                return (instance, pin)
        return (instance, None)

    def endpoints_of(instance):
        found, pending, seen = [], [instance], set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for net in design.outputs[current]:
                for load, pin in design.loads[net]:
                    if load != "PIN" and design.is_repeater(load):
                        pending.append(load)
                    else:
                        found.append((load, pin))
        return found

    classes = collections.defaultdict(lambda: [0, 0.0, set()])
    holds = [name for name in masters if name.startswith("hold")]
    for name in holds:
        ends = endpoints_of(name)
        if not ends:
            kind = "other, no endpoint"
        elif any(masters.get(load) in MACROS for load, _pin in ends):
            kind = "macro inputs"
        elif all(pin == "SI" and FLOP.match(masters.get(load, "")) for load, pin in ends):
            kind = "scan hops (SI)"
        else:
            source = source_of(name)
            if source and source[0] == "PIN":
                kind = "port inputs"
            elif any(load == "PIN" for load, _pin in ends):
                kind = "other, output ports"
            elif any(pin == "SI" for _load, pin in ends):
                kind = "other, SI and logic on one net"
            elif all(pin == "D" and FLOP.match(masters.get(load, "")) for load, pin in ends):
                kind = "other, flop D pins"
            else:
                kind = "other, logic inputs"
        entry = classes[kind]
        entry[0] += 1
        entry[1] += total[name]
        entry[2].update(ends)
    rows = [[kind, count, len(ends), mw(watts)]
            for kind, (count, watts, ends) in sorted(classes.items(), key=lambda item: -item[1][0])]
    rows.append(["Total", len(holds), sum(len(entry[2]) for entry in classes.values()),
                 mw(sum(total[name] for name in holds))])
    table("Hold buffers by the endpoint of their chain.", ["Class", "Buffers", "Endpoints", "mW"], rows, out)
    record["holds"] = {kind: {"buffers": entry[0], "endpoints": len(entry[2]), "mw": entry[1] * 1e3}
                       for kind, entry in classes.items()}

    macro_bits = collections.Counter()
    for kind, (count, watts, ends) in classes.items():
        if kind == "macro inputs":
            for load, pin in ends:
                if masters.get(load) in MACROS:
                    macro_bits[re.sub(r"\[\d+\]$", "", pin)] += 1
    if macro_bits:
        table("Macro input pins behind hold buffers.", ["Pin", "Bits"],
              [[pin, count] for pin, count in sorted(macro_bits.items(), key=lambda item: (-item[1], item[0]))], out)

    if length_ns:
        print(f"Workload of the power run: {length_ns:g} ns; RTL run: {edges['clk']} core clock edges.", file=out)
    if arguments.json:
        with open(arguments.json, "w") as handle:
            json.dump(record, handle, indent=1, default=list)
    if out is not sys.stdout:
        out.close()


if __name__ == "__main__":
    main()
