`verilator_config
// The card-wide package holds constants for every unit
lint_off -rule UNUSEDPARAM -file "*zt_pkg.sv"
// Status outputs that a receiver does not need are left open on purpose
lint_off -rule PINCONNECTEMPTY -file "*rtl/link/*"
