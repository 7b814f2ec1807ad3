#!/usr/bin/env bash
# Proof behind the function mode's setup false path from scan_in (flow/sdc/erc_top.func.sdc): with
# scan_en and test_mode held at 0, as that mode's case analysis holds them, no register and no output
# of the routed top depends on any scan_in bit. In two parts, each on a final netlist read with the
# kit's cell functions, the constants tied in a wrapper, and the logic simplified by ABC:
#   slice: the output cone of the slice's scan_in holds no cell and no output;
#   top:   the same for the top's scan_in, with each slice replaced by a stub whose outputs are free
#          and whose scan_out also carries its scan_in while its scan_en or test_mode is not 0, so that
#          the slice part's result is used only where the top ties both to 0.
# --fault ties scan_en and test_mode to 1, as in shift mode, and the top part must then fail.
set -euo pipefail

root="$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)"
cd "$root"

fail() {
  echo "SCAN FUNC PROOF FAIL: $*" >&2
  exit 1
}

tie=0
build=build/scan/func_proof
if [[ "${1:-}" == --fault ]]; then
  tie=1
  build=build/scan/func_proof_fault
  shift
fi
netlist="${1:-build/flow/erc_top/erc_top.v}"
slice_netlist="${2:-build/flow/erc_slice/erc_slice.v}"
for file in "$netlist" "$slice_netlist" tb/models/ICGx1_ASAP7_75t_R.sv tb/models/fakeram_256x128.sv; do
  [[ -f "$file" ]] || fail "missing $file"
done
for tool in yosys python3 timeout; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done

rm -rf "$build"
mkdir -p "$build"
python3 tests/scan/scan_bench.py cells --out "$build/cells" "$netlist" "$slice_netlist" || fail "cell models not built"
python3 tests/scan/func_proof_wrappers.py "$netlist" "$slice_netlist" "$tie" "$build" || fail "wrappers not written"

# One part: its netlists, its wrapper, the cone check.
prove() {
  local part="$1"
  shift
  local script="$build/$part.ys"
  {
    echo "read_verilog $build/cells/cells.v"
    echo "read_verilog -sv tb/models/ICGx1_ASAP7_75t_R.sv"
    echo "read_verilog -sv -lib tb/models/fakeram_256x128.sv"
    for file in "$@"; do echo "read_verilog $file"; done
    echo "hierarchy -check -top ${part}_proof"
    echo "proc"
    echo "flatten"
    echo "setundef -anyseq -undriven"
    echo "opt -full"
    echo "techmap"
    echo "opt -fast"
    echo "abc -g AND,NAND,OR,NOR,XOR,XNOR,ANDNOT,ORNOT,MUX"
    echo "opt_clean -purge"
    # The cells that read scan_in directly come first, so that a live chain fails before the whole
    # cone, which then spans the design, is expanded.
    echo "tee -o $build/${part}_cone.txt select -list i:scan_in %co1 t:* %i"
    echo "select -assert-none i:scan_in %co1 t:* %i"
    echo "select -assert-none i:scan_in %co* t:* %i"
    echo "select -assert-none i:scan_in %co* o:* %i"
    echo "log PROOF PART DONE"
  } > "$script"
  if ! timeout 1800 yosys -q -l "$build/$part.log" -s "$script" > /dev/null 2>&1; then
    local count
    count=$(grep -c . "$build/${part}_cone.txt" 2>/dev/null || true)
    fail "$part: scan_in reaches ${count:-an unknown number of} cells or outputs with scan_en and test_mode at $tie (see $build/$part.log)"
  fi
  grep -q "PROOF PART DONE" "$build/$part.log" || fail "$part: the cone was not checked (see $build/$part.log)"
  echo "$part: with scan_en and test_mode at $tie, scan_in reaches no cell and no output"
}

start=$(date +%s)
if [[ $tie == 0 ]]; then
  prove slice "$slice_netlist" "$build/slice_wrapper.v"
fi
prove top "$build/slice_stub.v" "$netlist" "$build/top_wrapper.v"
echo "SCAN FUNC PROOF PASS ($(( $(date +%s) - start )) s)"
