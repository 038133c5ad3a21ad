`verilator_config
// The package is shared by every unit, so most of its constants are unused in any one of them
lint_off -rule UNUSEDPARAM -file "*zt_pkg.sv"
// Side outputs of the crossings are left open where a user does not need them
lint_off -rule PINCONNECTEMPTY
// The behavioural primitive models are shared with the top level
lint_off -rule UNUSEDSIGNAL -file "*sim/ecp5/*"
