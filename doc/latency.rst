Deterministic latency
=====================

The latency of an event has two parts. Inside the core, the number of core
cycles from the moment its lane accepts the event to the moment the lane
issues its update is called L. L depends only on the event sequence and is
the same after every reset and every A/B failover. Around it lie the receive
and transmit paths, which are fixed except for queueing behind earlier
events and for the two clock-domain crossings. The crossings add a stated
uncertainty, and nothing else varies.

Acceptance and issue
--------------------

An event is accepted in the core cycle in which its lane takes it from its
input queue, the cycle in which the lane's ``accepted`` output is high. A
lane accepts events only in cycles where ``wheel_slot`` is high, so every
SRAM access of an event falls at the same offset from its acceptance, on
the same phase of the wheel, whatever the reset timing or the receive timing
was.

An update is issued in the core cycle in which its lane's ``upd_valid`` is
high (see :doc:`units`). L is the issue cycle minus the acceptance cycle.
:doc:`lane` gives L as a function of the event's own work, which the
reference model reports per event: the entries of each horizon before the
event, its removals by time, a forced-out entry and a window emptied at
once. Nothing else enters L, for these reasons.

* Each lane owns its wheel slots, so no lane waits for another.
* The SRAM round trip is a fixed ``SRAM_RT`` core cycles from the request
  on a wheel slot to the read data.
* The lane accepts an event only when the previous event's schedule leaves
  room for it, so the new event's slots, ops and forwarding run as in an
  idle lane.
* A snapshot reads the lane state only in read-port cycles that no event
  uses.
* The formatter never pushes back on a lane.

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
       decision, the four-cycle map look-up and the steering register, see
       :doc:`arbiter`
     - fixed
   * - queueing ahead of the lane
     - the arbiter's one decision every two core cycles behind the earlier
       records of the frame, and the lane's queue behind earlier events
     - depends on earlier events
   * - wait for the wheel slot
     - none or one core cycle
     - part of the uncertainty
   * - lane
     - L core cycles
     - fixed by the event sequence
   * - frame completion
     - from the issue of this update to the issue of the last update of its
       update frame, then the formatter's merge and its walk over the
       frame's slots (see :doc:`ethernet`)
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
uncertainty below unchanged. It can move the acceptance of an event to the
next wheel slot, but L stays the same.

Synchronizer uncertainty
------------------------

The pin-to-pin latency of an event varies by at most 48 ns between runs of
the same event sequence through the same frames at the pins, provided its
feed frame finds the record buffer empty, its lanes idle and the transmit
MAC idle. L itself never varies.

==========================  ========  =======================================
Crossing                    Bound     Cause
==========================  ========  =======================================
receive, rx to core         40 ns     synchronizer, then the wait for the
                                      next wheel slot
transmit, core to tx        8 ns      synchronizer into the tx clock
total                       48 ns
==========================  ========  =======================================

The receive clock comes from the PHY and follows the sender, while the core
clock comes from the board's oscillator. The two drift against each other,
so a frame can arrive at any phase of the core clock. The synchronizer alone
would place the record's arrival in the core on a 20 ns grid. Because the
lane then waits for the next wheel slot, the acceptance falls on the 40 ns
grid of the wheel, which contains the synchronizer's core cycle. The time
from the pin to the acceptance therefore spans exactly one wheel period.
The tx and core clocks come from one PLL with their edges aligned at the
VCO (see :doc:`clocks`), so in one build the transmit crossing will usually
take the same number of tx cycles every time. The bound still allows one tx
cycle, because the descriptor queue is built and checked as an asynchronous
crossing.

The bound holds only if nothing between the two synchronizers depends on the
cycle in which the last core reset ended. The wheel is never reset (see
:doc:`ring`). A unit between the two synchronizers that works on a fixed
cadence of several core cycles, such as the formatter's merge, must
therefore take its phase from ``wheel_slot`` or start the cadence when work
arrives. A cadence that restarts with the core reset would move the event
by a core cycle from one reset to the next.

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
