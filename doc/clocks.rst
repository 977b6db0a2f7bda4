Clocks and resets
=================

One EHXPLLL makes every internal clock from the 25 MHz oscillator on ball
A2 (ULC_GPLL1T_IN). The two receive clocks and the host clock come from the
board and reach the fabric through DCCA global buffers. The PLL and the
buffers sit in ``lsws_clocks``, so a testbench can replace the PLL by a
model of the same name.

Clocks
------

The VCO runs at 500 MHz: the input divider is 1, and CLKOP feeds back
through a divider of 5, so 25 MHz x 5 = 125 MHz at CLKOP and
125 MHz x 4 = 500 MHz at the VCO.

==========  ========  ===========  ========  ======  ==============================
Clock       MHz       Source       Divider   Phase   Logic
==========  ========  ===========  ========  ======  ==============================
clk_tx      125       CLKOP        4         0       transmit MAC, port B idle
clk_tx90    125       CLKOS        4         90      forwarded TXC of both ports
clk_sram    100       CLKOS2       5         0       ring controller sram side and
                                                     SRAM I/O registers
clk_core    50        CLKOS3       10        0       arbiter, map, steering, lanes,
                                                     formatter core side, register
                                                     file, MDIO master, ring
                                                     controller core side
clk_rx_a    125       a_rxc        DCCA      PHY     receive MAC A, record buffer A
                                                     write side
clk_rx_b    125       b_rxc        DCCA      PHY     receive MAC B, record buffer B
                                                     write side
clk_host    60        usb_clkout   DCCA      bridge  host bridge, host side of the
                                                     register crossing
osc_25m     25        A2           none      board   PLL reference only
==========  ========  ===========  ========  ======  ==============================

Every output with phase 0 has the coarse phase setting 2, so their rising
edges are taken to coincide at the VCO. CLKOS has the setting 3, one VCO
period (2 ns) later, which is 90 degrees of 8 ns. The phase of the outputs
is not measured. The core-to-sram crossing tolerates an offset of about 3 ns
either way, limited by the 5 ns path that samples ``wheel_slot`` on the
falling edge of the sram clock. ``ecppll`` offers a 625 MHz VCO for
these outputs, which cannot give 100 and 50 MHz, so the dividers are set by
hand. Each clock has a FREQUENCY constraint in ``constraints/lsws.lpf``.

MDC is not a clock inside the FPGA. The MDIO master counts core cycles and
drives MDC from a register, 12 cycles low and 12 high (2.083 MHz), and
nothing in the design is clocked by it (see :doc:`interface`).

Crossings
---------

Every crossing between clock domains is listed below. The bound is the
longest routed delay the structure tolerates. The Ethernet and host
crossings are described in full with their units. nextpnr times each clock on
its own, so these bounds are checked from the routed delays that it reports
for each pair of clocks, not by nextpnr itself.

.. list-table::
   :header-rows: 1
   :widths: 18 46 36

   * - Crossing
     - Structure
     - Routed-delay bound
   * - rx_a, rx_b to core
     - record buffer: dual-clock RAM, Gray write pointer that steps one record per rx cycle, two-flop synchronizer
     - Gray bits: skew below one rx period (8 ns), delay below one core period (20 ns)
   * - rx to core
     - clock-activity monitor, link status and counter events, each through a two-flop synchronizer or a Gray count
     - 20 ns, one core period
   * - core to rx
     - ``FEED_UDP_PORT``, quasi-static configuration, and the record buffer's Gray read pointer, which steps one record per core cycle
     - 20 ns
   * - core to sram and back
     - synchronous, 2:1 from one PLL, loaded only at the sram edge midway between core edges, see :doc:`ring`
     - core to sram 10 ns, core to sram falling edge 5 ns, sram to core 10 ns, each less 1 ns of skew
   * - core to tx
     - update formatter: dual-clock payload RAM written before its descriptor, descriptor FIFO with Gray pointers
     - descriptor Gray bits: skew below one tx period (8 ns)
   * - tx to core
     - descriptor read pointer, Gray coded
     - skew below one tx period (8 ns), because the pointer can step on consecutive tx cycles during a transmit reset
   * - core to tx
     - transmit configuration (addresses, ports), quasi-static
     - 20 ns
   * - host to core and back
     - request and acknowledge toggles with address, data and response held stable while the toggle crosses
     - address and data below two core periods (40 ns) and two host periods (33 ns)
   * - PLL lock to core
     - ``STATUS`` bit 1, read by the register file as a level without a synchronizer. A falling lock resets the register file and both sides of the host crossing at once, so a read that samples the change is never answered. The core leaves reset four core edges after the lock rises, so every answered read sees a settled lock.
     - none, the lock has no clock
   * - domain resets to core
     - the trace capture records the reset of each other domain, through a two-flop synchronizer on the level
     - none, a reset lasts many core cycles
   * - trigger_in to core
     - the trigger pin, through a two-flop synchronizer in the trace capture
     - none, the pin has no clock
   * - mdio to core
     - the MDIO pin, which the PHY changes after a rising edge of MDC, through a two-flop synchronizer in the MDIO master, which takes the level 440 ns after that edge
     - none, the pin has no clock in nextpnr, and the MDIO budget of :doc:`pins` bounds it
   * - any to any
     - reset: asynchronous assertion, synchronous release in each domain
     - none, the release is synchronized

