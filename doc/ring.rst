Ring SRAM controller
====================

The rings of all 2,048 instruments live in two 1M x 36 pipelined
no-bus-latency synchronous SRAMs placed side by side, so one 72-bit ring entry
sits at one 20-bit address. The ring controller gives each of the four lanes
one SRAM slot every two core cycles and returns read data a fixed
``SRAM_RT`` = 6 core cycles after the request, whatever the lane, the
address or the traffic of the other lanes. It runs in two clock domains from
one PLL: the core side at 50 MHz and the SRAM side at 100 MHz, with rising
edges that coincide every 20 ns.

Wheel
-----

The controller runs a fixed wheel of four 10 ns SRAM slots, one per lane, in
lane order 0, 1, 2, 3. The wheel turns once every two core cycles. The output
``wheel_slot`` is high on every other core cycle, and a lane may present a
request (``sram_req_valid`` with ``sram_req``) only in a cycle where it is
high. All four lanes can present a request in the same cycle, and each lane
owns its slot, so no lane ever waits for another. A slot without a request is
an idle read: the SRAMs read whatever address is on the bus and the data is
discarded.

``wheel_slot`` comes from a toggle flip-flop that is set at configuration and
never reset. The wheel therefore keeps its phase through every core and sram
reset, and an event that a lane accepts on a ``wheel_slot`` cycle finds its
accesses at the same offsets after every reset and failover.

The sram side finds the wheel from ``wheel_slot`` itself. It samples the
toggle on the falling edge of the sram clock, 5 ns clear of any core edge,
and counts four slots from each rising step it sees. After an sram reset
nothing crosses between the domains until the first rising step has been
seen, and writes are held back until a second one falls where the count
expects it, which takes at most three wheels (120 ns). A write offered
before then would be dropped, so the core must leave reset at least six
core cycles after the sram side. The reset block holds it 16 core cycles
longer, and a simulation assertion in the controller flags any write
offered too early.

Round trip
----------

The round trip is fixed by the pipeline below. Times are in ns from the core
edge that starts the request cycle k. Lane j (0 to 3) runs 10 ns behind lane
j - 1 through the SRAM stages.

=====  ==========  ========================================================
Time   Clock edge  Step
=====  ==========  ========================================================
0      core        lane presents its request, ``wheel_slot`` is high
20     core        the request register takes all four requests
30     sram        phase 0: the batch register takes them, lane 0 moves to
                   the address register
40     sram        lane 0 address and WE leave the I/O registers, lane 1
                   moves to the address register
45     sram fall   the SRAMs take lane 0's address (forwarded clock rises)
60     sram        lane 0 write data leaves the I/O registers, output driver
                   on for 10 ns
65     sram fall   data phase of lane 0: the SRAMs take write data, or the
                   I/O register takes read data on the falling edge
70     sram        lane 0 read word is presented on the rising edge
80     sram        lane 0 word is held (lanes 1 and 2 at 90 and 100)
100    sram        lane 3 read word is presented
110    sram        phase 0: all four words move to the response register
120    core        ``sram_rsp_data`` is taken and ``sram_rsp_valid`` rises,
                   cycle k + 6
=====  ==========  ========================================================

Every register that crosses between the two domains is loaded only at
phase 0, the sram edge midway between two core edges. Each crossing path
therefore has 10 ns, and the response register holds still for 30 ns
around the core edge that takes it. ``sram_rsp_valid`` comes from a
six-stage shift register of read flags in the core domain, so it does not
cross at all. A read and a write of the same address in one wheel act in
slot order, because the SRAMs forward a write to a read that follows it.

Clock crossing timing
---------------------

