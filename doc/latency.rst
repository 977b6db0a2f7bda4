Deterministic latency
=====================

The latency of an event has two parts. Inside the core, the number of core
cycles from the moment the statistics lane accepts the event to the moment
the lane issues its update is called L. L depends only on the event sequence
and is the same after every reset and every A/B failover. Around it lie the
receive and transmit paths, which are fixed except for queueing behind
earlier events and for the two clock-domain crossings. The crossings add a
stated uncertainty, and nothing else varies.

Acceptance and issue
--------------------

An event is accepted in the core cycle in which the lane takes it from its
input queue, the cycle in which the lane's ``accepted`` output is high. The
lane accepts an event on any core cycle once the previous event has ended,
and the event's SRAM wheel starts in the next cycle and belongs to it (see
:doc:`lane`). Every SRAM access of the event therefore falls at a fixed
offset from its acceptance, whatever the reset timing or the receive timing
was.

An update is issued in the core cycle in which the lane's ``upd_valid`` is
high (see :doc:`units`). L is the issue cycle minus the acceptance cycle:

    L = 1 + max(I_0, I_1, I_2, I_3) + 13

where ``I_h`` is the cycle, counted from cycle 0 of the event's first wheel,
in which horizon ``h`` issues its insertion. ``I_h`` follows from the
event's own work (the entries of each horizon before the event, its removals
by time and a forced-out entry) and from the number of wheels that the
credit allows, both of which the event sequence decides. :doc:`lane` gives
the schedule, and the reference model reports L per event. Every insertion
comes by cycle ``4w``, where ``w`` is the number of wheels of the event, so
``L <= 4w + 14``. The shortest L is 20 cycles, for an event whose windows
are all empty, and the longest event takes 403 wheels, so L is at most
1,626. Nothing else enters L, for these reasons.

* The wheel starts with the event, so no wheel phase enters L.
* The SRAM round trip is a fixed ``SRAM_RT`` core cycles from the request
  to the read data.
* The credit and the wheel count depend only on the events before, which
  the event sequence gives.
* A snapshot reads the lane state only in cycles in which no event is
  accepted.
* The formatter never pushes back on the lane.

The trace buffer stores the acceptance and issue cycle of every event it
records, so you can read L of each event from the board and compare it with
the model.

Pin-to-pin latency
------------------

The pin-to-pin latency of an event is measured from the rising edge of RXC
at which the port whose copy was delivered samples the low nibble of byte 0
of the event's record, to the rising edge of port A's TXC at which the PHY
samples the low nibble of byte 0 of the event's update. Both edges are at
the FPGA balls. The latency is the sum of the terms below, in the order in
which the event meets them. Record ``j`` counts from 0 in a feed frame of
``N`` records, and the update is number ``k`` from 0 in its update frame.

.. list-table::
   :header-rows: 1
   :widths: 28 42 30

   * - Term
     - Length
     - Kind
   * - store-and-forward
     - 32 (N - j) + 3 byte times of 8 ns, from byte 0 of the record to the
       last byte of the FCS
     - fixed by the frame
   * - receive path
     - 8 + j rx cycles from the RXC edge that samples the last FCS byte to
       the published pointer that covers record j, of which 6 to the commit
       of the frame (see :doc:`ethernet`)
     - fixed
   * - receive crossing
     - the two-flop synchronizer of the published Gray pointer
     - part of the uncertainty
   * - record read, arbiter, map and steering
     - the read of the record's two rows into the core-side queue, the
       decision, the five-cycle map look-up and the steering register, see
       :doc:`arbiter`
     - fixed
   * - queueing ahead of the lane
     - the arbiter's one delivery every two core cycles behind the earlier
       records of the frame, and the lane's queue behind earlier events
     - depends on earlier events
   * - lane
     - L core cycles
     - fixed by the event sequence
   * - frame completion
     - from the issue of this update to the issue of the last update of its
       update frame, then the formatter's merge, whose cadence starts with
       the update, and its walk over the frame's slots (see :doc:`ethernet`)
     - fixed by the event sequence
   * - transmit crossing
     - the Gray pointer synchronizer of the formatter's descriptor queue
     - part of the uncertainty
   * - queueing in the transmit MAC
     - the rest of the previous update frame on the wire
     - depends on earlier frames
   * - transmit path
     - from the descriptor to the first preamble nibble in tx cycles (see
       :doc:`ethernet`), then 8 + 42 + 16 k byte times of preamble, headers
       and earlier updates (24 k in the two-horizon format)
     - fixed

