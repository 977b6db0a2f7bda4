// Paths the reset probe watches and drives

`ifndef RESET_PATHS_SVH
`define RESET_PATHS_SVH

`define RESET_DUT         tb_top.dut
`define RESET_USB         tb_top.usb
`define RESET_SINK        tb_top.sink_a
`define RESET_SOURCE_A    tb_top.source_a
`define RESET_SOURCE_B    tb_top.source_b
`define RESET_BUTTON      tb_top.button_n

// Lane input of the steering, driven for an event offered by the probe
`define RESET_STEER_VALID tb_top.dut.steer.lane_valid
`define RESET_STEER_EVENT tb_top.dut.steer.lane_event

// Register bus from the host crossing, driven for an access of the probe
`define RESET_REG_REQ     tb_top.dut.crossing.reg_req
`define RESET_REG_WRITE   tb_top.dut.crossing.reg_write
`define RESET_REG_ADDR    tb_top.dut.crossing.reg_addr
`define RESET_REG_PENDING tb_top.dut.crossing.pending

// Internal state named by the reset table
`define RESET_RX_A_STAGE  tb_top.dut.resets.rx_a_release.stage[0]
`define RESET_RX_B_STAGE  tb_top.dut.resets.rx_b_release.stage[0]
`define RESET_TX_ENABLE   tb_top.dut.transmit_a.out_enable
`define RESET_TX_ERROR    tb_top.dut.transmit_a.out_error
`define RESET_WHEEL_FOUND tb_top.dut.ring.aligned

// Resets that units derive from the reset of another domain, with their clocks
`define RESET_BUFFER_A_RX     tb_top.dut.buffer_a.core_reset_rx
`define RESET_BUFFER_A_CORE   tb_top.dut.buffer_a.core_side_reset
`define RESET_BUFFER_B_RX     tb_top.dut.buffer_b.core_reset_rx
`define RESET_BUFFER_B_CORE   tb_top.dut.buffer_b.core_side_reset
`define RESET_FORMATTER_TX    tb_top.dut.formatter.tx_side_reset

// Lanes of the design as built, or the one lane with its two request slots
`ifdef LSWS_FOUR_LANES
`define RESET_LANES       4
`define RESET_WHEEL_SLOT  tb_top.dut.wheel_slot
`else
`define RESET_LANES       1
`define RESET_WHEEL_SLOT  1'b1
`endif
`define RESET_BIT(value, k) 1'((value) >> (k))

`endif
