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

// Slices of wide buses are left unused on purpose: product bits below the
// rounding point, record fields a unit does not need, and the compare bits
// below a sign test
lint_off -rule UNUSEDSIGNAL -file "*rtl/*" -match "Bits of *signal are not used*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/*" -match "Bits of function variable are not used*"

// Unused outputs of the PLL are left open by name
lint_off -rule PINCONNECTEMPTY -file "*rtl/top/lsws_clocks.sv"

// The reset file holds the synchronizer cell it instantiates per domain
lint_off -rule DECLFILENAME -file "*rtl/top/lsws_resets.sv" -match "*reset_synchronizer*"

// The core reset is synchronous in the core domain and asserts the receive
// domains' reset synchronizers asynchronously, as the reset plan requires
lint_off -rule SYNCASYNCNET -file "*rtl/top/lsws_top.sv" -match "*rst_core*"

// The rising-edge sample of the SRAM data pins is kept for the timing
// budget's capture choice, and only the falling-edge sample is used
lint_off -rule UNUSEDSIGNAL -file "*rtl/sram/ring_controller.sv" -match "*'dq_rise'*"

// The USB FIFO inputs are taken on the falling edge, and their rising-edge
// samples are left unused
lint_off -rule UNUSEDSIGNAL -file "*rtl/host/host_bridge.sv" -match "*'rise'*"

// Every horizon unit declares the forced-out count and only the last horizon
// keeps it, and LANE names the lane of an instance without changing its logic
lint_off -rule UNUSEDSIGNAL -file "*rtl/lane/horizon_unit.sv" -match "*'forced_count'*"
lint_off -rule UNUSEDPARAM -file "*rtl/lane/stats_lane.sv" -match "*'LANE'*"
