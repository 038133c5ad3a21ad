`verilator_config
// The shared package holds constants for every unit
lint_off -rule UNUSEDPARAM -file "*zt_pkg.sv"
// The testbench checks the answer timing against this constant
lint_off -rule UNUSEDPARAM -file "*zt_hitmem_pkg.sv" -match "*HITMEM_LATENCY*"
