#!/usr/bin/env python3
# ============================================================================
# scan_flush.py : shift patterns through every scan chain of a netlist
# ============================================================================

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from sim_support import CheckError, kit_cell_models, parse_ports, run_simulator, strip_comments  # noqa: E402

SHIFT_PERIOD_NS = 10.0
BUFFER = re.compile(r"^(BUF|HB|CKBUF)\w*_ASAP7_75t_")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_")
SCAN_FLOP = re.compile(r"^SDF(H|L)\w*_ASAP7_75t_")


def net_name(text):
    return text.strip().lstrip("\\").strip()


def read_netlist(path, top):
    with open(path) as handle:
        text = handle.read()
    body = strip_comments(text)
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", body, re.S)
    if not match:
        raise CheckError(f"module {top} not in {path}")

    loads = {}
    aliases = {}
    instances = {}
    statement = re.compile(r"(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)", re.S)
    for item in match.group(1).split(";"):
        item = item.strip()
        if item.startswith("assign"):
            left, right = item[len("assign"):].split("=", 1)
            aliases.setdefault(net_name(right), []).append(net_name(left))
            continue
        found = statement.match(item)
        if not found or found.group(1) in ("input", "output", "inout", "wire", "module"):
            continue
        master, name, pins = found.group(1), net_name(found.group(2)), found.group(3)
        connections = {pin: net_name(net) for pin, net in connection.findall(pins)}
        instances[name] = (master, connections)
        for pin, net in connections.items():
            loads.setdefault(net, []).append((name, pin))
    if not instances:
        raise CheckError(f"no instance read from {path}")
    return text, instances, loads, aliases


def trace_chain(index, instances, loads, aliases):
    """Flops of one chain, its shift delay in half cycles and its inversion."""
    net = f"scan_in[{index}]"
    inverted = False
    half_cycles = 0
    flops = []
    visited = set()
    while True:
        # Scan loads of the net through buffers, inverters and assigns
        found = []
        pending = [(net, inverted)]
        while pending:
            current, parity = pending.pop()
            if re.fullmatch(r"scan_out\[\d+\]", current):
                found.append(("port", current, parity))
            for alias in aliases.get(current, []):
                pending.append((alias, parity))
            for name, pin in loads.get(current, []):
                master, connections = instances[name]
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", name, parity))
                elif pin == "A" and "Y" in connections and BUFFER.match(master):
                    pending.append((connections["Y"], parity))
                elif pin == "A" and "Y" in connections and INVERTER.match(master):
                    pending.append((connections["Y"], not parity))
        if len(found) != 1:
            raise CheckError(f"chain {index} has {len(found)} scan loads on net {net}")
        kind, target, inverted = found[0]
        if kind == "port":
            if target != f"scan_out[{index}]":
                raise CheckError(f"chain {index} ends at {target}")
            return flops, half_cycles, inverted
        if target in visited:
            raise CheckError(f"chain {index} meets {target} again")
        visited.add(target)
        flops.append(target)

        # A flop takes the bit at its next active edge: rising at even half
        # cycles, falling at odd ones, counted from the launching rising edge.
        master, connections = instances[target]
        falling = SCAN_FLOP.match(master).group(1) == "L"
        half_cycles += 1
        if (half_cycles % 2 == 1) != falling:
            half_cycles += 1
        output = connections.get("QN") or connections.get("Q")
        if output is None:
            raise CheckError(f"chain {index} stops at {target}")
        if "QN" in connections:
            inverted = not inverted
        net = output


