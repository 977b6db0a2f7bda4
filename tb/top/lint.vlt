`verilator_config

// Primitive models keep the vendor's module names, parameters and ports,
// and model only the ports that the design uses
lint_off -rule DECLFILENAME -file "*tb/models/ecp5_*.sv"
lint_off -rule UNUSEDPARAM -file "*tb/models/ecp5_*.sv"
lint_off -rule UNUSEDSIGNAL -file "*tb/models/ecp5_*.sv"
lint_off -rule PINCONNECTEMPTY -file "*tb/models/ecp5_*.sv"

// The shared package holds constants and types for every unit, and no
// single build uses all of them
lint_off -rule UNUSEDPARAM -file "*rtl/common/lsws_pkg.sv"

// The primitive models compare the vendor's untyped string parameters and
// compute their delays at run time
lint_off -rule WIDTHEXPAND -file "*tb/models/ecp5_*.sv"
lint_off -rule ZERODLY -file "*tb/models/ecp5_*.sv"

// Register declarations carry the value that FPGA configuration loads, and
// the logic relies on it where a register sits outside every reset
lint_off -rule PROCASSINIT
