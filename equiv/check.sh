#!/usr/bin/env bash
set -uo pipefail

repo=$(cd "$(dirname "$0")/.." && pwd)
revised=$(cd "$1" && pwd)
mkdir -p "$2"
build=$(cd "$2" && pwd)
timeout_seconds=${EQUIV_TIMEOUT:-480}
tests=(${EQUIV_TESTS:-latency formats})
start=$(date +%s)
cd "$repo"

# FROZEN RTL
commit=$(grep -E '^[0-9a-f]{40}$' rtl/FROZEN | head -n 1)
if [[ -z $commit ]] || ! git cat-file -e "$commit^{commit}" 2>/dev/null; then
  echo "equiv: FAIL, the frozen commit '${commit:-none}' named in rtl/FROZEN is not in this repository"
  exit 1
fi
rm -rf "$build/frozen"
mkdir -p "$build/frozen"
git archive "$commit" rtl tb design.json | tar -x -C "$build/frozen" || { echo "equiv: FAIL, git archive"; exit 1; }
echo "equiv: frozen RTL $commit, revised RTL $revised"

# PROOFS
# One job per level. erc_top sees erc_slice as a black box, so the two levels together cover the
# design once.
prove_level() {
  local level=$1
  local out=$build/$level
  rm -rf "$out"
  mkdir -p "$out"
  for revision in frozen revised; do
    local source=$build/frozen
    [[ $revision == revised ]] && source=$revised
    if ! LEVEL=$level SOURCE=$source OUT_DIR=$out REVISION=$revision \
        timeout "$timeout_seconds" yosys -q -c equiv/prepare.tcl -l "$out/prepare_$revision.log" > /dev/null 2>&1; then
      tail -n 5 "$out/prepare_$revision.log"
      echo "$level: FAIL, elaboration of the $revision RTL, see $out/prepare_$revision.log"
      return 1
    fi
  done
  python3 equiv/compare_points.py match --level "$level" --frozen "$out/frozen.json" --revised "$out/revised.json" \
    --blacklist "$out/blacklist.txt" --out "$out/matching.json" || return 1

  local begin=$(date +%s)
  OUT_DIR=$out timeout "$timeout_seconds" yosys -q -c equiv/prove.tcl -l "$out/prove.log" > /dev/null 2>&1
  local proof=$?
  echo "$level: proof exit $proof in $(( $(date +%s) - begin )) s$([[ $proof == 124 ]] && echo ', TIME-OUT')"
  python3 equiv/compare_points.py report --level "$level" --matching "$out/matching.json" --equiv "$out/equiv.json" \
    --cone "$out/status_cone.txt" --induction "$out/status_induction.txt"
  local verdict=$?
  [[ $proof == 0 && $verdict == 0 ]]
}

declare -A jobs
for level in erc_slice erc_top; do
  prove_level $level > "$build/$level.summary" 2>&1 &
  jobs[$level]=$!
done

# TRACE
# The bench build runs beside the two proofs, so the whole check stays at four threads.
trace_status=0
rm -f "$build"/trace/revised_trace_*.txt
EQUIV_JOBS=2 equiv/make_trace.sh "$revised" "$build/bench" "$build/trace/revised_trace" "the revised RTL" "${tests[@]}" \
  > "$build/trace.summary" 2>&1
for test in "${tests[@]}"; do
  reference=tests/cases/frozen_trace_$test.txt
  trace=$build/trace/revised_trace_$test.txt
  if [[ ! -f $reference ]]; then
    echo "trace: FAIL, no reference $reference" >> "$build/trace.summary"
    trace_status=1
  elif [[ ! -s $trace ]]; then
    echo "trace: FAIL, no trace of +test=$test from the revised RTL" >> "$build/trace.summary"
    trace_status=1
  elif ! head -n 1 "$reference" | grep -q "commit $commit"; then
    echo "trace: FAIL, $reference is not from commit $commit; run make equiv-reference" >> "$build/trace.summary"
    trace_status=1
  elif [[ $(head -n 1 "$reference" | grep -o 'bench [0-9a-f]*') != $(head -n 1 "$trace" | grep -o 'bench [0-9a-f]*') ]]; then
    echo "trace: FAIL, $reference was made with another bench; run make equiv-reference" >> "$build/trace.summary"
    trace_status=1
  elif ! diff <(tail -n +2 "$reference") <(tail -n +2 "$trace") > "$build/trace/diff_$test.txt"; then
    echo "trace: FAIL, +test=$test differs from the frozen RTL in $(grep -c '^[<>]' "$build/trace/diff_$test.txt") lines;" \
      "first difference:" >> "$build/trace.summary"
    head -n 6 "$build/trace/diff_$test.txt" | cut -c1-160 >> "$build/trace.summary"
    trace_status=1
  else
    echo "trace: +test=$test identical to the frozen RTL ($(( $(wc -l < "$trace") - 1 )) lines)" >> "$build/trace.summary"
  fi
done

status=$trace_status
for level in erc_slice erc_top; do
  wait "${jobs[$level]}" || status=1
  cat "$build/$level.summary"
done
cat "$build/trace.summary"
echo "equiv: $([[ $status == 0 ]] && echo PASS || echo FAIL) in $(( $(date +%s) - start )) s"
exit $status
