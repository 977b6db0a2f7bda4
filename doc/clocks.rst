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
clk_core    50        CLKOS3       10        0       arbiter, map, steering, lane,
                                                     formatter core side, register
                                                     file, MDIO master, ring
                                                     controller core side
clk_rx_a    125       a_rxc        DCCA      PHY     receive MAC A, record buffer A
                                                     write side
clk_rx_b    125       b_rxc        DCCA      PHY     receive MAC B, record buffer B
                                                     write side
clk_host    60        usb_clkout   DCCA      bridge  host bridge and its I/O
                                                     registers, host side of the
                                                     register crossing
osc_25m     25        A2           none      board   PLL reference only
==========  ========  ===========  ========  ======  ==============================

Every output with phase 0 has the coarse phase setting 2, so their rising
edges are taken to coincide at the VCO. CLKOS has the setting 3, one VCO
period (2 ns) later, which is 90 degrees of 8 ns. The phase of the outputs
is not measured. The core-to-sram crossing tolerates an offset of about 3 ns
either way, limited by the 5 ns path that samples the ring controller's
phase toggle on the falling edge of the sram clock. ``ecppll`` offers a
625 MHz VCO for these outputs, which cannot give 100 and 50 MHz, so the
dividers are set by hand. Each clock has a FREQUENCY constraint in ``constraints/lsws.lpf``.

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
   * - core to every domain
     - soft reset request: a core register that the domain's reset synchronizer samples as its first stage, so the reset rises and falls on the domain's own clock
     - none, a request lasts at least 17 core cycles
   * - core to tx, core to rx, rx to core
     - resets of the far side of the record buffers and the formatter: a two-flop synchronizer without asynchronous preset (``mac_reset_sync``). The read side of a record buffer takes the rx request from the core domain and waits for the rx reset to fall, see `Resets`_
     - none, each reset lasts many cycles of both clocks
   * - power-on, PLL lock and lost receive clock to every domain
     - asynchronous assertion, release on the domain's own clock
     - none, the release is synchronized

Resets
------

``lsws_resets`` makes one reset per domain in a ``reset_synchronizer`` of
three flops on the domain's own clock. A soft reset request, a core
register, enters the first flop, so the reset rises and falls on an edge of
the domain's clock, three edges after the request does. The reset button, a
PLL out of lock and a lost receive clock preset the flops instead, because
the domain's clock may not run then. Release is always on the third edge of
the domain's own clock. Every unit uses its domain's reset as a synchronous,
active-high reset.

======================  =============================================================
Source                  Resets
======================  =============================================================
reset button or PLL     every domain, and the power-on resets ``por_core`` and
out of lock             ``por_host``; each rx domain then stays in reset until its
                        receive clock has been seen (see `Lost receive clock`_)
soft reset request      the domain named by the request (``CONTROL`` bits 0 to 5),
                        held for 17 core cycles
sram soft reset         the sram side and the core, the core for a further 16 core
                        cycles
receive clock lost      that rx domain, from the moment its clock monitor reports
                        the clock lost until 16 core cycles after it reports it
                        back
======================  =============================================================

``por_core`` is the configuration reset: the register file clears its
configuration registers only on it, never on a soft reset. The core side of
the host crossing also runs on ``por_core`` and the host side on
``por_host``, so a soft reset of either side never moves a toggle. The
request counters of the reset block sit outside every soft reset, so a
core reset cannot cut its own request short. The receive clock monitors, the
trace capture, the MDIO master and the PHY reset pins also run on
``por_core`` only, so no soft reset cuts a management frame or moves a PHY
reset pin.

The statistics lane takes ``rst_lane``, a copy of ``rst_core`` with the same
timing from a synchronizer of its own. The lane spreads its state over RAM
columns across the die, and its reset tree then shares no gate with the
rest of the core. The synchronizer is kept apart in synthesis, because
synthesis would merge two equal synchronizers.

An sram reset and configuration hold ``sram_ce_n`` high, as they hold
``sram_we_n``. A chip enable held low through a reset would turn the
deselect that follows a write into a read, and the SRAMs would drive the bus
while the write's data phase finishes.

Soft reset timing
~~~~~~~~~~~~~~~~~

A soft reset starts with a write to ``CONTROL``. Count the core edge that
samples the write's ``reg_req`` as core edge 0. The register file pulses
``reset_request`` in the next cycle, and each reset then rises and falls as
below. A reset "high at edge n" is sampled high by the logic at that edge,
and the first cycle after a reset is the first cycle of the domain's clock
whose closing edge samples it low.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Reset
     - Rises
     - Last edge that samples it high
   * - ``rst_core``, core request
     - after core edge 3
     - core edge 22 (19 cycles)
   * - ``rst_core``, sram request
     - after core edge 3
     - core edge 38 (35 cycles)
   * - ``rst_sram``
     - after the third sram edge after core edge 1
     - the third sram edge after core edge 18
   * - ``rst_tx``, ``rst_rx_a``, ``rst_rx_b``, ``rst_host``
     - after the third edge of the domain's own clock after core edge 1
     - the third edge of the domain's own clock after core edge 18

