#!/usr/bin/env python3
# ============================================================================
# xcheck.py : no unknown control output after reset
# ============================================================================

import argparse
import json
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from sim_support import CheckError, kit_cell_models, parse_ports, run_simulator  # noqa: E402

CONTROL = re.compile(r"(^|_)(valid|ready|ack|last|grant|empty|retry)$")


def macro_models(config):
    if not config or not os.path.exists(config):
        return []
    with open(config, "rb") as handle:
        settings = tomllib.load(handle)
    models = []
    for macro in settings.get("macro", []):
        models += macro.get("model", [])
    return models


def write_bench(path, top, ports, clocks, resets, reset_ns, cycles):
    run_ns = reset_ns + cycles * min(clocks.values())
    controls = [(width, name) for direction, width, name in ports
                if direction == "output" and CONTROL.search(name)]
    if not controls:
        raise CheckError(f"{top} has no control output")

    lines = ["`timescale 1ns/1ps", "module xcheck_tb;"]
    connections = []
    for direction, width, name in ports:
        vector = "" if width == 1 else f"[{width - 1}:0] "
        kind = "reg" if direction == "input" else "wire"
        lines.append(f"  {kind} {vector}{name};")
        connections.append(f".{name}({name})")
    lines.append("  reg checking = 0;")
    lines.append("  integer unknown = 0;")
    lines.append("  integer samples = 0;")
    lines.append(f"  {top} dut ({', '.join(connections)});")

    # Clocks start apart so that no two edges meet
    for index, (clock, period) in enumerate(clocks.items()):
        lines.append(f"  initial begin {clock} = 0; #{0.37 * index + period / 2:.3f}; "
                     f"forever #{period / 2:.4f} {clock} = ~{clock}; end")

    lines.append("  initial begin")
    for direction, width, name in ports:
        if direction == "input" and name not in clocks:
            value = resets.get(name, 0)
            lines.append(f"    {name} = {value};")
    lines.append(f"    #{reset_ns};")
    for name, active in resets.items():
        lines.append(f"    {name} = {1 - active};")
    lines.append("    #0.001;")
    lines.append("    checking = 1;")
    lines.append("    sample;")
    lines.append(f"    #{run_ns - reset_ns:.3f};")
    lines.append('    $display("XCHECK samples %0d unknown %0d", samples, unknown);')
    lines.append('    $display("XCHECK END");')
    lines.append("    $finish;")
    lines.append("  end")

    # Sampled as the resets end and then between the edges of every clock
    lines.append("  task sample;")
    lines.append("    begin")
    lines.append("      samples = samples + 1;")
    for width, name in controls:
        lines.append(f"      if ($isunknown({name})) begin")
        lines.append("        unknown = unknown + 1;")
        lines.append(f'        if (unknown <= 20) $display("XCHECK unknown {name} at %0.3f ns", $realtime);')
        lines.append("      end")
    lines.append("    end")
    lines.append("  endtask")
    for clock in clocks:
        lines.append(f"  always @(negedge {clock}) if (checking) sample;")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return len(controls)


def main():
    parser = argparse.ArgumentParser(description="Four-state check of the control outputs after reset.")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--config", default="signoff/hlb.toml", help="sign-off configuration with the macro models")
    parser.add_argument("--netlist", help="simulate this netlist in place of the RTL")
    parser.add_argument("--model", action="append", default=[], help="more models")
    parser.add_argument("--reset-ns", type=float, default=40.0, help="reset length")
    parser.add_argument("--cycles", type=int, default=300, help="cycles of the fastest clock after reset")
    parser.add_argument("--out", default="build/xcheck")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    try:
        with open(args.design) as handle:
            design = json.load(handle)
        top = design["top"]
        clocks = {clock["port"]: float(clock["period_ns"]) for clock in design["clocks"]}
        resets = {}
        for reset in [design["reset"]] + design.get("more_resets", []):
            resets[reset["port"]] = 1 if reset["active"] == "high" else 0

        sources = [args.netlist] if args.netlist else design["files"]
        text = ""
        for source in sources:
            with open(source) as handle:
                text += handle.read() + "\n"
        ports = parse_ports(text, top)

        os.makedirs(args.out, exist_ok=True)
        out = os.path.abspath(args.out)
        bench = os.path.join(out, "xcheck_tb.sv")
        controls = write_bench(bench, top, ports, clocks, resets, args.reset_ns, args.cycles)
        unconnected = set(re.findall(r"(\w+_ASAP7_75t_\w+)\s+\S+\s*\(\s*\)\s*;", text))
        cells, _ = kit_cell_models(text, out, unconnected)

        models = macro_models(args.config) + args.model
        for model in models:
            if not os.path.exists(model):
                raise CheckError(f"model {model} is missing")
        files = [f"+incdir+{os.path.abspath(folder)}" for folder in design.get("inc", [])]
        files += [bench, cells] + [os.path.abspath(source) for source in sources + models]

        code, output = run_simulator(files, out, args.timeout)
        result = re.search(r"XCHECK samples (\d+) unknown (\d+)", output)
        if not result or "XCHECK END" not in output:
            raise CheckError(f"the simulation ended early (exit {code}), see {args.out}/simulation.log")
        if code != 0:
            raise CheckError(f"the simulator exited with {code}, see {args.out}/simulation.log")
    except (CheckError, OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"xcheck: FAIL cannot run: {error}")
        sys.exit(1)

    samples, unknown = int(result.group(1)), int(result.group(2))
    source = "netlist" if args.netlist else "RTL"
    for line in re.findall(r"XCHECK unknown .*", output):
        print(line[len("XCHECK "):])
    if samples < args.cycles - 2:
        print(f"xcheck: FAIL only {samples} samples taken")
        sys.exit(1)
    if unknown:
        print(f"xcheck: FAIL {unknown} unknown values on {controls} control outputs of the {source} "
              f"in {samples} cycles after reset")
        sys.exit(1)
    print(f"xcheck: PASS {controls} control outputs of the {source} known in each of {samples} cycles after reset")


if __name__ == "__main__":
    main()
