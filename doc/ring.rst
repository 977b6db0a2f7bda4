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

=====================================  ========  =============================
Figure                                 Value     Source
=====================================  ========  =============================
SRAM clock to data valid, tCO          3.0 ns    max (a)
SRAM data hold after clock, tDOH       1.3 ns    min (a)
SRAM clock to output on, tCLZ          1.3 ns    min (a)
SRAM clock to output off, tCHZ         3.0 ns    max (a)
SRAM setup, address, WE, data          1.4 ns    min (a)
SRAM hold, address, WE, data           0.4 ns    min (a)
FPGA register to pad, tOUT             2.5 to    LVCMOS33, 8 mA, fast slew (a)
                                       4.0 ns
tOUT spread between two SRAM pins      0.5 ns    same cell, same bank (a)
FPGA input register setup, hold        0.5, 1.0  at the pad (a)
                                       ns
Board trace, every SRAM net            0.3 ns    matched to 0.1 ns (a)
=====================================  ========  =============================

The SRAM clock leaves through the same kind of output cell as the address
and data, so the output delay cancels between them and only the spread and
the trace mismatch remain.

=========================================  ==========================  ========
Check                                      Arithmetic                  Margin
=========================================  ==========================  ========
address, WE and write data setup           5 - 0.5 - 0.2 - 1.4         2.9 ns
address, WE and write data hold            5 - 0.5 - 0.2 - 0.4         3.9 ns
read data setup at the falling edge        10 - 4.0 - 0.6 - 3.0 - 0.5  1.9 ns
read data hold                             2.5 + 0.6 + 1.3 - 1.0       3.4 ns
read then write, SRAM off before FPGA on   5 - 0.5 - 0.6 - 3.0         0.9 ns
write then read, FPGA off before SRAM on   1.3 + 0.3 - 5 - 0.5         -3.9 ns
=========================================  ==========================  ========

The last row fails. After a write, the FPGA keeps driving the bus until the
rising edge that follows the data phase, 5 ns after the SRAM edge, while an
SRAM read in the next slot turns its outputs on 1.3 ns after that same edge.
Every write that is followed by a read in the next slot (for example lane 0
writes and lane 1 reads in one wheel) drives the 72 data lines against the
SRAMs for up to 3.9 ns. The testbench SRAM model, which turns on at tCO
rather than tCLZ, reports it as bus contention.

The cause is the output enable. It can change only on a rising edge,
because the ECP5 I/O logic has no double-data-rate register for it in X1
mode, so the FPGA drives for whole 10 ns cycles. A contention-free
turnaround in both directions needs the drive to start at least tCHZ after
one SRAM edge and to end within tCLZ of the next: a window of
10 - 3.0 + 1.3 = 8.3 ns, shorter than one cycle. No choice of forwarded
clock phase meets both turnarounds with one enable register, and the wheel
has no spare cycle for a turnaround slot. The wheel, the SRAM part or the
I/O clocking must change to close this.

The overlap can be shared between the two turnarounds by moving the SRAM
edge later. A DELAYG of about 2.9 ns on the forwarded clock (packed with its
ODDRX1F, which nextpnr accepts) puts the SRAM edge 7.9 ns after the rising
edge that switches the drivers, which leaves about 0.9 ns of overlap on
each side at the figures above, and moves the read capture to the rising
edge. It reduces the contention but does not remove it, so it is not built.

A wheel with turnaround cycles removes it. Twelve SRAM cycles per six core
cycles hold two read slots per lane, one turnaround, two write slots shared
by the lanes in turn, and a second turnaround. A lane then has 16.7 million
reads and 4.17 million writes a second, against the 14.9 million and 3.73
million that one lane needs when one instrument carries the full line
(89% of each). That changes the lane's slot rules and its latency formula,
so it is a change of the architecture and is not built.

Read-to-write, by contrast, passes: the SRAM turns its outputs off by 3.0 ns
after its edge, and the FPGA turns on 5 ns after it.

Bus ownership
-------------

In every 10 ns slot exactly one party is meant to drive the data lines: the
SRAMs in the slot before the data phase of a read, the FPGA in the slot
around the data phase of a write. The enable register of every data pin is
loaded from the write flag of the slot whose data phase comes next, so the
FPGA never enables its drivers in a slot that belongs to a read. The slots
meet at their edges only, where the overlap of the last budget row arises.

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
* the SRAM model's setup, hold and contention checks.

The data, round trip and crossing checks pass. The SRAM model reports
contention on every write followed by a read in the next slot, as the
budget above predicts, so the testbench fails.