A core reset also reaches the far side of the two dual-clock units through
a ``mac_reset_sync``, two flops without a preset. The write side of each
record buffer and the transmit side of the formatter are reset from the
second edge of their own clock after ``rst_core`` rises until the second
edge after it falls. An rx reset, already released on the receive clock,
resets the write side of its record buffer directly. The read side
(``in_reset``) is set by the rx request itself in the core domain, so it
rises after core edge 2, before the write side clears the pointer that the
read side synchronizes, and it falls on the second core edge after
``rst_rx_a`` falls. A core reset sets the read side together with
``rst_core``.

Resets taken as data
~~~~~~~~~~~~~~~~~~~~

Some logic takes a reset as data rather than as a synchronous reset: the
transmit side of the update formatter (``tx_rst`` in ``finish``,
``finish_sent``, ``pending_next`` and ``desc_valid``, which feed
``read_ptr``, ``read_gray``, ``read_gray_plus``, ``busy``, ``pending``,
``waiting`` and ``desc_status``), the transmit MAC's frame start
(``desc_take``) and line stages, the receive MAC's record output, the
instrument map's stage valid bits and input ready, the formatter's loss
and pair flags, the register file's busy and refusal logic
(``core_in_reset``), the arbiter's live and stale terms (``in_reset``) and
the host crossing's request ready (``host_rst``). Every such reset is a
flop of the same clock whenever a soft reset asserts or releases it, so
these are ordinary paths that nextpnr times in that clock.

Only the reset button, a PLL out of lock and a lost receive clock change a
reset away from an edge of its clock. The first two reset every domain
together and hold each for at least three edges of its own clock, and every
register above is also reset synchronously by its own domain's reset or by
``tx_side_reset`` two tx edges later, so a value taken in the cycle of the
assertion is overwritten before the release. A lost receive clock asserts
the rx reset while that domain has no edge.

What a reset of one domain alone does
-------------------------------------

The table gives, for each reset on its own, what you see at the ports and
registers when it comes while its domain is busy, and what becomes of an
access in the first cycle after it ends. Counters are those of
:doc:`interface` by their number ``k``, and edges are counted as in
`Soft reset timing`_. No port takes a transfer while the logic behind it is
in reset. Register accesses during a reset are given in :doc:`interface`
under "Resets".