The receive MAC decides a frame's outcome one rx cycle after RX_DV falls,
so that its frame checks come from registers. This cycle is part of the 8 + j
above and adds 8 ns to every pin-to-pin latency. It is fixed and leaves the
uncertainty below unchanged.

Synchronizer uncertainty
------------------------

The pin-to-pin latency of an event varies by at most 28 ns between runs of
the same event sequence through the same frames at the pins, provided its
feed frame finds the record buffer empty, the lane idle and the transmit MAC
idle. L itself never varies.

==========================  ========  =======================================
Crossing                    Bound     Cause
==========================  ========  =======================================
receive, rx to core         20 ns     synchronizer
transmit, core to tx        8 ns      synchronizer into the tx clock
total                       28 ns
==========================  ========  =======================================

The receive clock comes from the PHY and follows the sender, while the core
clock comes from the board's oscillator. The two drift against each other,
so a frame can arrive at any phase of the core clock, and the synchronizer
places the record's arrival in the core on the 20 ns grid of the core clock.
From there to the acceptance every step takes a fixed number of cycles or
waits for earlier events. The arbiter delivers a record as soon as the
delivering port's view allows, so a copy that trails by less than the
arbiter's window, and its duplicates, never move it (see :doc:`arbiter`,
"Decisions"), and the lane accepts on any cycle. The tx and core clocks come
from one PLL with their edges aligned at the VCO (see :doc:`clocks`), so in
one build the transmit crossing will usually take the same number of tx
cycles every time. The bound still allows one tx cycle, because the
descriptor queue is built and checked as an asynchronous crossing.

The bound holds only if nothing between the two synchronizers depends on the
cycle in which the last core reset ended or on a free-running phase. Every
cadence there starts with its work. The wheel starts with the event, and the
formatter's merge, which takes an update every two cycles, starts when an
update is there to take (see :doc:`ethernet`, "Issue and merge"). A merge
on a free-running phase would store an update one cycle later on every
other issue cycle, and one that restarted with the core reset would move it
from one reset to the next.

The first record after a core reset is an exception. The decision that sets
``E`` waits until both ports' views are steady (:doc:`arbiter`), so the other
copy's first head can delay the first delivery by up to two core cycles.

The feed's timestamps come from the site's timing network, which
distributes a 125 MHz clock and time to its nodes (Development of a White
Rabbit Interface for Synchronous Data Acquisition and Timing Control,
section I). The prototype does not recover that clock, so the drift above is
real and every phase occurs in a long run. Links built for fixed latency
avoid elastic buffers whose fill level after a reset is unknown (Report on
the improvement of the WR Switch with increased transmission rate aimed at
10 Gbps, section 3). The record buffer is such a buffer, but it is empty when
the event arrives in the case above, so only its synchronizer adds
uncertainty.

Queueing adds to the latency of an event whose frame meets earlier work in
the design. Its length depends on the core cycles at which the earlier
frames arrived, each with its own crossing, and this page states no bound
for it.

Frame membership
----------------

Each feed frame produces one update frame, which holds the updates of the
feed frame's mapped events in sequence order. The steering closes the update
frame after the last delivered record of the feed frame, or earlier when a
gap shows that the end of the feed frame may have been lost (see
:doc:`arbiter` for the close rules). The transmit MAC starts the frame only
when every update in it has been issued. The membership of a frame is thus
set by the delivered sequence alone.

If the transmit MAC instead sent whatever updates were waiting when it fell
idle, an update that reached the tx clock one cycle after a frame had
started would go out in the next frame. Behind a frame of one padded update
that shifts it by 68 byte times (544 ns), far beyond the synchronizer
uncertainty. Waiting for the whole feed frame costs latency instead (the
frame completion term), but that cost is fixed by the event sequence.

Membership is fixed only if both copies of the feed put the same records in
the same frames. When the copies frame differently, a frame ends where the
delivering copy ends it, and which copy delivers a record depends on its
arrival time.