Resets
------

``lsws_resets`` makes one reset per domain. Each is asserted asynchronously
and released after three rising edges of its own clock by a
``reset_synchronizer``. Every unit uses its domain's reset as a
synchronous, active-high reset.

======================  =============================================================
Source                  Resets
======================  =============================================================
reset button or PLL     every domain, and the power-on resets ``por_core`` and
out of lock             ``por_host``
soft reset request      the domain named by the request (``CONTROL`` bits 0 to 5),
                        held for 16 core cycles
sram soft reset         the sram side and the core, the core for a further 16 core
                        cycles
receive clock lost      that rx domain, from the moment the record buffer reports
                        the clock lost until 16 core cycles after it reports it
                        back
======================  =============================================================

``por_core`` is the configuration reset: the register file clears its
configuration registers only on it, never on a soft reset. The core side of
the host crossing also runs on ``por_core`` and the host side on
``por_host``, so a soft reset of either side never moves a toggle. The
request counters of the reset block sit outside every soft reset, so a
core reset cannot cut its own request short. The MDIO master and the PHY
reset pins are also reset by ``por_core`` alone, so no soft reset cuts a
management frame or moves a PHY reset pin.

What a reset of one domain alone does
-------------------------------------

===============  ==========================================  ==========================================
Domain           Inside                                      What the rest sees
===============  ==========================================  ==========================================
core             arbiter, map, steering, lanes, formatter    register accesses are answered busy until
                 core side and counters return to reset;     the sweep ends; the record buffers are
                 each lane clears its state in a 512-cycle   flushed; both rx domains are reset too,
                 sweep; configuration is kept; the wheel     because the reset clears the receive
                 keeps its phase                             clock monitors, until each monitor has
                                                             seen its clock again (8.2 us)
sram             the ring controller's sram side restarts;   as a core reset, because the core is
                 a write the SRAMs have taken finishes; the  reset with it and held 16 cycles longer
                 wheel is found again within two wheels      so that the wheel is counted before a
                                                             lane can use it
tx               the frame in progress ends with an error;   lanes run on; updates issued meanwhile
                 the descriptor FIFO and payload are         are counted as dropped
                 flushed
rx_a or rx_b     the frame in progress is dropped; the       the arbiter treats the port as down
                 port's record buffer is flushed             until both sides are out of reset; the
                                                             other port carries the feed
host             bridge and command parser return to idle;   configuration and traffic are unaffected;
                 an access in flight is dropped whole        the core never sees a half access
===============  ==========================================  ==========================================

No port accepts a transfer while the logic behind it is in reset. The first
cycle after a reset ends is an ordinary cycle: a lane request, a register
access or a received frame in that cycle is taken normally.

A receive clock that stops and returns puts its domain through a reset
before the port is live again. The record buffer's clock monitor raises
``rx_clock_lost`` in the core domain when it has seen no edge of the
divided receive clock for 16 core cycles. The reset block asserts the rx
reset asynchronously, which works with the clock stopped, and holds it
until 16 core cycles after the monitor has counted 64 edges of the divided
clock (8.2 us of running clock). The rx domain then leaves reset after
three edges of the returned clock. The monitor starts from "lost" after
every core reset, so the same sequence follows power-on and every core
reset.

Testbench
---------

``make resets-unit`` runs ``tb/resets/tb_lsws_resets.sv`` on the reset block
alone, with every domain on its own free-running clock. It checks that every
reset is high from power-on and while the button is held, that each is
released after the button, that each soft reset request resets its own
domain alone for at least 16 core cycles and leaves the power-on resets
alone, that an sram request holds the core at least 16 cycles longer than
the sram side, that a lost receive clock resets its domain while the clock
is stopped and releases it only after the hold, and that loss of PLL lock
resets everything at once. It passes (34 checks). Resets of units in
mid-traffic and an access in the first cycle after each reset are left to
the top-level testbench.

Crossing check
--------------

