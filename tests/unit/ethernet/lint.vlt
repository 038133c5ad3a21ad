`verilator_config
// The package is shared by every unit, so most of its constants are unused in any one of them
lint_off -rule UNUSEDPARAM -file "*zt_pkg.sv"
lint_off -rule PINCONNECTEMPTY
// The primitive models keep the vendor's parameter list
lint_off -rule UNUSEDPARAM -file "*sim/ecp5/*"
// The FIFO's side reset clears its own half and is also read through a synchronizer
lint_off -rule SYNCASYNCNET -file "*zt_ethernet.sv"