.. list-table::
   :header-rows: 1
   :widths: 11 17 42 30

   * - Reset
     - Traffic at the reset
     - Outcome
     - Access in the first cycle after it
   * - ``rx_a`` (``rx_b`` alike, with port B, bits 3, 5 and 7 and counters 5
       to 9)
     - a frame half received on port A while port B carries the same feed
     - The frame in progress on port A is dropped and not counted. Port A's
       record buffer is emptied on both sides at once, so records of port A
       that the arbiter has not delivered are discarded. ``STATUS`` bit 2 (port
       A live) reads 0 from core edge 3, and bit 6 (link A up) by core edge 5
       at the latest. The arbiter keeps ``E`` and takes every record from port
       B, so every record that port B carries is delivered exactly once and in
       order, with its update and its ``L`` as without the reset. Bit 4 (rx_a
       clock active), counters 0 to 4 up to the dropped frame, every other
       counter, the configuration and the other domains are unaffected.
     - A frame whose first preamble byte the receive clock samples on the
       edge that releases ``rst_rx_a``, or on a later edge, is received and
       checked as usual. A frame whose first byte came earlier is skipped
       whole and not counted. Port A is live again when ``in_reset`` has
       fallen and the MAC has seen the in-band status with the link up in
       two idle rx cycles, so after a frame that starts in the first cycle
       it is live in the idle gap that follows, before that frame's first
       record reaches the arbiter. Its records are delivered, or dropped as
       duplicates when port B has delivered them first.
   * - ``tx``
     - an update frame half sent on port A and more frames queued
     - The frame on the line ends at the first tx edge of the reset with one
       byte time of TX_EN and TX_ER high, and TX_EN then stays low. The
       formatter returns that frame and every frame it hands over while the
       reset lasts as not sent, one per tx cycle. Their updates count in
       counter 19 (updates dropped), not in counter 18, and their slots are
       released. The lane, the arbiter and both receive ports run on, each
       ``L`` is unchanged, register accesses are served, and the ``TX_*``
       values are kept. The IPv4 identification restarts at 0.
     - A frame that waits in the first tx cycle after the reset is offered
       to the transmit MAC at once, and the MAC takes it when its address
       loader has made two passes over the ``TX_*`` bytes, 240 tx cycles
       after the reset ends. The frame is then sent whole with
       identification 0. An update that the lane issues in any cycle is taken
       by the formatter, whose core side never sees the tx reset.
   * - ``sram``
     - ring reads and writes of the lane in flight
     - The core is reset with the sram side, so the core row below applies,
       with ``rst_core`` high to core edge 38. From the first sram edge of the
       reset, ``sram_ce_n`` and WE# are high in every SRAM cycle, so the SRAMs
       neither read nor write. A write that the controller has already issued
       to the SRAMs completes its WE# pulse and data phase. Requests not yet
       issued are dropped, read data in flight are dropped, and the address
       pins hold their last value. The ring contents are kept but the swept
       lane state never reads them again.
     - No ring request can come in the first cycle after the sram reset,
       because the core stays in reset to core edge 38 and then sweeps. The
       sram side has its phase again 30 to 40 ns after its release. The first
       request after the sweep is served with the usual round trip of
       ``SRAM_RT`` (6) core cycles.
   * - ``core``
     - events in flight in the lane, records waiting in both record
       buffers, an update frame on the line
     - No event that the lane has accepted or queued before the reset is ever
       issued: the lane raises no ``upd_valid`` after core edge 3 until the
       sweep ends, and every update not yet sent in a frame is lost. The
       arbiter forgets ``E``, and the map pipeline, steering and formatter are
       emptied. Both record buffers are emptied on both sides and a frame in
       progress on either port is dropped (see `Records during a core reset`_).
       The formatter's transmit side is flushed too, so the update frame on the
       line ends with one error byte as in the tx row, and every frame not yet
       started is lost. The rx and tx domains are not reset: ``STATUS`` bits 4
       to 7 keep their values, and bits 2 and 3 (port live) read 0 at core
       edges 4 to 24. The counters read 0 afterwards. The configuration
       registers, horizons, map entries, the wheel phase and the trace capture
       are kept, and the map result registers read zero afterwards. ``STATUS``
       bit 0 reads 1 from core edge 4 until the lane has swept its 512 state
       words and written the last of them, which ends at core edge 536 (552
       after an sram request).
     - An event offered to the lane at core edge 23 is taken into the lane's
       input queue and accepted in the first cycle after the sweep, core
       edge 537, with its usual ``L``. A register access at core
       edge 23 is refused as busy, and one at core edge 537 is served. A
       frame is received as stated in `Records during a core reset`_, and
       its records are delivered after the sweep.
   * - ``host``
     - a register access in flight: command bytes being read, an access in
       the core, or a reply being sent
     - From the first host edge of the reset the bridge holds OE#, RD# and
       WR# high and releases D. Command bytes already read are dropped, an
       access whose request has crossed is made in the core exactly once
       and its reply is never sent, and a reply being sent is cut short.
       The ``CONTROL`` write that requests the host reset is never answered.
       The core, the traffic and the configuration are unaffected.
     - The bridge drives OE# low at the first host edge after the reset and
       RD# at the second if RXF# is low, so the first command byte moves on
       the third. The access of that command is made once the acknowledge
       of an access still in flight has crossed back, and it is answered as
       usual.
   * - reset button or PLL out of lock
     - any of the above
     - Every domain and both power-on resets are asserted at once, so every
       row above applies together. Besides, the configuration registers and
       the horizons return to their power-on values, the trace capture
       returns to idle with its power-on configuration and its stamp
       restarts, and the snapshot index reads 0. Both sides of the host
       crossing are reset, so an access in flight is lost, and whether the
       core made it is free. The map keeps its entries, because its RAM has
       no reset. The receive clock monitors restart from "lost".
     - ``rst_core``, ``rst_sram``, ``rst_tx``, ``rst_host`` and ``por_host``
       fall just after the third edge of their own clock after the button is
       released (or the PLL locks), ``por_core`` after the fourth core edge.
       Each rx domain stays in reset until 16 core cycles after its monitor has
       seen its clock for 4.1 us, and frames are then taken as in the rx row.
       Commands that wait in the USB device are read as in the host row and
       answered with status 0x01 until the sweep ends.

Records during a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Records that arrive during a core reset are discarded. The record buffer's
read side is core logic, and a port must not take a transfer while the logic
behind it is in reset. Nothing would be gained by keeping them either: the
reset clears ``E``, every window and the update slots, so the stream starts
again from empty state whatever the buffers hold, and a write side that kept
its records while the read side restarted from zero would have to be
resynchronized with a handshake.

