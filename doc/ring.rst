Ring SRAM controller
====================

The rings of all 2,048 instruments live in two 1M x 36 pipelined
no-bus-latency synchronous SRAMs placed side by side, so one 72-bit ring entry
sits at one 20-bit address. The lane presents up to two requests in each core
cycle, one per slot. The controller gives slot 0 of core cycle ``k`` the SRAM
cycle ``2k`` and slot 1 the SRAM cycle ``2k + 1``, and returns read data
exactly ``SRAM_RT`` = 6 core cycles after the request, slot for slot. Every
SRAM cycle without a request is a deselect, with ``sram_ce_n`` high. The
controller runs in two clock domains from one PLL: the core side at 50 MHz
and the SRAM side at 100 MHz, with rising edges that coincide every 20 ns.

Ports
-----

=================  ===  ==============  ==================================================
Port               Dir  Width           Meaning
=================  ===  ==============  ==================================================
``core_clk``       in   1               core clock, 50 MHz
``core_rst``       in   1               core reset, synchronous
``sram_clk``       in   1               sram clock, 100 MHz, rising edges on every core
                                        edge
``sram_rst``       in   1               sram reset, synchronous to ``sram_clk``
``req_valid``      in   2               a request in slot 0 and slot 1 of this core cycle
``req``            in   2 x sram_req_t  write flag, address and write data of each slot
``rsp_valid``      out  2               read data of the slot's request made 6 core
                                        cycles earlier
``rsp_data``       out  2 x 72          the read data of each slot
``sram_clk_out``   out  1               forwarded SRAM clock
``sram_we_n``      out  1               write enable of both SRAMs
``sram_ce_n``      out  1               chip enable of both SRAMs
``sram_addr``      out  20              address of both SRAMs
``sram_dq``        io   72              data of both SRAMs, bits 35:0 on the low part
=================  ===  ==============  ==================================================

Slots
-----

A write comes only in slot 0, and slot 1 of the same core cycle is then
idle, so the SRAM cycle after every write is a deselect. Slot 1 carries reads
only. The controller drops a request that breaks either rule, a slot-1
request beside a write or a write in slot 1, instead of risking two drivers
on the data bus. The drop is not a mode of operation: a simulation assertion
in the controller reports each one, and no response comes for a dropped
read. A read and a write of the same address act in slot order, because the
SRAMs forward a write to a read that follows it.

The lane's wheel of :doc:`lane_schedule` fills the slots as below. The
controller has no wheel of its own and treats every core cycle alike, so a
wheel can start on any core cycle.

===========  ===========  ======================================
Wheel cycle  SRAM cycles  Use
===========  ===========  ======================================
0            0, 1         two reads
1            2, 3         write or deselect, then deselect
2            4, 5         two reads
3            6, 7         two reads
===========  ===========  ======================================

Phase of the sram side
----------------------

Every register that crosses between the domains is loaded only at phase 0,
the sram edge midway between two core edges, so each crossing path has
10 ns. The sram side finds phase 0 from a toggle flip-flop in the core
domain, which is set at configuration, inverts on every core edge and is
never reset. The sram side samples it on the falling sram edge, 5 ns clear
of any core edge, and each step of the sampled toggle marks the sram edge
after next as phase 0.

The sram reset clears the phase. After it, nothing crosses until a second
step of the toggle has fallen where the first one predicts, which takes 30
to 40 ns from the release, depending on which sram edge releases it. A
request offered before then would be lost. The reset block holds the core
16 core cycles longer than the sram side, and a simulation assertion in the
controller flags any request offered too early.

Round trip
----------

The round trip is fixed by the pipeline below. Times are in ns from the core
edge that starts request cycle ``k``.

=====  ==========  ========================================================
Time   Clock edge  Step
=====  ==========  ========================================================
0      core        the lane presents up to two requests
20     core        the request register takes both slots
30     sram        phase 0: slot 0 moves to the address, chip enable, write
                   and write data registers, slot 1 to its own register
40     sram        slot 0 leaves the I/O registers, slot 1 moves to the
                   address and chip enable registers
45     sram fall   the SRAMs take slot 0, SRAM cycle ``2k`` (the forwarded
                   clock rises)
55     sram fall   the SRAMs take slot 1, SRAM cycle ``2k + 1``
60     sram        slot 0 write data leaves the I/O registers, output drivers
                   on for 10 ns
