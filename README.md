# lamongan-sws

lamongan-sws is the pre-silicon FPGA prototype of the sliding-window statistics
subsystem of a tick-to-trade ASIC, on an LFE5U-85F (speed grade 7, CABGA554).
Two RGMII gigabit ports take the A and B copies of one event feed. The design
merges them in sequence order, keeps count, sums, mean and Welford M2 over four
horizons for 2,048 instruments with a 512-entry ring per instrument in two
external 1M x 36 SRAMs, and sends a 16-byte update per event on port A's
transmit side. A USB FIFO bridge gives the host a register bus.

The specification starts at [doc/index.rst](doc/index.rst). The bit-exact
reference model is in `model/`, the RTL in `rtl/`, testbenches in `tb/`, the
Murphi models in `formal/murphi/`, the constraints in `constraints/` and the
FPGA flow in `flow/` and `mk/flow.mk`. Run records are in `runs/`.

## Test command

```
make test
```

`make test` runs the model tests, Verilator and Yosys lint, the board-model
self-checks, the three short top-level testbench cases against the reference
model, synthesis of the whole design and nextpnr packing for the device. It
prints each step and ends with `N passed, N failed`. `.ci/run` installs what
the checks use, checks that the FPGA tools are on `PATH` and calls it.

Other targets, run outside CI:

| Target | What it runs |
|---|---|
| `make model` | both Murphi models (needs the Debian package rumur) |
| `make sim-top-long` | the long top-level cases for findings R1, R3, R4, R5 and S1 |
| `make sim-coverage`, `make sim-xcheck`, `make sim-phases` | line coverage, the four-state Icarus run, the transmit phase test |
| `make lane-all`, `make mac-test`, `make arb-all` | unit testbenches and their planted faults |
| `make pnr`, `make pnr-seeds`, `make bit` | full-size place and route, four seeds, bitstream |
| `make doc-check` | renders every document and checks the port table |
| `make mutants` | the planted faults of `tests/mutants.tsv` (also in `make test`) |

`build/` holds every product. Each stage rebuilds when the content of its
inputs changes.

## Status

Figures below come from commit `STATUS_COMMIT` and name the run that made them.

Met:

STATUS_MET

Open (known issues):

STATUS_OPEN