nextpnr 0.11.1 does not relate the clocks of one PLL. It reports the
longest path for each ordered pair of clock edges ("Max delay posedge
clk_core -> posedge clk_sram") and checks none of them, even with
``--ignore-rel-clk`` left off. A core-to-sram path of 27 ns passed with the
exit status 0 in a trial. ``flow/timing_summary.py`` therefore checks the
three pairs against their windows, less an allowance of 1.0 ns (assumed) for
the skew between two PLL outputs on the global network.

=========================  ======  ========  =====================================
Pair                       Window  Checked   Paths
=========================  ======  ========  =====================================
core rise to sram rise     10 ns   9.0 ns    request and write flags into the
                                             batch and address registers
core rise to sram fall     5 ns    4.0 ns    ``wheel_slot`` into the phase marker
sram rise to core rise     10 ns   9.0 ns    response register into
                                             ``sram_rsp_data``
=========================  ======  ========  =====================================

Hold across the crossing is safe by construction: the capturing register is
loaded at least 5 ns away from any change of its source. The check must
still see the 10 ns windows hold: a path that crossed on a coincident edge
would be caught only by the window figures above, never by nextpnr.

Timed alone with the core at 67 MHz and the sram side at 133 MHz
(``make ring-alone``, static placer, seed 1), the controller gives:

==================  =========  ===========
Figure              Target     Result
==================  =========  ===========
core Fmax           67 MHz     178.0 MHz
sram Fmax           133 MHz    187.2 MHz
core to sram rise   6.5 ns     3.27 ns
core to sram fall   2.75 ns    1.72 ns
sram to core        6.5 ns     1.41 ns
LUT4, FF            2,200      410, 2,131
==================  =========  ===========

The windows here are those of 133 MHz (7.5 ns and 3.75 ns, less the 1 ns
allowance). The FF count includes 380 flip-flops of the wrapper
``flow/ring_alone.sv`` that drives the lane side from a shift chain and
folds the responses into one pin.

Pins
----

===============  ===  =====  ==================================================
Pin              Dir  Width  I/O cell
===============  ===  =====  ==================================================
``sram_clk``     out  1      ODDRX1F with D0 = 0 and D1 = 1, so the SRAM clock
                             rises on the falling edge of the sram clock
``sram_addr``    out  20     ODDRX1F with D0 = D1, an output register
``sram_we_n``    out  1      ODDRX1F with D0 = D1
``sram_dq``      io   72     ODDRX1F output register, FD1S3BX output-enable
                             register and IDDRX1F input register, all in the
                             pin's I/O logic
===============  ===  =====  ==================================================

Chip enable, ADV/LD, OE, the byte writes, CEN and ZZ are strapped on the
board. Each data pin has its own enable flip-flop, because an I/O register
serves one pin only. The three registers of a data pin share one reset
input, so none of them is reset: the enable starts at high impedance from
configuration, and a reset lets a write that the SRAMs have already taken
finish its data phase instead of writing a floating bus.

Interface timing budget
-----------------------

Figures marked (a) are assumed. They are typical of a 200 MHz-rated part run
at 100 MHz and of an ECP5 -7 output at 8 mA, and must be replaced by the
data sheet of the chosen SRAM and the board's trace lengths.

=====================================  ==========  ===========================
Figure                                 Value       Source
=====================================  ==========  ===========================
SRAM clock to data valid, tCO          3.0 ns      max (a)
SRAM data hold after clock, tDOH       1.3 ns      min (a)
SRAM clock to output on, tCLZ          1.3 ns      min (a)
SRAM clock to output off, tCHZ         3.0 ns      max (a)
SRAM setup, address, WE, data          1.4 ns      min (a)
SRAM hold, address, WE, data, tH       0.4 ns      min (a)
FPGA register to pad, tOUT             2.5 to      LVCMOS33, 8 mA, fast slew,
                                       4.0 ns      for data and for the
                                                   output enable (a)
tOUT spread between two SRAM pins      0.5 ns      same cell, same bank (a)
FPGA input register setup, hold        0.5, 1.0    at the pad (a)
                                       ns
Board trace, every SRAM net            0.3 ns      two nets differ by at most
                                       ± 0.1 ns    0.2 ns (a)
DELAYG tap                             25 ps       127 taps at most (a)
=====================================  ==========  ===========================

Times below are in ns after the sram clock edge that launches the SRAM clock
edge in question (a falling edge, because the forwarded clock is inverted).
A signal reaches an SRAM ball tOUT plus its trace after the edge that
launches it. Because the SRAM clock leaves through the same kind of output
cell as the address, data and enable, tOUT cancels between them and only
the spread and the trace difference remain, 0.7 ns in all. A turnaround
compares the time one driver turns off at its own pin with the time the
other turns on at its own pin, and the flight time along the line is not
counted.

=========================================  ==========================  ========
Check                                      Arithmetic                  Margin
=========================================  ==========================  ========
address, WE and write data setup           5 - 0.5 - 0.2 - 1.4         2.9 ns
address, WE and write data hold            5 - 0.5 - 0.2 - 0.4         3.9 ns
read data setup at the falling edge        10 - 4.0 - 0.8 - 3.0 - 0.5  1.7 ns
read data hold                             2.5 + 0.4 + 1.3 - 1.0       3.2 ns
read then write, SRAM off before FPGA on   5 - 0.5 - 0.4 - 3.0         1.1 ns
write then read, FPGA off before SRAM on   1.3 + 0.2 - 5 - 0.5         -4.0 ns
=========================================  ==========================  ========

The last row fails. Every write that is followed by a read in the next slot
(for example lane 0 writes and lane 1 reads in one wheel) drives the 72 data
lines against the SRAMs for up to 4.0 ns. The SRAM model of the testbenches
reports it as bus contention.

Write-to-read turnaround
------------------------

The steps below follow lane 0 writing and lane 1 reading in one wheel, in
the times of the round trip table, without pad delays.

=====  ==========  ========================================================
Time   Clock edge  Step
=====  ==========  ========================================================
40     sram        lane 0 address and WE low leave the I/O registers
45     sram fall   the SRAMs take lane 0's write
50     sram        lane 1 address and WE high leave the I/O registers
55     sram fall   the SRAMs take lane 1's read
60     sram        the enable registers turn the FPGA drivers on with lane
                   0's write data
65     sram fall   the SRAMs take the write data and, for lane 1's read,
                   turn their outputs on after tCLZ and drive valid data
                   after tCO
70     sram        the enable registers turn the FPGA drivers off
75     sram fall   the FPGA takes lane 1's word, and the SRAMs turn off
                   tCHZ later unless lane 2 reads
=====  ==========  ========================================================

Let x be the time from the falling edge at 65, plus any delay added to the
forwarded clock, to the edge at which the enable of a data pin turns the
FPGA driver off (x = 5 ns as built). Two conditions bound it:

* The driver must be off before the SRAMs turn on:
  x + 0.5 <= 1.3 + 0.2, so x <= 1.0 ns.
* The write data must stay on the ball for the SRAM hold time:
  x - 0.5 - 0.2 >= 0.4, so x >= 1.1 ns.

No x meets both. The window at the SRAM is tCLZ - tH = 0.9 ns wide, and
the placement of any FPGA output edge against the forwarded clock is
uncertain by 2 x 0.5 ns of spread plus the trace terms, which leaves the
conditions 0.1 ns apart. No enable timing therefore closes the write-to-read
turnaround at the assumed figures, whichever cell produces the enable.
It would need a part with tCLZ - tH of at least 1.0 ns plus margin, or a
smaller spread, and in either case an enable edge that can be placed inside
the window, which the means below cannot do.

Read-to-write is bounded in the same way. If y is the time at which the
FPGA driver turns on, it must be at least tCHZ + 0.5 + 0.4 after the
previous SRAM edge, so y >= -6.1 ns (y = -5 ns as built). One enable
register keeps the driver on for a whole 10 ns cycle, so x - y = 10 and the
two margins add up to (1.0 - x) + (y + 6.1) = -2.9 ns for any phase of the
forwarded clock. A drive window shorter than a cycle is needed to close
read-to-write and write-to-read together, and even then write-to-read fails
by the 0.1 ns above.

The means that the ECP5 offers to shorten or move the drive window were
examined at these figures:

=================================  ==============================================
Means                              Result
=================================  ==============================================
DELAYG on the forwarded clock      Moves the SRAM edge later by up to 3.2 ns
(after its ODDRX1F)                only. With the enable on a rising or falling
                                   edge, x is either 0 or below, or 1.8 to 5 ns
                                   (and y = x - 10), never the 1.0 to 1.1 ns
                                   needed. It shares the 2.9 ns between the two
                                   turnarounds.
Enable on the falling edge, in     The enable register of a pin shares its clock,
the I/O cell                       and any inversion of it, with the output
                                   register of the pin, so the drive window
                                   keeps its 10 ns.
Falling-edge flip-flop in the      The tristate input is then driven through
fabric on the enable               the fabric. nextpnr 0.11.1 reports only the
                                   longest clock-to-pad delay, so the release
                                   edge has no lower bound for the hold
                                   condition, and the routed delay adds to x.
Double-data-rate enable            In X1 mode the I/O logic has one tristate
                                   register. The tristate DDR cell (TSHX2DQA)
                                   works only with X2 gearing in a DQS group, on
                                   a 200 MHz edge clock with a DQSBUFM, which
                                   needs a PLL output that the 500 MHz VCO
                                   cannot divide down to.
Another PLL output                 A forwarded clock of its own phase needs a
                                   fifth output, and lsws_clocks uses all four
                                   EHXPLLL outputs.
=================================  ==============================================

Best mitigation
---------------

The overlap is smallest when the DELAYG on the forwarded clock shares it
evenly between the two turnarounds: 102 taps (2.55 ns), so x = 2.45 ns and
y = -7.55 ns. The read data then arrives too late for the falling edge, and
it must be taken on the next rising edge by the input register of each data
pin instead of the IDDRX1F. The word is presented on the same rising edge as
before, so the round trip stays at ``SRAM_RT``. nextpnr 0.11.1 places such a
DELAYG in the I/O logic of the clock pin, behind its ODDRX1F.

=========================================  ==========================  ========
Check with 102 taps on the clock           Arithmetic                  Margin
=========================================  ==========================  ========
address, WE and write data setup           2.9 + 2.55                  5.45 ns
address, WE and write data hold            3.9 - 2.55                  1.35 ns
read data setup at the rising edge         1.7 + 5 - 2.55              4.15 ns
read data hold at the rising edge          3.2 + 2.55 - 5              0.75 ns
read then write, SRAM off before FPGA on   -7.55 + 6.1                 -1.45 ns
write then read, FPGA off before SRAM on   1.0 - 2.45                  -1.45 ns
=========================================  ==========================  ========

With equal output delays and 0.3 ns traces the overlap is 0.85 ns at each
turnaround, against 3.4 ns at write-to-read as built. This reduces the
contention but does not remove it, so it is not built.

A wheel with a deselect cycle after every write removes it. A deselect
needs the chip enable, which the board straps today, so it takes one more
pin. :doc:`lane_schedule` ("Wheel") specifies that wheel: four core cycles
that serve one event at a time, a write slot followed by a deselect in one
core cycle and two read slots in each of the other three. It changes the
lane's slot rules and its latency, so it is a change of the architecture
and is not built.

Bus ownership
-------------

In every 10 ns slot exactly one party is meant to drive the data lines: the
SRAMs in the slot before the data phase of a read, the FPGA in the slot
around the data phase of a write. The enable register of every data pin is
loaded from the write flag of the slot whose data phase comes next, so the
FPGA never enables its drivers in a slot that belongs to a read. The slots
meet at their edges only, where the overlap of the write-to-read turnaround
arises.

Testbench
---------

``make ring-unit`` runs ``tb/sram/tb_ring_controller.sv`` with the SRAM
model of the top-level testbench and core and sram clocks whose rising edges
coincide. The lanes offer random reads and writes on a pool of addresses,
with every slot, half and a tenth of the slots used, and through a core reset
and an sram reset in mid-traffic. The testbench checks:

* that every response comes exactly ``SRAM_RT`` core cycles after its
  request and in no other cycle,
* the data of every read against a reference memory updated in slot order,
* that the crossing registers load only at sram edges midway between core
  edges,
* the SRAM model's setup, hold and contention checks,
* the smallest gap between the FPGA and SRAM drivers at each kind of
  turnaround, which must not be negative, over more than 100 turnarounds
  of each kind.

The data, round trip and crossing checks pass. Over 1,177 turnarounds of
each kind the testbench measures a smallest read-to-write gap of 1.7 ns and
a smallest write-to-read gap of -3.4 ns, as the budget predicts with equal
output delays and a 0.3 ns clock trace. The SRAM model reports contention
on every write followed by a read in the next slot, so the testbench fails.
