`verilator_config

// Count lines of the RTL only
coverage_off -file "*tb/*"
coverage_off -file "*yosys/ecp5/*"
