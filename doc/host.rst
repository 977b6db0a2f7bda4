Host bridge and registers
=========================

The host reaches the design through a USB FIFO bridge (FT2232H style, in
synchronous 245 FIFO mode). The bridge (``host_bridge``) runs in the host
clock, the 60 MHz CLKOUT of the USB device on a PCLK pin, and turns the
command bytes of :doc:`interface` into 32-bit register accesses. Each access
crosses to the core clock through a request and acknowledge handshake
(``host_crossing``) and is carried out by the register file
(``register_file``) in the core clock. The command format, the register map
and the counter list are those of :doc:`interface`.

FIFO interface
--------------

===============  ===  ======================================================
Pin              Dir  Use
===============  ===  ======================================================
``D[7:0]``       i/o  data, driven by the design only to send a reply
``RXF#``         in   low while the device holds a byte for the design
``TXE#``         in   low while the device can take a byte
``RD#``          out  read strobe
``WR#``          out  write strobe
``OE#``          out  low to let the device drive ``D``
``SIWU``         out  held high (send immediate is not used)
===============  ===  ======================================================

Every pin but ``SIWU`` is registered in its I/O cell, in both directions
(see `Pin registers`_). A byte moves on a rising CLKOUT edge where the
strobe (``RD#`` or ``WR#``) and the matching flag (``RXF#`` or ``TXE#``) are
both low. The bridge drives a strobe for one cycle and learns in the next
cycle, from the flag sampled on that same edge, whether the byte moved. A
write that was not taken is repeated with the same byte. The bridge issues
at most one strobe every three cycles, so the link carries up to 20 MB/s in
each direction, far more than register traffic needs.

The bus turns around with one idle cycle each way. ``OE#`` goes low one cycle
before the first ``RD#``, and ``D`` is driven only from the cycle after
``OE#`` went high. The top level places the pad (``BB``) of each ``D``
line.

From configuration and during a host reset ``OE#``, ``RD#`` and ``WR#`` are
high and ``D`` is not driven. The bridge drives ``OE#`` low from the first
clock edge at which the reset is no longer seen and ``RD#`` from the next
edge if ``RXF#`` is low, so the first byte moves on the third edge.

Pin registers
-------------

==========================  ===  =============================================
Pin                         Dir  I/O cell
==========================  ===  =============================================
``RXF#``, ``TXE#``          in   IDDRX1F, falling-edge sample (Q1) used
``D[7:0]``                  i/o  IDDRX1F input register (Q1 used), ODDRX1F
                                 with D0 = D1 as the output register and
                                 FD1S3BX high-impedance register, one set per
                                 pin
``RD#``, ``WR#``, ``OE#``   out  FD1S3BX output register
``SIWU``                    out  none, tied high
==========================  ===  =============================================

Every register sits in the I/O logic of its pin, so the pad delays do not
depend on placement. The FD1S3BX registers carry ``syn_useioff`` and preset
to 1 from configuration, which holds the strobes high and ``D`` released
until the first host edge. The IDDRX1F samples its pin on both edges and
presents both samples on the next rising edge. The bridge uses the
falling-edge sample, which is the value that the FIFO launched on the rising
edge before it, so on every rising edge the bridge sees what a rising-edge
register would have taken on that edge. The cycle behaviour above is that of
plain rising-edge registers, and the falling edge meets hold at the pins
(see `Interface timing budget`_).

The sequencer keeps fabric copies of the strobe and drive registers,
because an I/O register drives only its pad. The input registers take no
reset, because a host reset lasts several host cycles and they hold samples
of the pins when it ends. With ``OUT_OF_CONTEXT`` set (as ``ooc_host``
does), fabric flip-flops take the place of the I/O cells.

Interface timing budget
-----------------------

Times are in ns after a rising CLKOUT edge at the pin of the FT2232H, which
launches the FIFO's outputs and takes its inputs. Figures marked (a) are
assumed. They are typical of an FT2232H and of an ECP5 -7 pin at LVCMOS33,
8 mA and fast slew, and must be replaced by the data sheets and the
board's trace lengths. nextpnr gives none of these delays, because its
timing model leaves global clock routing at zero and it times no path to
or from a pin.

============================================  ==========  ===================================
Figure                                        Value       Source
============================================  ==========  ===================================
CLKOUT period                                 16.667      60 MHz
CLKOUT high and low time                      7.5 min     (a)
FIFO clock to ``RXF#``, ``TXE#``, ``D``       1.0 to      (a)
                                              7.15
FIFO ``OE#`` low to ``D`` valid               7.15 max    (a)
FIFO ``OE#`` high to ``D`` released           7.15 max    (a), no figure, taken equal to the
                                                          one above
FIFO setup of the strobes and ``D``           8.0 min     (a)
FIFO hold of the strobes and ``D``            0.0 min     (a)
board trace, CLKOUT and every FIFO line       0.2 to 0.8  (a)
clock insertion, ball A12 through the DCCA    2.2 to 2.8  2.50 (a), as in the RGMII receive
to the I/O registers, either edge                         budget of :doc:`ethernet`, with the
                                                          same 0.3 allowance
I/O register to pad, tOUT, data and enable    2.5 to 4.0  (a), as for the SRAM pins
input register setup, hold at the pad         0.5, 1.0    (a), as for the SRAM pins
DELAYG tap                                    25 ps       127 taps at most (a)
============================================  ==========  ===================================

The FPGA's rising edge reaches its I/O registers 2.4 to 3.6 after the
FIFO's edge (trace and insertion), and its falling edge 9.9 to 12.77
(high time 7.5 to 9.17, and the same delays). A FIFO output is at the
FPGA's pad 1.2 to 7.95 after the FIFO's edge. An FPGA output launched on
the rising edge is at the FIFO's pin 5.1 to 8.4 after the FIFO's edge
(2.4 + 2.5 + 0.2 to 3.6 + 4.0 + 0.8).

==========================  =========================================  ======
Check                       Arithmetic                                 Margin
==========================  =========================================  ======
input setup                 9.9 - 7.95 - 0.5                           1.45
input hold                  16.667 + 1.2 - 12.77 - 1.0                 4.10
output setup at the FIFO    16.667 - 8.4 - 8.0                         0.27
output hold at the FIFO     5.1 - 0.0                                  5.10
first byte after ``OE#``    16.667 + 9.9 - (8.4 + 7.15 + 0.8) - 0.5    9.72
FIFO off, FPGA on           16.667 + 2.4 + 2.5 - (8.4 + 7.15)          6.02
FPGA off, FIFO on           2 x 16.667 + 5.1 - (3.6 + 4.0)             30.83
==========================  =========================================  ======

The inputs are ``RXF#``, ``TXE#`` and ``D``, taken on the falling edge. The
outputs are ``OE#``, ``RD#``, ``WR#`` and ``D`` with its enable. The first
byte after ``OE#`` falls is driven by the FIFO within 7.15 ns of ``OE#``
reaching it and is taken on the falling edge of the next cycle, ahead of the
edge on which its ``RD#`` moves it. The bridge drives ``D`` one cycle after
``OE#`` rises and lowers ``OE#`` two cycles after it releases ``D``. A
turnaround compares the time one driver turns off at its own pin with the
time the other turns on at its own pin, and the FIFO is taken to drive as
soon as ``OE#`` reaches it.

Every path meets its figure at the assumed values. The output setup is the
narrowest, 0.27 ns, and rests on the FIFO's setup time, the largest tOUT
and the largest insertion delay. The FPGA cannot launch earlier than its
clock reaches the output registers, so the margin can grow only with a
faster pin (a shorter tOUT) or a board with less clock and line delay. A
fabric flip-flop would add its routing to the pad, which nextpnr does not
report, and that is why every pin register sits in the I/O cell.

The inputs are taken on the falling edge because a rising-edge capture
misses hold. The FIFO may change an output at the FPGA's pad 1.2 ns after
its edge, while the FPGA's own edge reaches the input register up to
3.6 ns after it. The input delay can add at most 127 taps of 25 ps
(3.175 ns), which is 0.22 ns short.

======================================  =====  ======  ======================
Input capture                           Setup  Hold    Result
======================================  =====  ======  ======================
rising edge, input register             10.62  -3.40   misses hold
rising edge, DELAYG at 127 taps         7.44   -0.22   misses hold
falling edge, IDDRX1F Q1                1.45   4.10    met, built
======================================  =====  ======  ======================

A PLL that cancels the insertion delay was not tried. Ball A12 is not a
PLL input, so the delay from the ball to a PLL would take the place of the
one it removes, and that delay is not known either.

``make arb-test-host`` runs the bridge with its I/O cell models on a clock
3.0 ns late against the CLKOUT of the testbench's FIFO model. The model
holds its outputs unknown from 1.2 to 7.95 ns after each of its edges and
counts every change of the bridge's outputs that, delayed by 4.8 ns, comes
later than 8.0 ns before its next edge. The bridge as built passes it at
clock delays of 0, 2.4, 3.0 and 3.6 ns (``+clock_delay=``). From 4.0 ns the
output setup count fails, as the budget's output setup turns negative, and a
bridge with rising-edge input registers fails from 2.4 ns.

Commands
--------

The bridge handles one command at a time. It reads the command bytes, makes
the register accesses, and then sends the whole reply before it reads the
next command byte, so you can queue several commands in the device and read
the replies in order.

A burst read of N words makes its N accesses first and keeps the words in a
256-word buffer (one EBR), because the status byte comes ahead of the data.
A write and a read make one access each. An unknown command byte is answered
with 0xEE at once and no access is made.

Crossing
--------

The bridge hands one access at a time to the crossing. The crossing holds
the write flag, the address and the write data in host-clock registers and
flips a request toggle. The core side synchronizes the toggle in two
flip-flops, takes the held request, pulses ``reg_req`` for one core cycle and
waits for ``reg_ack``. It then holds the read data and the busy flag and
flips the acknowledge toggle, which the host side synchronizes in two
flip-flops before it takes the response. The held values are stable for at
least one cycle of the receiving clock before the toggle is seen there, and
the crossing check must bound the routed delay of these buses below one
period of the receiving clock.

==================  =====  ==================================================
Register            Clock  Reset
==================  =====  ==================================================
request toggle      host   power-on only
held request        host   power-on only
acknowledge sync    host   power-on only
response wanted     host   host reset (soft or power-on)
request sync        core   power-on only
acknowledge toggle  core   power-on only
held response       core   power-on only
==================  =====  ==================================================

The crossing meets the bridge through the ports below, all in the host
clock, with directions seen from the crossing. Its core side is the register
bus of :doc:`units`.

===============  ===  ========  ==============================================
Signal           Dir  Width     Meaning
===============  ===  ========  ==============================================
``req_valid``    in   1         one-cycle request, only while ``req_ready``
``req_write``    in   1         write when high, read when low
``req_addr``     in   16        byte address
``req_wdata``    in   32        write data
``req_ready``    out  1         no access in flight and not in host reset
``rsp_valid``    out  1         one-cycle response to the bridge's request
``rsp_busy``     out  1         the core refused the access
``rsp_rdata``    out  32        read data, zero when refused
===============  ===  ========  ==============================================

A new request is made only while the synchronized acknowledge equals the
request toggle. An access whose toggle has flipped is therefore carried out
exactly once, whatever reset comes after, and an access whose toggle has
not flipped is never carried out.

Resets
~~~~~~

A host reset returns the bridge to the idle state and clears the "response
wanted" flag. The toggles keep their values. The outcome depends on how far
the command had gone.

=====================================  =====================================
Host reset comes                       Outcome
=====================================  =====================================
while command bytes are read           the command is dropped whole
after the request toggle flipped       the access is made once, its reply is
                                       dropped, and the next request waits
                                       for the acknowledge
while the reply is sent                the rest of the reply is dropped
=====================================  =====================================

Bytes of a command that the device still holds at the reset are read as a
new command afterwards, so you should purge the device FIFO after a host
reset. The first command after the reset is served normally, including a
command whose bytes are already waiting when the reset ends.

A write that sets ``CONTROL`` bit 5 (host soft reset) is made exactly once.
The reset controller resets the host domain shortly after, so the reply of
that write can be lost. Send nothing until the reset is over, then purge the
FIFO.

The core side of the crossing and the bus logic of the register file sit
outside the core soft reset, so a core reset never loses an access either.

Register file
-------------

Accesses
~~~~~~~~

The register file answers every ``reg_req`` with one ``reg_ack``, one cycle
later for an ordinary register. A ``MAP_COMMAND`` write with a command (bits
1:0 not zero) is acknowledged when the map has completed it, eight core
cycles after the request, so a read of the result registers after it sees
its result.

While the core is busy every access is refused, except the ranges that the
busy table of :doc:`interface` serves. ``reg_ack`` then comes with
``reg_busy`` high, a refused write has no effect and a refused read returns
zero. The core is busy while any of these holds:

* the core is in reset (``core_in_reset``),
* the lane sweeps (``sweep_busy``),
* a horizon apply is in progress.

A read of an address that holds no register returns zero, and a write to it
has no effect. The register file forwards the snapshot range from 0x0200 to
the lane and the trace range from 0x0400 to the trace capture, and
acknowledges a read there three cycles (snapshot words) or one cycle (trace)
later than a read of its own registers. The trace range is served while the
core is busy, and snapshot reads are refused only while the core is in reset
or when a core reset starts during their wait.

Configuration registers are set at power-on only and keep their values
through every soft reset. ``HORIZON0`` to ``HORIZON3`` are the shadow set and
keep the whole 32-bit word written, so that an apply can refuse a value of
2^22 or more. The ``CONTROL`` soft reset bits (5:0) read as zero and each
write of a 1 gives a one-cycle pulse on ``reset_request`` to the reset
controller. Bits 9:8 are kept.

Counters
~~~~~~~~

Every counter is a 32-bit count that wraps and is cleared while the core is
in reset. The counts of the 25 counters are kept in a LUT RAM bank. The bank
takes one counter per cycle, so each counter adds its recent events to its
word once every 25 cycles, and a read adds the events not yet moved, so the
bank is not visible at the bus. A pending count then holds at most
25 x 63 = 1,575 events, in 11 bits. Each ``count_amount`` field
adds its value (0 to 63) in every cycle, except field 13, which adds
``count_skipped`` in a cycle where it is not zero. Counter 23 (horizon sets
refused) counts the refusals of the register file itself, and its input
should be tied to zero.

A read returns the count of every event before the cycle of ``reg_req``. An
event in that same cycle is counted and shows in the next read.

Horizon apply
~~~~~~~~~~~~~

A write to ``HORIZON_APPLY`` checks the shadow set. A set is valid when
``1 <= H0``, ``2 Hh <= H(h+1)`` for every ``h`` and ``H3 <= 2^22 - 1``. A
refused set sets ``HORIZON_STATUS`` bit 0, counts in counter 23 and leaves
the horizons in force unchanged. The write is acknowledged at once in both
cases.

A valid set clears ``HORIZON_STATUS`` bit 0 and is applied in these steps.

1. ``steer_hold`` goes high, and the steering takes no further record from
   the map.
2. When the steering reports ``steer_drained`` (every event it has pushed has
   been issued), ``horizons`` takes the new values and ``sweep`` pulses for
   one cycle.
3. The lane must raise ``sweep_busy`` in the cycle after the pulse and
   hold it until its sweep ends.
4. When ``sweep_busy`` falls, ``steer_hold`` falls and events flow again.

The events that the steering took from the map before step 1 use the old
horizons and every later event uses the new ones, so the boundary lies between two events of the delivered
sequence. The windows are empty when the first event after the boundary
arrives. Records wait in the record buffers meanwhile, and register accesses
are refused as busy from the apply write until step 4. If a core reset comes
during step 1, the new horizons are taken at once and the sweep of the core
reset clears the windows.

Collisions
~~~~~~~~~~

===========================================  ==================================
Case                                         Outcome
===========================================  ==================================
map write and record look-up in one cycle    the record sees the new entry
                                             (see :doc:`arbiter`)
``MAP_COMMAND`` in flight at a core reset    the command completes and is
                                             acknowledged, and the result
                                             registers read zero after the
                                             reset
access during a core or sram reset           refused as busy, except as
                                             in :doc:`interface`
access during an rx or tx reset              served normally
access during a host reset                   see the crossing resets above
first access after a core reset and sweep    served
counter read while the counter counts        count before the request cycle
horizon apply while traffic runs             boundary between two events, as
                                             above
second apply during an apply                 refused as busy
===========================================  ==================================

Ports
~~~~~

==========================  ===  =============================================
Signal                      Dir  Meaning
==========================  ===  =============================================
``por``                     in   core-domain power-on reset
``core_in_reset``           in   the core (or sram) soft reset is active
``reg_*``                   i/o  register bus of :doc:`units`
``reset_request[5:0]``      out  soft reset pulses, bits as in ``CONTROL``
``force_down[1:0]``         out  ``CONTROL`` bits 9:8
configuration outputs       out  ``feed_udp_port``, ``gap_time``, ``tx_*``
``horizons``, ``sweep``     out  lane configuration of :doc:`units`
``sweep_busy``              in   the lane's ``sweep_busy``
``steer_hold``              out  stop taking records in the steering
``steer_drained``           in   every pushed event is issued
``map_cmd_*``               out  map command port, one-cycle ``valid``
``map_cmd_done``, results   in   completion and ``map_result_*`` of the map
status inputs               in   ``STATUS`` bits: ``pll_lock``, ``link_up``,
                                 ``port_live``, ``clock_active``
``count_amount[24:0]``      in   events of counter k in this cycle, 6 bits
                                 each
``count_skipped[31:0]``     in   amount added to counter 13
``trace_sel``, trace bus    i/o  forwarded trace range of :doc:`trace`
``snap_valid``              out  one-cycle snapshot command to the lane
``snap_index``              out  instrument index of the command, 11 bits
``snap_word_addr``          out  word address of a snapshot read
``snap_done``               in   the lane's snapshot is done
``snap_word``               in   snapshot word of the lane (:doc:`lane`)
``mdc``, ``mdio_*``         i/o  MDIO master pins, ``mdio_in`` straight from
                                 the pad (:doc:`interface`)
``phy_reset_n[1:0]``        out  PHY reset pins of ports A and B
==========================  ===  =============================================
