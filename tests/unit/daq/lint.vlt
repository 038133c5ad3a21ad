`verilator_config
// The packages are shared by every unit, so most of their constants are unused in any one of them
lint_off -rule UNUSEDPARAM -file "*zt_pkg.sv"
lint_off -rule UNUSEDPARAM -file "*zt_track_pkg.sv"
