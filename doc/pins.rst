Pins and banks
==============

The board puts the two ring SRAMs on the right side of the device and the
two PHYs on the left, each group in banks of its own I/O voltage. The host
bridge and the board signals share bank 0 on the top edge. Bank 1 carries
the SRAMs' chip enable and is otherwise free. Bank 8 is left to
configuration.

Banks
-----

=====  =========  ======  ========================================  =====  =====
Bank   Side       VCCIO   Group                                     Balls  Used
=====  =========  ======  ========================================  =====  =====
0      top left   3.3 V   host bridge, oscillator, reset button,    32     27
                          trigger in and out, LEDs
1      top right  3.3 V   ring SRAMs, chip enable                   40     1
2      right      3.3 V   ring SRAMs, data 31:0                     32     32
3      right      3.3 V   ring SRAMs, data 71:32, clock, WE,        48     48
                          address 5:0
4      bottom     3.3 V   ring SRAMs, address 19:6                  14     14
       right
6      left       2.5 V   PHY B                                     48     13
       lower
7      left       2.5 V   PHY A, MDC, MDIO                          32     15
       upper
8      bottom     -       configuration                             13     0
       left
=====  =========  ======  ========================================  =====  =====

The SRAM group has 95 signals (20 address, 72 data, clock, WE and chip
enable). Banks 2, 3 and 4 have exactly 94 balls, so none is spare, and the
chip enable ``sram_ce_n`` sits on ball C22 of bank 1, at the same voltage.
C22 is a plain ball at the right end of the top edge, next to ``sram_dq[2]``
on C23 in bank 2. It drives the chip enable of both SRAMs. Bank 4 sits on
the bottom edge at the right corner. ADV/LD, OE, the byte writes, CEN and
ZZ of both SRAMs are strapped on the board. The other 39 balls of bank 1
are free for any SRAM control line that the board later needs, except A24
and A25, which are the inputs of a PLL.

Ball A3, the complement input of the PLL pin, is left unused next to the
oscillator.

Clock inputs
------------

==============  =====  =============  ==========================================
Port            Ball   Function       Use
==============  =====  =============  ==========================================
``osc_25m``     A2     ULC_GPLL1T_IN  25 MHz oscillator, dedicated PLL input
``a_rxc``       N6     PCLKT7_0       receive clock of PHY A
``b_rxc``       H2     PCLKT6_0       receive clock of PHY B
``usb_clkout``  A12    PCLKT0_0       60 MHz clock of the USB FIFO bridge
==============  =====  =============  ==========================================

Host bridge pins
----------------

The USB FIFO pins are clocked by ``usb_clkout``, which enters on ball A12
and reaches the I/O logic through a DCCA. Every pin but ``usb_siwu`` has its
register in its own I/O cell, and the inputs are taken on the falling edge.
The budget of these pins is in :doc:`host`. It rests on assumed FT2232H,
I/O cell and board figures, and its narrowest path, the output setup at the
FIFO, has 0.27 ns of margin.

MDIO budget
-----------

MDC, MDIO and both PHY reset pins sit in the PHY banks at 2.5 V. The MDIO
master drives MDC and MDIO from core-clock registers in the fabric and
reads MDIO through a two-flop synchronizer (see "PHY management" in
:doc:`interface`). nextpnr times no path between these pins, so the budget
below rests on the clause 22 figures of IEEE 802.3 (22.2.2.11 and 22.3.4)
and on delays that are assumed, not read from a routed run.

=========================================  ===========  ====================
Assumed figure                             Value        Note
=========================================  ===========  ====================
core edge to ball, MDC and MDIO outputs    2 to 10 ns   assumed, fabric
                                                        flip-flop, LVCMOS25
                                                        at 8 mA fast
ball to the first synchronizer stage       1 to 6 ns    assumed, setup
                                                        included
board trace, each line                     0 to 1 ns    assumed
MDC high and low time distortion           2 ns         assumed, output
                                                        buffer
oscillator tolerance                       100 ppm      assumed
=========================================  ===========  ====================

A bit starts at a core edge ``E``, where MDIO changes and MDC falls, and MDC
rises at ``R = E + 240 ns``. For a read, the master takes the level that the
first synchronizer stage captured at ``R - 40 ns``, 440 ns after the rising
edge of the bit before.

