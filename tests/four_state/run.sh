#!/usr/bin/env bash
set -euo pipefail

root="$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)"
cd "$root"

fault=none
if [[ $# -gt 0 ]]; then
  case "$1" in
    --fault)
      fault="${2:-skip_ctrl_reset}"
      ;;
    *)
      echo "usage: run.sh [--fault [skip_ctrl_reset|skip_clk_reset|x_after_reset]]" >&2
      exit 2
      ;;
  esac
fi

for tool in iverilog vvp timeout; do
  if ! command -v "$tool" >/dev/null; then
    echo "FOUR-STATE FAIL: $tool not found" >&2
    exit 1
  fi
done

build="build/four_state"
mkdir -p "$build"

# COMPILE
# Icarus reports every constant part-select in an always_comb as "sorry"; those lines only widen
# the sensitivity list, so they are dropped from the log to keep real messages visible.
sources=(
  rtl/common/erc_pkg.sv
  rtl/common/erc_clock_gate.sv
  rtl/common/erc_reset_sync.sv
  rtl/common/erc_sram.sv
  rtl/slice/*.sv
  rtl/top/*.sv
  tb/models/ICGx1_ASAP7_75t_R.sv
  tb/models/fakeram_256x128.sv
  tests/four_state/erc_four_state_tb.sv
)
if ! iverilog -g2012 -s erc_four_state_tb -o "$build/erc_four_state_tb.vvp" "${sources[@]}" \
    >"$build/compile.log" 2>&1; then
  grep -v "sorry: constant selects" "$build/compile.log" >&2 || true
  echo "FOUR-STATE FAIL: compile error (see $build/compile.log)" >&2
  exit 1
fi

# RUN
log="$build/run_${fault}.log"
status=0
timeout 300 vvp -n "$build/erc_four_state_tb.vvp" "+fault=$fault" >"$log" 2>&1 || status=$?
cat "$log"

if [[ $status -eq 124 ]]; then
  echo "FOUR-STATE FAIL: simulation timed out after 300 s" >&2
  exit 1
fi
if [[ $status -ne 0 ]]; then
  echo "FOUR-STATE FAIL: vvp exited with status $status" >&2
  exit 1
fi
if grep -q "FOUR-STATE FAIL" "$log"; then
  exit 1
fi
if ! grep -q "^FOUR-STATE PASS" "$log"; then
  echo "FOUR-STATE FAIL: no verdict line in $log" >&2
  exit 1
fi