Every record already in either buffer and the frame in progress on either
port are dropped. A frame whose first preamble byte the receive clock
samples while ``rst_core`` is high, or earlier, is dropped, and one whose
first byte is sampled 16 ns (two rx cycles) or more after ``rst_core``
falls is received. For a first byte in between, either outcome is allowed,
because the write side leaves reset on the second rx edge after the fall.
None of these drops is counted. Records received during the sweep wait in
the buffer and are delivered after it: the sweep lasts 10.2 us, well inside
the 57 us of backlog that a buffer holds at the full line (see
:doc:`budget`).

Lost receive clock
~~~~~~~~~~~~~~~~~~

A receive clock that stops and returns puts its domain through a reset
before the port is live again. The record buffer's clock monitor raises
``rx_clock_lost`` in the core domain when it has seen no edge of the
divided receive clock for 16 core cycles. The reset block asserts the rx
reset asynchronously, which works with the clock stopped, and holds it
until 16 core cycles after the monitor has counted 64 edges of the divided
clock (4.1 us of running clock). The rx domain then leaves reset after
three edges of the returned clock. The monitor is reset by ``por_core``
alone and starts from "lost", so the same sequence follows every power-on
reset, and the reset block holds the rx reset from ``por_core`` straight
into the monitor's report. No soft reset, core reset or forced-down port
touches the monitor.

Testbench
---------

``make resets-unit`` runs two testbenches. ``tb/resets/tb_lsws_resets.sv``
runs the reset block alone, with every domain on its own free-running clock.
It checks that every reset is high from power-on and while the button is
held and is released after the button, that each soft reset request resets
its own domain alone and leaves the power-on resets alone, the rise and
release edges of the timing table above for every request (counted from
the ``reset_request`` pulse, one edge after ``reg_req``), that a lost
receive clock resets its domain at once while the clock is stopped and
releases it only after the hold, that loss of PLL lock resets everything at
once, and that an rx domain whose clock is not yet reported stays in reset
without a gap from power-on (41 checks). ``tb/resets/tb_register_busy.sv``
runs the register file with stand-ins for the lane and the trace capture
and checks each row of the busy table of :doc:`interface` during a core
reset and during a sweep, and a snapshot word read with a core reset
starting on each edge of its wait (38 checks). A horizon apply is not
exercised there. ``make mac-test`` checks the receive side of the rx and
core rows: the clock stays reported active through a core reset, a frame
sampled from the release edge of an rx reset on is received while one
sampled one or two edges earlier is not, the link stays down through a
frame sampled on the release edge and comes up in the gap after it, and a
frame sampled on the last edge with the core reset high is dropped while
one sampled 16 ns after it falls is received.

``make resets-plant`` builds five faulty copies and expects the named check
to fail on each: an rx reset released for a cycle after power-on, trace
accesses refused while busy, a snapshot word answered through a core reset,
the record buffer's write side released through its synchronizer after an rx
reset, and the clock monitor reset by the core reset. All five are caught.

At the top level, ``make sim-reset`` resets each domain alone in
mid-traffic and makes the access of the table in the first cycle after each
reset (see :doc:`verification`, "Resets of one domain"). ``make
sim-resets`` resets each domain between frames and accesses a register a
few host cycles after the reset.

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
           input is a constant, the previous stage, logic of flip-flops on
           its own clock (a synchronous set), or a request straight from a
           flip-flop of another clock, which the request's own sync row
           checks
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
core          \*           resets.*_release.stage          sync       \-                                     core to every domain
core          \*           buffer\_?.rx_*_sync.stage       sync       \-                                     core to tx, core to rx, rx to core
core          \*           formatter.tx_reset_sync.stage   sync       \-                                     core to tx, core to rx, rx to core
rx\_?         core         buffer\_?.core_reset*.stage     sync       \-                                     core to tx, core to rx, rx to core
\*            \*           \*                              reset      \-                                     power-on, PLL lock and lost receive clock to every domain
============  ===========  ==============================  =========  =====================================  ======================

The register file reads the PLL lock status as a level, and the reset
synchronizers take it as an asynchronous reset. The lock has no clock, so
it needs a row in the crossing table and none in the bound table.

The asynchronous set and clear inputs are checked apart. Each must be
reached only from flip-flops of its own clock or from a source in the table
below, and a reset that a register of another clock asserts asynchronously
may feed nothing but asynchronous set and clear inputs. A source is a pin,
the PLL lock or a register, matched against every name that synthesis
gives its net.

============  ==============================  ===========  ==============================================
Source clock  Source                          Destination  Reason
============  ==============================  ===========  ==============================================
pin           reset_button_n                  \*           reset button
pll_lock      pll_lock                        \*           loss of PLL lock
core          buffer_a.monitor.clock_active   rx_a         receive clock A lost, rx_a has no edge then
core          buffer_b.monitor.clock_active   rx_b         receive clock B lost, rx_b has no edge then
============  ==============================  ===========  ==============================================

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