65     sram fall   data phase of slot 0: the SRAMs take write data, or the
                   input register takes read data on the falling edge
70     sram        slot 0 read word is presented
75     sram fall   data phase of slot 1
80     sram        slot 0 word is held, slot 1 word is presented
90     sram        phase 0: both words move to the response register
100    core        the core side takes both words
120    core        ``rsp_data`` holds them and ``rsp_valid`` rises, cycle
                   ``k + 6``
=====  ==========  ========================================================

The response register holds still for 20 ns around the core edge that takes
it. ``rsp_valid`` comes from a six-stage shift register of read flags in the
core domain, so it does not cross at all.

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
core rise to sram rise     10 ns   9.0 ns    request register into the address,
                                             chip enable, write and data
                                             registers
core rise to sram fall     5 ns    4.0 ns    phase toggle into its falling-edge
                                             sampler
sram rise to core rise     10 ns   9.0 ns    response register into the core
                                             side
=========================  ======  ========  =====================================

Hold across the crossing is safe by construction: the capturing register is
loaded at least 5 ns away from any change of its source. The check must
still see the 10 ns windows hold: a path that crossed on a coincident edge
would be caught only by the window figures above, never by nextpnr.

You can time the controller alone with ``make ring-alone``, which places
and routes it at a third above its clocks, with the core at 67 MHz and the
sram side at 133 MHz (static placer, seed 1). Its windows are then 7.5 ns
and 3.75 ns, less the 1 ns allowance. The wrapper ``flow/ring_alone.sv``
drives both slots from a shift chain and folds the responses into one pin.

==================  =========  ===========  ===================
Figure              Target     Seed 1       Seeds 2, 3, 4
==================  =========  ===========  ===================
core Fmax           67 MHz     148.4 MHz    156.1 to 188.8 MHz
sram Fmax           133 MHz    180.9 MHz    185.9 to 189.2 MHz
core to sram rise   6.5 ns     1.42 ns      1.43 to 1.57 ns
core to sram fall   2.75 ns    1.08 ns      0.90 to 1.06 ns
sram to core        6.5 ns     1.31 ns      1.29 to 1.33 ns
hold                none       none         none
LUT4, FF            2,200      92, 1,055
==================  =========  ===========  ===================

The FF count includes about 230 flip-flops of the wrapper, so the
controller takes about 830, besides the 95 output, 72 input and 72 enable
registers in the I/O logic of its pins.

Pins
----

===============  ===  =====  ==================================================
Pin              Dir  Width  I/O cell
===============  ===  =====  ==================================================
``sram_clk``     out  1      ODDRX1F with D0 = 0 and D1 = 1, so the SRAM clock
                             rises on the falling edge of the sram clock
``sram_addr``    out  20     ODDRX1F with D0 = D1, an output register
``sram_we_n``    out  1      ODDRX1F with D0 = D1
``sram_ce_n``    out  1      ODDRX1F with D0 = D1, on ball C22 of bank 1
``sram_dq``      io   72     ODDRX1F output register, FD1S3BX output-enable
                             register and IDDRX1F input register, all in the
                             pin's I/O logic
===============  ===  =====  ==================================================

``sram_ce_n`` drives the chip enable of both SRAMs. ADV/LD, OE, the byte
writes, CEN and ZZ are strapped on the board. Each data pin has its own
enable flip-flop, because an I/O register serves one pin only. The three
registers of a data pin share one reset input, so none of them is reset:
the enable starts at high impedance from configuration, and a reset lets a
write that the SRAMs have already taken finish its data phase instead of
writing a floating bus.

Resets
------

The sram reset stops every new access from the first sram edge that samples
it. ``sram_ce_n`` and ``sram_we_n`` are then high in every SRAM cycle, so
the SRAMs neither read nor write, and the address pins keep the last slot-1
address. A write that has already left the I/O registers completes its WE#
pulse and data phase. A request that the core side has registered but that
has not reached the SRAMs is dropped. The reset block raises the sram reset
one core cycle ahead of the core reset, so up to one core cycle of requests
is dropped this way. The sram side then finds its phase again as described
above.

The chip enable must stay high through the reset. Held low after a write
slot, it would turn the deselect into a read, and the SRAMs would drive the
bus against the write's data phase for 4.0 ns. From configuration, the chip
enable register holds a deselect, and the forwarded clock first rises half
an sram cycle after the first sram edge has loaded that deselect into the
pin, so the SRAMs see ``sram_ce_n`` high at every clock edge until the first
request.

