#!/usr/bin/env bash
set -euo pipefail

cd "$(dirname "$0")/.."

TOP_NETLIST=${TOP_NETLIST:-build/flow/erc_top/erc_top.v}
SLICE_NETLIST=${SLICE_NETLIST:-build/flow/erc_slice/erc_slice.v}
TOP_SPEF=${TOP_SPEF:-build/flow/erc_top/erc_top.spef}
SLICE_SPEF=${SLICE_SPEF:-build/flow/erc_slice/erc_slice.spef}
OUT_DIR=${OUT_DIR:-build/flat_timing}
THREADS=${THREADS:-4}
SESSION_TIMEOUT=${SESSION_TIMEOUT:-1800}

# OpenROAD links only into a database with a technology, so the flat netlist needs OpenSTA.
if ! command -v sta > /dev/null; then
  echo "flat timing: FAIL, sta is not on PATH"
  exit 1
fi

mkdir -p "$OUT_DIR/logs" "$OUT_DIR/reports"
summary=$OUT_DIR/summary.txt
: > "$summary"
failed=0

for corner in slow fast; do
  for mode in func shift; do
    log=$OUT_DIR/logs/${corner}_$mode.log
    start=$(date +%s)
    status=0
    TOP_NETLIST=$TOP_NETLIST SLICE_NETLIST=$SLICE_NETLIST TOP_SPEF=$TOP_SPEF SLICE_SPEF=$SLICE_SPEF \
      CORNER=$corner MODE=$mode SDC=flow/sdc/erc_top.$mode.sdc REPORT_DIR=$OUT_DIR/reports \
      timeout --kill-after=30 "$SESSION_TIMEOUT" sta -no_init -no_splash -threads "$THREADS" -exit flow/flat_timing.tcl < /dev/null > "$log" 2>&1 || status=$?
    seconds=$(( $(date +%s) - start ))
    verdict=$(grep -E '^FLAT TIMING (PASS|FAIL)' "$log" | tail -n 1 || true)

    # A session passes only with exit code 0 and its own PASS line.
    if [[ $status -eq 124 || $status -eq 137 ]]; then
      line="$corner $mode FAIL: timed out after $SESSION_TIMEOUT s"
    elif [[ $status -eq 0 && $verdict == "FLAT TIMING PASS"* ]]; then
      line="$corner $mode PASS: ${verdict#FLAT TIMING PASS: }"
    elif [[ -n $verdict ]]; then
      line="$corner $mode FAIL: ${verdict#FLAT TIMING FAIL: }"
    else
      line="$corner $mode FAIL: exit code $status without a verdict, see $log"
    fi
    [[ $line == "$corner $mode PASS:"* ]] || failed=1
    echo "$line ($seconds s)" | tee -a "$summary"
  done
done

if [[ $failed -ne 0 ]]; then
  echo "flat timing: FAIL, see $summary"
  exit 1
fi
echo "flat timing: PASS"