==========================  ===========  ================================  ========
Clause 22 figure            Required     Design, worst case in ns          Margin
==========================  ===========  ================================  ========
MDC period                  400 ns min   480 less 100 ppm = 479.95         79.95
MDC high and low time       160 ns min   240 - 2 = 238                     78
MDIO setup, master drives   10 ns min    240 + 2 - 11 = 231                221
MDIO hold, master drives    10 ns min    240 + 2 - 11 = 231                221
PHY output delay, read      300 ns max   data at the first stage by        122
                                         11 + 300 + 7 = 318 after ``R``,
                                         captured at 440
PHY output hold, read       0 ns min     next bit at the first stage no    43
                                         earlier than 480 + 2 + 1 = 483
                                         after ``R``, captured at 440
==========================  ===========  ================================  ========

The bus never has two drivers. In a read the master releases MDIO at the
start of bit 46, at most 11 ns after ``E``, and the PHY may drive from the
rising edge of that bit, 240 ns later. The PHY is assumed to release the
line within the same 300 ns after the rising edge of bit 63. The idle bit
then keeps the next frame at least 480 + 240 - 311 = 409 ns away. With
these margins the pins need neither I/O registers nor an input delay.

Checking the pins
-----------------

``make check-pins`` runs ``scripts/check_pins.py`` on the LPF and the
synthesized netlist. It fails when a ball does not exist in the CABGA554
package of the Trellis database, when a ball carries two ports, when a port
sits outside the banks of its group (banks 2, 3 and 4 for the SRAM lines,
bank 1 for ``sram_ce_n``), when two I/O types in one bank need
different VCCIO, when a clock input is not on a ball of the function above,
when a top-level port has no LOCATE or no IOBUF, or when an output has no
DRIVE. ``make check-pins-selftest`` runs it on the deliberately wrong copies
``tests/cases/pins-*.lpf`` (an SRAM line in a PHY bank, the chip enable in
the host bank, a receive clock on a plain ball, two ports on the oscillator
ball, an output without DRIVE) and
fails unless each is caught with its own error.

nextpnr times no path to or from a pin, so the RGMII, SRAM and host FIFO
budgets hold only while the first or last register of each of their pins
sits in the pin's I/O logic. ``make check-io-registers`` runs
``scripts/check_io_registers.py`` on the packed design that ``make pack``
writes, and it accepts a routed design (``routed.json`` of a seed) as well.
The list of pins is kept in the script. An input must feed an input
register (IDDRX1F or a single-rate register) and nothing else, and an output
must be driven by an output register (ODDRX1F or single rate). The data pins
of the SRAMs and the FIFO must also take their output enable from a register
in the pin. An I/O logic cell that holds only a DELAYG does not count. The
check fails with one line per pin, and it also fails when a listed pin is
missing, when a port is neither listed nor exempt, or when the design cannot
be read.

Some pins carry no I/O register by design and are exempt, each with its
reason in the script: the clock inputs, MDC and MDIO (see "MDIO budget"
above), the PHY reset pins, ``reset_button_n``, ``trigger_in``,
``trigger_out`` and the LEDs. The outputs of the idle port B and
``usb_siwu`` must be tied to their level, which the check confirms.

``make check-io-registers-selftest`` packs ``tests/cases/ioreg-probe.sv``, a
small design in which each pin is built the right way or with one planted
fault (a fabric register, a DELAYG without a register, an output enable from
the fabric, a driven pin that should be tied, an unlisted port). It fails
unless each planted pin is reported with its own error and the pins built
the right way are not, and unless a cut and a missing design are refused.

The LPF is written by ``flow/pin_plan.py``. Edit the plan there and run it
again, then run ``python3 scripts/check_pins.py --table doc/pins.rst`` to
renew the table below.

Pin table
---------

.. Pin table, generated by scripts/check_pins.py --table from the LPF