nextpnr checks no path between two clocks, so ``scripts/check_crossings.py``
checks the crossings against the two tables of this section, which hold the
crossing list above in a form that a script can read.

The check reads the netlist that ``make synth`` writes. It traces the clock
pin of every flip-flop, I/O register, block RAM and LUT RAM through the DCCA
buffers to a PLL output or an input pin, and names the clock by the net at
its clock pins without ``clk_``. A clock made by logic stops the check. It
then follows every data, enable and reset input back through combinational
cells to the registers that launch it. An input that a register of another
clock reaches is a crossing, and so is a RAM written on one clock and read on
another. Crossings are grouped by source clock, destination clock and
destination register without its bit index. Inputs that only pins reach are
left to the I/O budgets.

Every group must match a row of the crossing table. Source, destination and
register are shell patterns, and the first matching row applies. Synthesis
merges equal registers and keeps several names for the net of one flip-flop
(``transmit_a.count`` is also ``transmit_a.udp_length``), so a register
pattern matches when it matches any of these names. The structure of the row
sets what is checked.

=========  ===================================================================
Structure  Check
=========  ===================================================================
sync       every bit enters the data input of a flip-flop straight from a
           flip-flop of the source clock, and this first stage has one load,
           the data input of a second flip-flop on the same clock
gray       as sync, and the evidence names the testbench assertion that the
           value moves by one bit at a time
held       the evidence names the testbench assertion that the data stay
           stable while the toggle that qualifies them crosses
static     none, for a value that is filtered after its synchronizer or read
           only as a level
memory     the evidence names the assertion on the pointer that guards the
           RAM, and a register that reads a LUT RAM of the other clock is
           reached from nothing else of that clock
related    both clocks are outputs of one PLL
reset      the flip-flop is a stage of a reset synchronizer, so its data
           input is a constant or the previous stage on the same clock and
           the same reset
=========  ===================================================================

Evidence is written as ``file:marker`` and passes when the file contains the
marker. A dash names no assertion, which fails every structure that needs
one. The "Listed as" column must name a crossing of the list above. Every
group except a reset also needs a row in the bound table.

============  ===========  ==============================  =========  =====================================  ======================
Source        Destination  Register                        Structure  Evidence                               Listed as
============  ===========  ==============================  =========  =====================================  ======================
rx\_?         core         buffer\_?.publish_meta          gray       tb/mac/tb_rgmii_rx.sv:gray_errors      rx_a, rx_b to core
rx\_?         core         buffer\_?.memory                memory     tb/mac/tb_rgmii_rx.sv:gray_errors      rx_a, rx_b to core
rx\_?         core         buffer\_?.events_meta           gray       tb/mac/tb_rgmii_rx.sv:event_errors     rx to core
rx\_?         core         buffer\_?.link_sync.meta        sync       \-                                     rx to core
rx\_?         core         buffer\_?.monitor.sample        sync       \-                                     rx to core
core          rx\_?        receive\_?.port_sync.meta       static     \-                                     core to rx
core          rx\_?        buffer\_?.read_gray_meta        gray       tb/mac/tb_rgmii_rx.sv:return_errors    core to rx
core          sram         ring.*                          related    \-                                     core to sram and back
sram          core         ring.*                          related    \-                                     core to sram and back
core          tx           formatter.write_meta            gray       tb/fmt/tb_update_tx.sv:write_errors    core to tx
core          tx           formatter.payload.*             memory     tb/fmt/tb_update_tx.sv:payload_errors  core to tx
core          tx           transmit_a.count                memory     tb/fmt/tb_update_tx.sv:entry_errors    core to tx
core          tx           transmit_a.first                memory     tb/fmt/tb_update_tx.sv:entry_errors    core to tx
core          tx           transmit_a.total_length         memory     tb/fmt/tb_update_tx.sv:entry_errors    core to tx
core          tx           transmit_a.load_meta            static     \-                                     core to tx
tx            core         formatter.done_meta             gray       tb/fmt/tb_update_tx.sv:done_errors     tx to core
tx            core         formatter.status_meta           sync       \-                                     tx to core
pll_lock      core         registers.reg_rdata             static     \-                                     PLL lock to core
host          core         crossing.request_sync           sync       \-                                     host to core and back
host          core         crossing.reg\_*                 held       tb/host/tb_host.sv:stability_errors    host to core and back
host          core         registers.*                     held       tb/host/tb_host.sv:stability_errors    host to core and back
core          host         crossing.ack_sync               sync       \-                                     host to core and back
core          host         crossing.rsp\_*                 held       tb/host/tb_host.sv:stability_errors    host to core and back
\*            core         trace.reset_meta                sync       \-                                     domain resets to core
\*            \*           \*                              reset      \-                                     any to any
============  ===========  ==============================  =========  =====================================  ======================