A core reset clears the request register and the read flags, so no request
is taken and no response is raised from the first core edge that samples
it. Accesses that the sram side has already taken complete on the SRAMs,
writes included, and their read data is discarded. The sram side and the
phase toggle do not see the core reset.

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
SRAM setup, address, WE, CE, data      1.4 ns      min (a)
SRAM hold, address, WE, CE, data, tH   0.4 ns      min (a)
FPGA register to pad, tOUT             2.5 to      LVCMOS33, 8 mA, fast slew,
                                       4.0 ns      for data and for the
                                                   output enable (a)
tOUT spread between two SRAM pins      0.5 ns      same cell, same bank or
                                                   bank 1 beside it (a)
FPGA input register setup, hold        0.5, 1.0    at the pad (a)
                                       ns
Board trace, every SRAM net            0.3 ns      two nets differ by at most
                                       ± 0.1 ns    0.2 ns (a)
DELAYG tap                             25 ps       127 taps at most (a)
=====================================  ==========  ===========================

In a deselect the SRAMs neither read nor write. Outputs that drive the data
of the read before it turn off within tCHZ of the next clock edge, as after
a write.

Times below are in ns after the sram clock edge that launches the SRAM clock
edge in question (a falling edge, because the forwarded clock is inverted).
A signal reaches an SRAM ball tOUT plus its trace after the edge that
launches it. Because the SRAM clock leaves through the same kind of output
cell as the address, data and enables, tOUT cancels between them and only
the spread and the trace difference remain, 0.7 ns in all. A turnaround
compares the time one driver turns off at its own pin with the time the
other turns on at its own pin, and the flight time along the line is not
counted.

===========================================  ==================================  ========
Check                                        Arithmetic                          Margin
===========================================  ==================================  ========
address, WE, CE and write data setup         5 - 0.5 - 0.2 - 1.4                 2.9 ns
address, WE, CE and write data hold          5 - 0.5 - 0.2 - 0.4                 3.9 ns
read data setup at the falling edge          10 - 4.0 - 0.8 - 3.0 - 0.5          1.7 ns
read data hold                               2.5 + 0.4 + 1.3 - 1.0               3.2 ns
read then write, SRAM off before FPGA on     5 - 0.5 - 0.4 - 3.0                 1.1 ns
write then read, FPGA off before SRAM on     1.3 + 0.2 + 10 - 5 - 0.5            6.0 ns
===========================================  ==================================  ========

A read then write occurs when slot 1 of one core cycle reads and slot 0 of
the next writes, as in wheel cycles 0 and 1. A write is followed by a read
two SRAM cycles later at the earliest, when slot 0 of the next core cycle
reads, so the write-then-read row counts one deselect cycle (10 ns).

Why every write is followed by a deselect
-----------------------------------------

Without the deselect, a read in the SRAM cycle after a write makes the SRAMs
turn their outputs on tCLZ after the write's data phase, while the FPGA
drivers stay on for the rest of that cycle. The last row of the budget then
reads 1.3 + 0.2 - 5 - 0.5 = -4.0 ns, and the 72 data lines see two drivers
for up to 4.0 ns.

No timing of the output enable closes that turnaround at the assumed
figures. Let x be the time from the data-phase edge to the edge at which
the enable turns the FPGA driver off. The driver must be off before the
SRAMs turn on (x + 0.5 <= 1.3 + 0.2, so x <= 1.0 ns), and the write data
must stay on the ball for the SRAM hold time (x - 0.5 - 0.2 >= 0.4, so
x >= 1.1 ns). The window at the SRAM is tCLZ - tH = 0.9 ns wide, against
2 x 0.5 ns of spread plus the trace terms. One enable register keeps the
driver on for a whole 10 ns cycle, so the read-to-write margin falls by as
much as the write-to-read margin gains. The means that the ECP5 offers do
not help:

=================================  ==============================================
Means                              Result
=================================  ==============================================
DELAYG on the forwarded clock      Moves the SRAM edge later by up to 3.2 ns
(after its ODDRX1F)                only. It shares the overlap between the two
                                   turnarounds: at 102 taps (2.55 ns) each is
                                   -1.45 ns, and the read data must be taken on
                                   the next rising edge.
Enable on the falling edge, in     The enable register of a pin shares its clock,
the I/O cell                       and any inversion of it, with the output
                                   register of the pin, so the drive window
                                   keeps its 10 ns.