====  ==============  ====  ========  =============
Bank  Port            Ball  I/O type  Ball function
====  ==============  ====  ========  =============
0     led[0]          C5    LVCMOS33
0     led[1]          E6    LVCMOS33
0     led[2]          D6    LVCMOS33
0     led[3]          C6    LVCMOS33
0     led[4]          B6    LVCMOS33
0     led[5]          A5    LVCMOS33
0     led[6]          A6    LVCMOS33
0     led[7]          A8    LVCMOS33
0     osc_25m         A2    LVCMOS33  ULC_GPLL1T_IN
0     reset_button_n  B4    LVCMOS33
0     trigger_in      A4    LVCMOS33
0     trigger_out     D5    LVCMOS33
0     usb_clkout      A12   LVCMOS33  PCLKT0_0
0     usb_d[0]        E8    LVCMOS33
0     usb_d[1]        D8    LVCMOS33
0     usb_d[2]        D9    LVCMOS33
0     usb_d[3]        C9    LVCMOS33
0     usb_d[4]        E10   LVCMOS33
0     usb_d[5]        D10   LVCMOS33
0     usb_d[6]        C10   LVCMOS33
0     usb_d[7]        B10   LVCMOS33
0     usb_oe_n        E11   LVCMOS33  PCLKT0_1
0     usb_rd_n        C11   LVCMOS33  GR_PCLK0_1
0     usb_rxf_n       A10   LVCMOS33
0     usb_siwu        D11   LVCMOS33  PCLKC0_1
0     usb_txe_n       A11   LVCMOS33
0     usb_wr_n        B11   LVCMOS33  GR_PCLK0_0
1     sram_ce_n       C22   LVCMOS33
2     sram_dq[0]      C25   LVCMOS33  URC_GPLL0T_IN
2     sram_dq[1]      C26   LVCMOS33  URC_GPLL0C_IN
2     sram_dq[2]      C23   LVCMOS33
2     sram_dq[3]      C24   LVCMOS33
2     sram_dq[4]      D23   LVCMOS33
2     sram_dq[5]      D24   LVCMOS33
2     sram_dq[6]      B26   LVCMOS33
2     sram_dq[7]      B24   LVCMOS33
2     sram_dq[8]      D25   LVCMOS33
2     sram_dq[9]      E26   LVCMOS33
2     sram_dq[10]     E24   LVCMOS33
2     sram_dq[11]     D26   LVCMOS33
2     sram_dq[12]     F25   LVCMOS33
2     sram_dq[13]     F26   LVCMOS33
2     sram_dq[14]     E23   LVCMOS33
2     sram_dq[15]     F24   LVCMOS33
2     sram_dq[16]     F22   LVCMOS33
2     sram_dq[17]     F23   LVCMOS33
2     sram_dq[18]     H22   LVCMOS33  VREF1_2
2     sram_dq[19]     H21   LVCMOS33
2     sram_dq[20]     J21   LVCMOS33
2     sram_dq[21]     K21   LVCMOS33
2     sram_dq[22]     H23   LVCMOS33
2     sram_dq[23]     L22   LVCMOS33
2     sram_dq[24]     K22   LVCMOS33  GR_PCLK2_1
2     sram_dq[25]     J23   LVCMOS33
2     sram_dq[26]     M21   LVCMOS33  GR_PCLK2_0
2     sram_dq[27]     M23   LVCMOS33
2     sram_dq[28]     K23   LVCMOS33  PCLKT2_1
2     sram_dq[29]     L23   LVCMOS33  PCLKC2_1
2     sram_dq[30]     N21   LVCMOS33  PCLKT2_0
2     sram_dq[31]     N22   LVCMOS33  PCLKC2_0
3     sram_addr[0]    U26   LVCMOS33
3     sram_addr[1]    T26   LVCMOS33
3     sram_addr[2]    V24   LVCMOS33
3     sram_addr[3]    W26   LVCMOS33
3     sram_addr[4]    W25   LVCMOS33  LRC_GPLL0T_IN
3     sram_addr[5]    W24   LVCMOS33  LRC_GPLL0C_IN
3     sram_clk        V23   LVCMOS33
3     sram_dq[32]     H24   LVCMOS33  PCLKT3_1
3     sram_dq[33]     J24   LVCMOS33  PCLKC3_1
3     sram_dq[34]     H25   LVCMOS33  PCLKT3_0
3     sram_dq[35]     H26   LVCMOS33  PCLKC3_0
3     sram_dq[36]     K25   LVCMOS33  GR_PCLK3_0
3     sram_dq[37]     J26   LVCMOS33
3     sram_dq[38]     K24   LVCMOS33  GR_PCLK3_1
3     sram_dq[39]     L24   LVCMOS33
3     sram_dq[40]     L25   LVCMOS33
3     sram_dq[41]     M26   LVCMOS33
3     sram_dq[42]     K26   LVCMOS33
3     sram_dq[43]     L26   LVCMOS33
3     sram_dq[44]     N26   LVCMOS33
3     sram_dq[45]     N25   LVCMOS33  VREF1_3
3     sram_dq[46]     N24   LVCMOS33
3     sram_dq[47]     M24   LVCMOS33
3     sram_dq[48]     P23   LVCMOS33
3     sram_dq[49]     P22   LVCMOS33
3     sram_dq[50]     P21   LVCMOS33
3     sram_dq[51]     N23   LVCMOS33
3     sram_dq[52]     R23   LVCMOS33
3     sram_dq[53]     T22   LVCMOS33
3     sram_dq[54]     R21   LVCMOS33
3     sram_dq[55]     T23   LVCMOS33
3     sram_dq[56]     U21   LVCMOS33
3     sram_dq[57]     U23   LVCMOS33
3     sram_dq[58]     W23   LVCMOS33
3     sram_dq[59]     V21   LVCMOS33
3     sram_dq[60]     W22   LVCMOS33
3     sram_dq[61]     W21   LVCMOS33
3     sram_dq[62]     T24   LVCMOS33
3     sram_dq[63]     U24   LVCMOS33
3     sram_dq[64]     R24   LVCMOS33
3     sram_dq[65]     P24   LVCMOS33
3     sram_dq[66]     P25   LVCMOS33
3     sram_dq[67]     P26   LVCMOS33
3     sram_dq[68]     T25   LVCMOS33
3     sram_dq[69]     R26   LVCMOS33
3     sram_dq[70]     V26   LVCMOS33
3     sram_dq[71]     U25   LVCMOS33
3     sram_we_n       U22   LVCMOS33
4     sram_addr[6]    AA22  LVCMOS33
4     sram_addr[7]    AA23  LVCMOS33
4     sram_addr[8]    AB24  LVCMOS33
4     sram_addr[9]    AA24  LVCMOS33
4     sram_addr[10]   AB25  LVCMOS33
4     sram_addr[11]   AA25  LVCMOS33
4     sram_addr[12]   AE25  LVCMOS33
4     sram_addr[13]   AD25  LVCMOS33
4     sram_addr[14]   AF25  LVCMOS33
4     sram_addr[15]   AE26  LVCMOS33
4     sram_addr[16]   AD26  LVCMOS33
4     sram_addr[17]   AC26  LVCMOS33
4     sram_addr[18]   AB26  LVCMOS33
4     sram_addr[19]   AA26  LVCMOS33
6     b_rx_ctl        H1    LVCMOS25  PCLKC6_0
6     b_rxc           H2    LVCMOS25  PCLKT6_0
6     b_rxd[0]        H3    LVCMOS25  PCLKT6_1
6     b_rxd[1]        J3    LVCMOS25  PCLKC6_1
6     b_rxd[2]        K2    LVCMOS25  GR_PCLK6_0
6     b_rxd[3]        J1    LVCMOS25
6     b_tx_ctl        L3    LVCMOS25
6     b_txc           K3    LVCMOS25  GR_PCLK6_1
6     b_txd[0]        L2    LVCMOS25
6     b_txd[1]        M1    LVCMOS25
6     b_txd[2]        K1    LVCMOS25
6     b_txd[3]        L1    LVCMOS25
6     phy_b_reset_n   N1    LVCMOS25
7     a_rx_ctl        N5    LVCMOS25  PCLKC7_0
7     a_rxc           N6    LVCMOS25  PCLKT7_0
7     a_rxd[0]        M6    LVCMOS25  GR_PCLK7_0
7     a_rxd[1]        M4    LVCMOS25
7     a_rxd[2]        K4    LVCMOS25  PCLKT7_1
7     a_rxd[3]        L4    LVCMOS25  PCLKC7_1
7     a_tx_ctl        J4    LVCMOS25
7     a_txc           K5    LVCMOS25  GR_PCLK7_1
7     a_txd[0]        J6    LVCMOS25
7     a_txd[1]        K6    LVCMOS25
7     a_txd[2]        H4    LVCMOS25
7     a_txd[3]        L5    LVCMOS25
7     mdc             F5    LVCMOS25
7     mdio            F4    LVCMOS25
7     phy_a_reset_n   H6    LVCMOS25
====  ==============  ====  ========  =============

.. End of the pin table
