#!/usr/bin/env bash
# ============================================================================
# bad_inputs.sh : each reading fed a spoiled view must fail
# ============================================================================

set -u -o pipefail

here=$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)
HANDOFF_DIR=${HANDOFF_DIR:-build/handoff}
SIGNOFF_DIR=${SIGNOFF_DIR:-build/signoff/hlb}
FINAL_ODB=${FINAL_ODB:-build/flow/6_final.odb}
OUT_DIR=${OUT_DIR:-build/readings}
cases_dir=$OUT_DIR/bad_inputs
rm -rf "$cases_dir"
mkdir -p "$cases_dir"
summary=$cases_dir/summary.tsv
: > "$summary"

# prepare CASE: a hand-off and sign-off folder of links to the good ones
prepare() {
  local case_dir=$cases_dir/$1
  mkdir -p "$case_dir/handoff" "$case_dir/signoff"
  for file in "$HANDOFF_DIR"/*; do
    [ -f "$file" ] && ln -s "$(readlink -f "$file")" "$case_dir/handoff/$(basename "$file")"
  done
  ln -s "$(readlink -f "$SIGNOFF_DIR/report.json")" "$case_dir/signoff/report.json"
}

# spoil CASE FILE: replaces a link by a copy that the caller then edits
spoil() {
  local target=$cases_dir/$1/$2
  local source
  source=$(readlink -f "$target")
  rm "$target"
  cp "$source" "$target"
  echo "$target"
}

# expect_fail CASE READINGS CHANGE
expect_fail() {
  local case_dir=$cases_dir/$1
  HANDOFF_DIR=$case_dir/handoff SIGNOFF_DIR=$case_dir/signoff FINAL_ODB=$FINAL_ODB \
    OUT_DIR=$case_dir/out READINGS="$2" "$here/run_all.sh" > "$case_dir/run_all.txt" 2>&1
  local code=$?
  local first
  first=$(cat "$case_dir"/out/logs/*.txt "$case_dir/run_all.txt" 2>/dev/null | grep -m1 '^FAIL \|cannot run')
  local result=caught
  [ $code -eq 0 ] && result=MISSED
  printf '%s\t%s\t%s\t%s\t%s\n' "$1" "$2" "$3" "$result" "$first" >> "$summary"
  echo "$result $1: $3 ($first)"
}

# ----------------------------------------------------------------------------
# Views timing
# ----------------------------------------------------------------------------

prepare views_sdc
file=$(spoil views_sdc handoff/hlb_func_ss.sdc)
sed -i 's/^\(set_input_delay  -clock clk     -max\)   786.3 \$header_inputs/\1   796.3 $header_inputs/' "$file"
grep -q '796.3 \$header_inputs' "$file" || echo "views_sdc: edit not made"
expect_fail views_sdc views "header input delay at SS raised by 10 ps in hlb_func_ss.sdc"

prepare views_wns
file=$(spoil views_wns signoff/report.json)
python3 - "$file" <<'PYTHON'
import json, sys
path = sys.argv[1]
report = json.load(open(path))
for item in report["checks"]["slack"]["items"]:
    if item["name"] == "setup/func/SS":
        value, rest = item["text"].split(" ", 1)
        item["text"] = f"{float(value) + 0.003:.6f} {rest}"
json.dump(report, open(path, "w"))
PYTHON
expect_fail views_wns views "sign-off setup WNS of func at SS raised by 3 ps"

prepare views_no_spef
rm "$cases_dir/views_no_spef/handoff/hlb.spef"
expect_fail views_no_spef views "hlb.spef missing"

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

prepare lef_track
file=$(spoil lef_track handoff/hlb.lef)
python3 - "$file" <<'PYTHON'
import sys
path = sys.argv[1]
text = open(path).read()
text = text.replace("RECT  108.528 0 108.552 0.24 ;", "RECT  108.538 0 108.562 0.24 ;", 1)
open(path, "w").write(text)
PYTHON
expect_fail lef_track abstract "clk pin moved 10 nm off its M5 track"

prepare lef_implant
file=$(spoil lef_implant handoff/hlb.lef)
sed -i 's/^  OBS$/  OBS\n    LAYER RVTN ;\n     RECT  0 0 235.44 190.08 ;/' "$file"
expect_fail lef_implant abstract "RVTN obstruction added"

prepare lef_supply
file=$(spoil lef_supply handoff/hlb.lef)
sed -i 's/USE GROUND ;/USE SIGNAL ;/' "$file"
expect_fail lef_supply abstract "VSS declared USE SIGNAL"

prepare lef_size
file=$(spoil lef_size handoff/hlb.lef)
sed -i 's/SIZE 235.44 BY 190.08 ;/SIZE 235.872 BY 190.08 ;/' "$file"
expect_fail lef_size abstract "SIZE widened by 0.432 um"

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

# Removes the setup group of core0_req_valid, or scales the delays of
# hdr_in_ready by 5%.
edit_liberty() {
  python3 - "$1" "$2" <<'PYTHON'
import re, sys
path, action = sys.argv[1], sys.argv[2]
text = open(path).read()

def group_end(text, start):
    depth = 0
    for at in range(text.index("{", start), len(text)):
        if text[at] == "{":
            depth += 1
        elif text[at] == "}":
            depth -= 1
            if depth == 0:
                return at + 1
    raise SystemExit("unbalanced")

if action == "drop_setup":
    pin = text.index('pin("core0_req_valid")')
    end = group_end(text, pin)
    body = text[pin:end]
    setup = body.index("timing_type : setup_rising")
    start = body.rindex("timing()", 0, setup)
    body = body[:start] + body[group_end(body, start):]
    text = text[:pin] + body + text[end:]
else:
    pin = text.index('pin("hdr_in_ready")')
    end = group_end(text, pin)
    body = text[pin:end]
    body = re.sub(r'(")([-0-9.,]+)"', lambda m: m.group(1) + ",".join(
        f"{float(value) * 1.05:.2f}" for value in m.group(2).split(",")) + '"', body)
    text = text[:pin] + body + text[end:]
open(path, "w").write(text)
PYTHON
}

prepare liberty_arc
file=$(spoil liberty_arc handoff/hlb_ss.lib)
edit_liberty "$file" drop_setup
expect_fail liberty_arc "liberty_arcs liberty_flat" "setup arc of core0_req_valid removed from hlb_ss.lib"

prepare liberty_slow_ff
rm "$cases_dir/liberty_slow_ff/handoff/hlb_ff.lib"
ln -s "$(readlink -f "$HANDOFF_DIR/hlb_ss.lib")" "$cases_dir/liberty_slow_ff/handoff/hlb_ff.lib"
expect_fail liberty_slow_ff liberty_arcs "hlb_ff.lib replaced by the SS model"

prepare liberty_scaled
file=$(spoil liberty_scaled handoff/hlb_ss.lib)
edit_liberty "$file" scale
expect_fail liberty_scaled liberty_flat "tables of hdr_in_ready in hlb_ss.lib scaled by 1.05"

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

missed=$(awk -F'\t' '$4 == "MISSED"' "$summary" | wc -l)
echo "bad inputs: $(wc -l < "$summary") cases, $missed passed a bad input"
[ "$missed" -eq 0 ]
