// ECP5 logic cells of the Yosys simulation library

// Read the logic cells only, because the library's flip-flop and I/O
// wrappers are techmap rules that the netlist no longer holds
`define NO_INCLUDES
`include "common_sim.vh"
`include "ccu2c_sim.vh"
