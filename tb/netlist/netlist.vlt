`verilator_config

// The Yosys library's TRELLIS_IO compares T with z, which Verilator takes
// for a tristate on an input and refuses. The project's model is read
// first, and Verilator keeps the first definition of a module.
lint_off -rule MODDUP -file "*ecp5/common_sim.vh" -match "*TRELLIS_IO*"
