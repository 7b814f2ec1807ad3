#!/bin/sh
# Proves slice mutants 95 and 102 equivalent to the RTL (slice_mutant_shadow.sv).
#   run.sh OUT_DIR            fails unless sby reports PASS for every invariant
#   run.sh --fault OUT_DIR    mutant 102's register loads the unregistered install entry, which runs one
#                             row ahead after a grant; fails unless sby reports FAIL
set -eu
fault=0
if [ "${1:-}" = "--fault" ]; then fault=1; shift; fi
out=${1:?usage: run.sh [--fault] OUT_DIR}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
command -v sby >/dev/null || { echo "slice mutant proof: sby not found"; exit 1; }
rm -rf "$out"
mkdir -p "$out/src"
out=$(cd "$out" && pwd)
cp "$root/rtl/common/erc_pkg.sv" "$root/rtl/common/erc_clock_gate.sv" "$here/clock_gate_model.sv" \
  "$here/slice_mutant_shadow.sv" "$here/slice_mutant_shadow.sby" "$out/src/"
for name in arbiter control fill_buffer input_queue install lookup miss_table park_queue sweep; do
  cp "$root/rtl/slice/erc_slice_$name.sv" "$out/src/"
done
if [ $fault = 1 ]; then
  sed -i 's/mutant_installing_entry <= u_control.u_miss_table.head_entry;/mutant_installing_entry <= u_control.u_miss_table.install_entry;/' \
    "$out/src/slice_mutant_shadow.sv"
  grep -q 'u_miss_table.install_entry;' "$out/src/slice_mutant_shadow.sv" || { echo "slice mutant proof: fault not applied"; exit 1; }
fi

# One sby task per invariant, each with its own time-out
cd "$out/src"
if [ $fault = 1 ]; then
  tasks=fault
else
  tasks=$(sby --dumptasks slice_mutant_shadow.sby | grep '^check')
fi
[ -n "$tasks" ] || { echo "slice mutant proof: no sby tasks"; exit 1; }
failed=0
for task in $tasks; do
  status=0
  start=$(date +%s)
  timeout 1200 sby -f -d "$out/$task" slice_mutant_shadow.sby "$task" > "$out/$task.log" 2>&1 || status=$?
  verdict=$(awk '{print $1}' "$out/$task/status" 2>/dev/null || true)
  echo "$task: ${verdict:-none} (sby status $status, $(( $(date +%s) - start )) s)"
  if [ $fault = 0 ]; then
    [ "$status" = 0 ] && [ "$verdict" = PASS ] || failed=1
  else
    [ "$verdict" = FAIL ] || failed=1
  fi
done

if [ $fault = 0 ]; then
  [ $failed = 0 ] || { echo "slice mutant proof: FAIL"; exit 1; }
  echo "slice mutant proof: PASS"
else
  [ $failed = 0 ] || { echo "slice mutant proof, fault: not refuted"; exit 1; }
  echo "slice mutant proof, fault: refuted as expected"
fi