The register file reads the PLL lock status as a level, and the reset
synchronizers take it as an asynchronous reset. The lock has no clock, so
it needs a row in the crossing table and none in the bound table.

Routed delays
~~~~~~~~~~~~~

The routed part reads the report JSON and the log of a nextpnr run. nextpnr
gives only the longest path of each ordered pair of clock edges, so each pair
is held to the tightest bound of the crossings it carries. A skew bound is
met when the longest path is below it, because no path is shorter than zero.
The check fails on a missing report or log, a pair that the bound table
lacks, a pair beyond its bound, a pair that the report and the last timing
analysis of the log give differently, and a ``Max delay`` line that it cannot
read. A clock written with ``posedge`` or ``negedge`` matches that edge
only, and the first matching row applies.

============  ==============  ========  ==============================================
Source        Destination     Bound ns  Reason
============  ==============  ========  ==============================================
rx\_?         core            8.0       Gray bits, skew below one rx period
core          rx\_?           20.0      one core period
posedge core  negedge sram    4.0       falling-edge window of 5 ns less 1 ns of skew
posedge core  posedge sram    9.0       10 ns window less 1 ns of skew
posedge sram  posedge core    9.0       10 ns window less 1 ns of skew
core          tx              8.0       descriptor Gray bits, skew below one tx period
tx            core            8.0       descriptor Gray bits, skew below one tx period
host          core            40.0      two core periods
core          host            33.0      two host periods
============  ==============  ========  ==============================================

nextpnr has no timing arc from the write port of a RAM to its read port, so a
memory crossing never shows in these figures. The pointer that guards the RAM
is bounded instead.

Running the check
~~~~~~~~~~~~~~~~~

==================================  ===========================================================
Target                              What it runs
==================================  ===========================================================
``make check-crossings``            both parts on ``build/flow/lsws_top.json`` and on the run of
                                    the committed seed in ``build/flow``
``make check-crossings-units``      both parts on the ring controller placed and routed alone,
                                    and the routed part on the receive port, the transmit port
                                    and the host side placed and routed alone
``make check-crossings-selftest``   the check on the inputs ``tests/cases/crossings-*`` and
                                    ``tests/cases/timing-long-crossing``, of which every one
                                    but ``crossings-clean`` must fail with its expected message
==================================  ===========================================================

You can point ``make check-crossings`` at another netlist or run with
``CROSSINGS_NETLIST`` and ``CROSSINGS_RUN``, the folder that holds
``report.json`` and ``pnr.log``. A unit timed alone takes its clocks from
pins, so ``--related core,sram`` declares the two clocks that the PLL
relates in the design, and ``--alias rx_clk=rx_a,clk=core`` maps the clock
names of the unit to those of the design. The check of the whole netlist
takes about 10 s.

Results
~~~~~~~

The netlist check has run on two netlists of the whole design, made before
and after a change of the lane, with the same result. The routed check has
run on the units placed and routed alone and on routed runs of the whole
design (see the third place-and-route record in ``runs/``). The placement
estimates below were read by the same parser from a report rebuilt out of
the log lines, because a run that is not routed has no report.

==============================  ==================================================================
Run                             Result
==============================  ==================================================================
whole design, netlist           80 groups, 80 pass, with the trace capture
whole design, routed, seed 1    86 checks pass: core to sram 4.95 ns, to the falling edge
                                1.91 ns, sram to core 1.60 ns (design of ``33b388d``)
whole design, routed, seed 2    86 checks pass: core to sram 4.42 ns, to the falling edge
                                1.94 ns, sram to core 1.58 ns, core to tx 5.05 ns, tx to core
                                1.29 ns, rx to core 2.54 and 3.21 ns (design of ``33b388d``)
whole design, routed, seed 3    85 of 86 pass: core to the falling sram edge takes 4.89 ns
                                against 4.0 ns (every unit cell in its region)
ring controller alone           7 groups pass, core to sram 3.27 ns, to the falling edge 1.72 ns,
                                sram to core 1.41 ns
receive port alone              rx to core 1.30 ns, core to rx 1.30 ns
transmit port alone             core to tx 1.06 ns, tx to core 1.30 ns
host side alone                 host to core 1.36 ns, core to host 1.36 ns
whole design after placement    the estimates that nextpnr printed after placing the second
                                netlist of the first full run, which never finished routing,
                                all within their bounds, the closest core to the falling sram
                                edge at 3.58 ns against 4.0 ns
==============================  ==================================================================

The units were timed a third or more above their clocks and sit in a small
part of the die, so their delays say little about the whole design.
