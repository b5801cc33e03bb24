#!/usr/bin/env bash
# ============================================================================
# equiv.sh : eqcheck of a netlist against the RTL
# ============================================================================
#
# Usage: equiv.sh NETLIST WORK_DIR
# Environment: TOP, RTL_FILES, LIB_FILES, MACRO_LIB_FILES, STAGES_DIR, THREADS,
# EQUIV_WALL_S.

set -euo pipefail

netlist=$1
# eqcheck refuses paths through a symbolic link and inputs in its own folder,
# so it runs in the real folder with its inputs one level below.
work=$(realpath -m "$2")
libraries=($LIB_FILES $MACRO_LIB_FILES)

rm -rf "$work"
mkdir -p "$work/in"

# ----------------------------------------------------------------------------
# Reference
# ----------------------------------------------------------------------------

# The scan outputs are tied low in the RTL and carry the chains in the
# layout, so they are taken off both designs.
gatesyn ref --top "$TOP" ${libraries[@]/#/--lib } --remove-port scan_out \
  --threads "$THREADS" --findings "$work/in/ref.findings" \
  -o "$work/in/ref.v" $RTL_FILES

# ----------------------------------------------------------------------------
# Netlist copy without scan_out
# ----------------------------------------------------------------------------

# A register that a metal ECO made from a spare flop keeps the spare's name in
# the layout. EQUIV_RENAMES names a file of "instance register" lines, and
# the copy gives each such instance the register's name.
python3 - "$netlist" "$work/in/net.v" "${EQUIV_RENAMES:-}" <<'PYTHON'
import re
import sys

text = open(sys.argv[1]).read()
if sys.argv[3]:
    for line in open(sys.argv[3]):
        if not line.strip():
            continue
        instance, register = line.split()
        text, count = re.subn(r"(\s)" + re.escape(instance) + r"(\s*\()", r"\1\\" + register.replace("\\", "\\\\") + r" \2", text)
        if count != 1:
            sys.exit(f"equiv.sh: instance {instance} found {count} times in the netlist")
header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
ports = [port.strip() for port in header.group(1).split(",")]
if "scan_out" not in ports:
    sys.exit("equiv.sh: the netlist has no port scan_out")
ports.remove("scan_out")
text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]
text, count = re.subn(r"\boutput\s+(\[15:0\]\s*)scan_out\s*;", r"wire \1scan_out;", text)
if count != 1:
    sys.exit("equiv.sh: no single declaration of scan_out")
open(sys.argv[2], "w").write(text)
PYTHON

cp -r "$STAGES_DIR" "$work/in/stages"

# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------

# Two clocks: control_rule is off, so glitches and crossings are left to the
# sign-off crossing check. scan_en is held at 0, the functional mode.
library_list=$(printf "'%s', " "${libraries[@]}")
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$TOP'
verilog_design2_top: '$TOP'
liberty_files: [${library_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'reg_clk']
constants: {scan_en: 0}
control_rule: off
hints: ['in/stages']
threads: $THREADS
budget_wall_s: ${EQUIV_WALL_S:-1200}
report_json: report.json
log_file: eqcheck.log
JOB

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

cd "$work"
eqcheck --config job.yaml
