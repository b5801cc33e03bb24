#!/usr/bin/env bash
# ============================================================================
# run_all.sh : every reading of one hand-off, with a verdict each
# ============================================================================

set -u -o pipefail

here=$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)
export HANDOFF_DIR=${HANDOFF_DIR:-build/handoff}
export SIGNOFF_DIR=${SIGNOFF_DIR:-build/signoff/hlb}
export FINAL_ODB=${FINAL_ODB:-build/flow/6_final.odb}
export OUT_DIR=${OUT_DIR:-build/readings}
THREADS=${THREADS:-4}
READINGS=${READINGS:-views abstract liberty_arcs liberty_flat}

# The router command comes from the environment, as the make include
# exports it.
if [ -z "${PNR:-}" ]; then
  echo "readings: FAIL cannot run: the router command PNR is not set"
  exit 1
fi
for input in "$HANDOFF_DIR/hlb_sim.v" "$HANDOFF_DIR/hlb.spef" "$HANDOFF_DIR/hlb.lef" \
             "$HANDOFF_DIR/hlb_ss.lib" "$HANDOFF_DIR/hlb_ff.lib" "$SIGNOFF_DIR/report.json" "$FINAL_ODB"; do
  if [ ! -r "$input" ]; then
    echo "readings: FAIL cannot run: $input is missing"
    exit 1
  fi
done

mkdir -p "$OUT_DIR/logs"
logs=$OUT_DIR/logs
declare -A status

# session SCRIPT LOG [NAME=VALUE ...]: one router session
session() {
  local script=$1 log=$2
  shift 2
  env "$@" $PNR -exit -no_splash -threads "$THREADS" -log "$logs/$log.log" "$here/$script" \
    > "$logs/$log.out" 2>&1
  local code=$?
  if [ $code -ne 0 ]; then
    echo "session $script ($*) failed with $code, log $logs/$log.log"
    tail -5 "$logs/$log.log"
  fi
  return $code
}

# ----------------------------------------------------------------------------
# 1. Timing from the views
# ----------------------------------------------------------------------------

wanted() {
  [[ " $READINGS " == *" $1 "* ]]
}

if wanted views; then
  echo "---- views timing"
  rm -f "$OUT_DIR"/views_*.tsv
  for mode in func shift; do
    for corner in ss ff; do
      session views_sta.tcl "views_${mode}_$corner" MODE=$mode CORNER=$corner
    done
  done
  python3 "$here/compare_views.py" > "$logs/compare_views.txt" 2>&1
  status[views]=$?
  tail -1 "$logs/compare_views.txt"
fi

# ----------------------------------------------------------------------------
# 2. Abstract
# ----------------------------------------------------------------------------

if wanted abstract; then
  echo "---- abstract"
  rm -f "$OUT_DIR/lef_facts.tsv" "$OUT_DIR/layout_facts.tsv"
  session lef_abstract.tcl lef_abstract
  session layout_layers.tcl layout_layers
  python3 "$here/check_lef.py" > "$logs/check_lef.txt" 2>&1
  status[abstract]=$?
  tail -1 "$logs/check_lef.txt"
fi

# ----------------------------------------------------------------------------
# 3. Liberty models
# ----------------------------------------------------------------------------

if wanted liberty_arcs; then
  echo "---- liberty arcs"
  python3 "$here/liberty_arcs.py" > "$logs/liberty_arcs.txt" 2>&1
  status[liberty_arcs]=$?
  tail -1 "$logs/liberty_arcs.txt"
fi

if wanted liberty_flat; then
  echo "---- liberty against flat"
  rm -f "$OUT_DIR"/flat_arcs_*.tsv "$OUT_DIR"/model_arcs_*.tsv "$OUT_DIR"/model_nominal_arcs_*.tsv
  for corner in ss ff; do
    session liberty_flat.tcl "liberty_flat_$corner" CORNER=$corner
    session liberty_model.tcl "liberty_model_$corner" CORNER=$corner MODEL_DERATES=1
    session liberty_model.tcl "liberty_model_nominal_$corner" CORNER=$corner MODEL_DERATES=0
  done
  python3 "$here/compare_liberty.py" > "$logs/compare_liberty.txt" 2>&1
  status[liberty_flat]=$?
  tail -1 "$logs/compare_liberty.txt"
fi

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

failed=0
count=0
for reading in $READINGS; do
  count=$((count + 1))
  if [ -z "${status[$reading]:-}" ]; then
    echo "FAIL $reading (unknown reading)"
    failed=$((failed + 1))
  elif [ "${status[$reading]}" -eq 0 ]; then
    echo "PASS $reading"
  else
    echo "FAIL $reading"
    failed=$((failed + 1))
  fi
done
echo "readings: $((count - failed)) passed, $failed failed"
[ $failed -eq 0 ]
