# ============================================================================
# sim_support.py : ports, kit cell models and simulator runs
# ============================================================================

import glob
import os
import re
import shlex
import subprocess

KIT_CELL = re.compile(r"\b(\w+_ASAP7_75t_(?:R|L|SL))\b")
THRESHOLD_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")


class CheckError(Exception):
    pass


def strip_comments(text):
    """Text without comments and attributes."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def module_text(text, top):
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise CheckError(f"module {top} not found")
    return match.group(1)


def parse_ports(text, top):
    """Ports of a module in order, as (direction, width, name), ANSI or not."""
    body = module_text(strip_comments(text), top)
    declaration = re.compile(
        r"\b(input|output|inout)\b\s*(?:(?:wire|logic|reg)\b)?\s*(?:signed\b\s*)?"
        r"(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*"
        r"([A-Za-z_]\w*(?:\s*,\s*(?!(?:input|output|inout)\b)[A-Za-z_]\w*)*)"
    )
    ports = []
    seen = set()
    for match in declaration.finditer(body):
        direction, high, low, names = match.groups()
        width = abs(int(high) - int(low)) + 1 if high is not None else 1
        for name in re.split(r"\s*,\s*", names.strip()):
            if name in seen:
                continue
            seen.add(name)
            ports.append((direction, width, name))
    if not ports:
        raise CheckError(f"no port read from module {top}")
    return ports


def kit_cell_models(text, out_dir, unconnected=()):
    """Writes the kit's models of the cells named in text, threshold copies included.

    Cells in unconnected (taps, fill and decap in a netlist) get an empty
    module when the kit has no model of them.
    """
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    model_dir = os.path.join(flow_home, "platforms/asap7/verilog/stdcell")
    sources = sorted(glob.glob(os.path.join(model_dir, "asap7sc7p5t_*_RVT_*.v")))
    if not sources:
        raise CheckError(f"no kit cell model in {model_dir}")

    modules = {}
    primitives = []
    for path in sources:
        with open(path) as handle:
            kit_text = strip_comments(handle.read())
        for match in re.finditer(r"\bprimitive\s+\w+.*?\bendprimitive\b", kit_text, re.S):
            primitives.append(match.group(0))
        for match in re.finditer(r"\bmodule\s+(\w+).*?\bendmodule\b", kit_text, re.S):
            modules[match.group(1)] = match.group(0)

    # The kit models only the R cells; L and SL cells share their function.
    needed = sorted(set(KIT_CELL.findall(text)))
    written = []
    missing = []
    for cell in needed:
        base = THRESHOLD_SUFFIX.sub("_ASAP7_75t_R", cell)
        if base not in modules:
            if cell in unconnected:
                written.append(f"module {cell} ();\nendmodule")
            else:
                missing.append(cell)
            continue
        written.append(re.sub(r"\bmodule\s+" + re.escape(base) + r"\b", "module " + cell, modules[base], count=1))
    if missing:
        raise CheckError("no kit model for " + ", ".join(missing))

    path = os.path.join(out_dir, "kit_cells.v")
    with open(path, "w") as handle:
        handle.write("`timescale 1ns/1ps\n")
        handle.write("\n".join(sorted(set(primitives))) + "\n")
        handle.write("\n".join(written) + "\n")
    return path, len(written)


def run_simulator(files, out_dir, timeout):
    """Runs the simulator command of SIM on the files; returns its exit code and output."""
    command = os.environ.get("SIM", "").strip()
    if not command:
        raise CheckError("the simulator command SIM is not set")
    arguments = shlex.split(command) + list(files)
    try:
        completed = subprocess.run(arguments, cwd=out_dir, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"the simulation ran past {timeout} s")
    except OSError as error:
        raise CheckError(f"the simulator did not start: {error}")
    with open(os.path.join(out_dir, "simulation.log"), "w") as handle:
        handle.write(completed.stdout)
    return completed.returncode, completed.stdout
