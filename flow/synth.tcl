# Synthesis of lsws_top for the LFE5U-85F
yosys -import

set datdir [exec yosys-config --datdir]

# I/O cells that the RTL instantiates by name
yosys read_verilog -lib $datdir/ecp5/cells_ff.vh $datdir/ecp5/cells_io.vh

# Design, with the vendor blackboxes as a library
yosys read_slang -v $datdir/ecp5/cells_bb.v -f $::env(RTL_LIST) --top $::env(TOP)

yosys synth_ecp5 -nowidelut -top $::env(TOP)
yosys tee -o $::env(STAT) stat
yosys write_json $::env(NETLIST)
