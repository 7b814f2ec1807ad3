`verilator_config
// Package constants used only by the top level.
lint_off -rule UNUSEDPARAM -file "*rtl/common/erc_pkg.sv"
// The spare request bit is reserved for a later control bit, and the scan inputs are stitched at
// scan insertion.
lint_off -rule UNUSEDSIGNAL -file "*rtl/slice/erc_slice.sv" -match "*req0_spare*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/slice/erc_slice.sv" -match "*scan_in*"
