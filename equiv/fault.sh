#!/usr/bin/env bash
set -uo pipefail

repo=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$1"
build=$(cd "$1" && pwd)
cd "$repo"

# FAULTY COPY
# The port round-robin flag no longer clears after a port 1 grant, so port 1 keeps the priority.
rm -rf "$build/source"
mkdir -p "$build/source"
cp -r rtl "$build/source/rtl"
file=rtl/slice/erc_slice_arbiter.sv
perl -0pi -e "s/(else if \(port1_grant\) begin\s*\n\s*port1_first <= 1'b)0;/\${1}1;/" "$build/source/$file"
if [[ $(diff "$file" "$build/source/$file" | grep -c '^>') != 1 ]]; then
  echo "equiv-fault: FAIL, the fault site in $file was not found"
  exit 1
fi
echo "equiv-fault: next state of port1_first changed in $file:"
diff "$file" "$build/source/$file"

equiv/check.sh "$build/source" "$build"
check=$?

# The check must fail, name the register and see the trace differ.
named=$(grep -c "UNPROVED register .*port1_first" "$build/erc_slice.summary")
differs=$(grep -c "^trace: FAIL, +test=.* differs" "$build/trace.summary")
if [[ $check != 0 && $named -gt 0 && $differs -gt 0 ]]; then
  echo "equiv-fault: PASS, the proof names port1_first and $differs trace(s) differ"
  exit 0
fi
echo "equiv-fault: FAIL, check exit $check, register named $named times, $differs trace(s) differ"
exit 1