def write_bench(path, top, ports, chains, clocks, held_high, scan_enable, bits):
    quarters = 4 * len(bits) + 2 * max(delay for _, delay, _ in chains) + 8
    lines = ["`timescale 1ns/1ps", "module scan_flush_tb;"]
    connections = []
    for direction, width, name in ports:
        vector = "" if width == 1 else f"[{width - 1}:0] "
        kind = "reg" if direction == "input" else "wire"
        lines.append(f"  {kind} {vector}{name};")
        connections.append(f".{name}({name})")
    lines.append(f"  reg [{len(bits) - 1}:0] pattern = {len(bits)}'b{''.join(str(bit) for bit in reversed(bits))};")
    lines.append(f"  integer mismatches [0:{len(chains) - 1}];")
    lines.append(f"  integer compared [0:{len(chains) - 1}];")
    lines.append("  integer quarter, bit_index, chain;")
    lines.append(f"  {top} dut ({', '.join(connections)});")
    lines.append("  initial begin")
    scan_width = 0
    for direction, width, name in ports:
        if direction != "input":
            continue
        if name == "scan_in":
            scan_width = width
        value = 1 if name == scan_enable or name in held_high else 0
        lines.append(f"    {name} = {value};")
    lines.append(f"    for (chain = 0; chain < {len(chains)}; chain = chain + 1) begin")
    lines.append("      mismatches[chain] = 0;")
    lines.append("      compared[chain] = 0;")
    lines.append("    end")
    lines.append(f"    for (quarter = 0; quarter < {quarters}; quarter = quarter + 1) begin")
    for clock in clocks:
        lines.append(f"      if (quarter % 4 == 0) {clock} = 1;")
        lines.append(f"      if (quarter % 4 == 2) {clock} = 0;")
    lines.append("      #0.1;")
    lines.append(f"      if (quarter % 4 == 0 && quarter / 4 < {len(bits)})")
    lines.append(f"        scan_in = {{{scan_width}{{pattern[quarter / 4]}}}};")
    for chain, (flops, delay, inverted) in enumerate(chains):
        lines.append(f"      if (quarter >= {2 * delay + 1} && (quarter - {2 * delay + 1}) % 4 == 0"
                     f" && (quarter - {2 * delay + 1}) / 4 < {len(bits)}) begin")
        lines.append(f"        bit_index = (quarter - {2 * delay + 1}) / 4;")
        lines.append(f"        compared[{chain}] = compared[{chain}] + 1;")
        expected = "~pattern[bit_index]" if inverted else "pattern[bit_index]"
        lines.append(f"        if (scan_out[{chain}] !== {expected}) mismatches[{chain}] = mismatches[{chain}] + 1;")
        lines.append("      end")
    lines.append(f"      #{SHIFT_PERIOD_NS / 4 - 0.1};")
    lines.append("    end")
    lines.append(f"    for (chain = 0; chain < {len(chains)}; chain = chain + 1)")
    lines.append('      $display("FLUSH chain %0d compared %0d mismatches %0d", chain, compared[chain], mismatches[chain]);')
    lines.append('    $display("FLUSH END");')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Flush patterns through every scan chain.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="hlb")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--model", action="append", default=[], help="model of a macro")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--out", default="build/scan_flush")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    try:
        with open(args.design) as handle:
            design = json.load(handle)
        clocks = [clock["port"] for clock in design["clocks"]]
        resets = [design["reset"]] + design.get("more_resets", [])
        held_high = [reset["port"] for reset in resets if reset["active"] == "low"]

        text, instances, loads, aliases = read_netlist(args.netlist, args.top)
        ports = parse_ports(text, args.top)
        chains = [trace_chain(index, instances, loads, aliases) for index in range(args.chains)]
        if any(len(flops) == 0 for flops, _, _ in chains):
            raise CheckError("a chain holds no flop")

        # Two patterns after each other: 0011 and 0101, each longer than any chain
        longest = max(len(flops) for flops, _, _ in chains)
        repeat = longest // 4 + 2
        bits = [0, 0, 1, 1] * repeat + [0, 1] * (2 * repeat)

        os.makedirs(args.out, exist_ok=True)
        bench = os.path.join(os.path.abspath(args.out), "scan_flush_tb.v")
        write_bench(bench, args.top, ports, chains, clocks, held_high, args.scan_enable, bits)
        unconnected = {master for master, connections in instances.values() if not connections}
        cells, count = kit_cell_models(text, args.out, unconnected)
        files = [bench, os.path.abspath(args.netlist), os.path.abspath(cells)]
        files += [os.path.abspath(model) for model in args.model]

        # Macros without a model are empty here: no chain passes through them.
        defined = set(re.findall(r"\bmodule\s+(\w+)", text))
        for model in args.model:
            with open(model) as handle:
                defined |= set(re.findall(r"\bmodule\s+(\w+)", handle.read()))
        with open(cells) as handle:
            defined |= set(re.findall(r"\bmodule\s+(\w+)", handle.read()))
        empty = sorted({master for master, _ in instances.values()} - defined)
        if empty:
            stub = os.path.join(os.path.abspath(args.out), "empty_macros.v")
            with open(stub, "w") as handle:
                for master in empty:
                    pins = sorted({pin for name, (kind, connections) in instances.items()
                                   if kind == master for pin in connections})
                    handle.write(f"module {master} ({', '.join(pins)});\n")
                    for pin in pins:
                        handle.write(f"  input [1023:0] {pin};\n")
                    handle.write("endmodule\n")
            files.append(stub)
            print(f"note: no model for {', '.join(empty)}, left empty")

        code, output = run_simulator(files, args.out, args.timeout)
        results = re.findall(r"FLUSH chain (\d+) compared (\d+) mismatches (\d+)", output)
        if "FLUSH END" not in output or len(results) != args.chains:
            raise CheckError(f"the simulation ended early (exit {code}), see {args.out}/simulation.log")
        if code != 0:
            raise CheckError(f"the simulator exited with {code}, see {args.out}/simulation.log")
    except (CheckError, OSError, KeyError, ValueError) as error:
        print(f"scan_chains: FAIL flush cannot run: {error}")
        sys.exit(1)

    failed = []
    for chain, compared, mismatches in results:
        flops, delay, inverted = chains[int(chain)]
        print(f"chain {chain:>2}: {len(flops)} flops, {'inverting' if inverted else 'not inverting'}, "
              f"{compared} bits compared, {mismatches} wrong")
        if int(compared) != len(bits) or int(mismatches) != 0:
            failed.append(chain)

    flops = sum(len(chain[0]) for chain in chains)
    if failed:
        print(f"scan_chains: FAIL flush wrong on chain {', '.join(failed)} of {args.chains}")
        sys.exit(1)
    print(f"scan_chains: PASS flush of {args.chains} chains, {flops} flops, "
          f"0011 and 0101 patterns of {len(bits)} bits, {count} kit cell models")


if __name__ == "__main__":
    main()