Falling-edge flip-flop in the      The tristate input is then driven through
fabric on the enable               the fabric. nextpnr 0.11.1 reports only the
                                   longest clock-to-pad delay, so the release
                                   edge has no lower bound for the hold
                                   condition.
Double-data-rate enable            In X1 mode the I/O logic has one tristate
                                   register. The tristate DDR cell (TSHX2DQA)
                                   works only with X2 gearing in a DQS group, on
                                   a 200 MHz edge clock, which the 500 MHz VCO
                                   cannot give.
Another PLL output                 A forwarded clock of its own phase needs a
                                   fifth output, and lsws_clocks uses all four
                                   EHXPLLL outputs.
=================================  ==============================================

The deselect moves the SRAMs' turn-on a whole cycle later and costs one
read slot per wheel and the ``sram_ce_n`` pin.

Bus ownership
-------------

The FPGA drives the data lines only in the data phase of a write, for the
10 ns around the SRAM edge that takes the data. The SRAMs drive them only in
the data phase of a read. The enable register of every data pin is loaded
from the write flag of the slot whose data phase comes next, so the FPGA
never enables its drivers in a slot that belongs to a read. Between the data
phase of a write and that of the next read lies at least the data phase of
the deselect, in which nobody drives.

Testbench
---------

``make ring-unit`` runs ``tb/sram/tb_ring_controller.sv`` with the SRAM
models of the top-level testbench and core and sram clocks whose rising
edges coincide. The clock, address, WE and chip enable reach the SRAM balls
0.3 ns after the pins, so output delays are equal. The stimulus follows the
lane's wheel: events of two to four wheels back to back, events with idle
gaps of one to seven core cycles, wheels with every read slot used and with
30% and 50% of them, and a write in wheel cycle 1 that reads the old word in
the slot before it or the new word in the first slot after the deselect.
Free patterns that keep only the slot rules, and a fill with a write in
every core cycle, follow. Four core resets and eight sram resets come in
mid-traffic, 5, 15, 25 and 35 ns after the core edge that registers a
write, so each meets the write before its launch, at its address or in its
data phase. Each sram reset comes one core cycle ahead of the core reset,
and is released after a sram edge that coincides with a core edge and
after one midway between them. A request is offered in the first core
cycle after each core reset. The testbench checks:

* that every response comes exactly ``SRAM_RT`` core cycles after its
  request, in its slot and in no other cycle,
* the data of every read against a reference memory updated in slot order,
* every SRAM cycle at the balls against the requests: chip enable low
  exactly in request slots, with their WE and address, a deselect after
  every write, and a deselect in every cycle launched during an sram reset,
* that the crossing registers load only at sram edges midway between core
  edges, and that the sram side finds its phase within 60 ns of an sram
  reset,
* the SRAM models' setup, hold and chip enable checks, and their
  contention check, which fails the run,
* the smallest gap between the FPGA and SRAM drivers at each kind of
  turnaround, which must not be negative, over more than 100 turnarounds
  of each kind.

All checks pass (18,987). The run makes 3,582 wheels in 1,312 events, with
1,461 writes followed by a read two SRAM cycles later and 1,450 reads
followed by a write. Of 39,218 SRAM cycles at the balls, 18,257 are
deselects. The smallest read-to-write gap is 1.7 ns and the smallest
write-to-read gap 6.6 ns, as the budget gives with equal output delays and
a 0.3 ns clock trace. The eight sram resets drop 24 registered requests, and
the sram side finds its phase 29 ns (release after a midway edge) or 39 ns
(after a coincident edge) after the release.

``make ring-plant`` runs the same testbench on four faulty copies and fails
unless each is caught by the named check:

==============================================  ==========================================
Fault                                           Caught by
==============================================  ==========================================
chip enable held low through an sram reset      SRAM model contention at the reset after
                                                a write, and the reset and slot checks at
                                                the balls
a read in the SRAM cycle after a write          SRAM model contention, and the deselect
                                                check at the balls
crossing registers loaded before the phase      load timing check after an sram reset
is seen                                         released after a coincident edge
a slot-1 read beside a write, in the stimulus   the controller's assertion
==============================================  ==========================================

Not run: board delays other than equal ones, the worst-case output spread
of the budget, and a four-state run, because Icarus cannot compile the
testbench's associative arrays of structures. The top-level testbenches
with the lane on the two slots are not run here.
