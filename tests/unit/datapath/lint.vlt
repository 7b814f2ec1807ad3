`verilator_config
// The package serves the whole design, so most of its constants are unused in one unit.
lint_off -rule UNUSEDPARAM -file "*/erc_pkg.sv"
