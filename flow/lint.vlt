`verilator_config

// Simulation models of the device primitives are not synthesized
lint_off -file "*sim/ecp5/*"

// Open outputs of primitives and units are left unconnected on purpose
lint_off -rule PINCONNECTEMPTY

// Package constants that units not yet built will use
lint_off -rule UNUSEDPARAM -file "*_pkg.sv"

// Models compute their delays at run time
lint_off -rule ZERODLY -file "*sim/ecp5/*"

// The core resets leave reset synchronizers, so units may use them either way
lint_off -rule SYNCASYNCNET -file "*rtl/zt_card.sv"

// A FIFO side reset clears its own half and is also read through a synchronizer
lint_off -rule SYNCASYNCNET -file "*rtl/ethernet/zt_ethernet.sv"
