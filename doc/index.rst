lamongan-sws specification
==========================

lamongan-sws is a prototype of the sliding-window statistics subsystem of a
tick-to-trade ASIC, built on an LFE5U-85F (speed grade 7, CABGA554). It takes
the A and B copies of one event feed on two RGMII gigabit ports, merges them
into one stream in sequence order and keeps, for every instrument and each of
four time horizons, the count, the sums of volume and flow, and the mean and
M2 of price over a sliding window. For every event it sends one update on the
transmit side of port A. A USB FIFO bridge gives you a register bus for
configuration, instrument map, four-horizon snapshots, counters and trace.

An event passes these units in order:

#. RGMII receive MAC and unpacker of its port, which checks the frame and
   saturates the record,
#. record buffer of that port, which crosses into the core clock once the
   frame has passed its FCS,
#. A/B arbiter, which delivers each sequence number once,
#. instrument map, which gives the instrument index and its chosen horizon,
#. lane steering, which hands the event to the statistics lane in sequence
   order and groups the updates into frames,
#. statistics lane, which evicts, inserts and builds the update, with the
   instrument's ring held in external SRAM behind the ring controller,
#. update formatter and the transmit MAC of port A.

The statistics equal a bit-exact reference model after every event. The
number of core cycles from the acceptance of an event by its lane to the
issue of its update depends only on the event sequence, never on resets,
failovers or clock phases, so the ASIC team can predict silicon latency from
it.

The 24-byte update is not built yet, and :doc:`verification` lists what no
test covers for that reason.

Documents
---------

=================================  ===========================================
Document                           Contents
=================================  ===========================================
:doc:`formats`                     feed frame and record, saturation, ring
                                   entry, update and update frame
:doc:`statistics`                  window state, Welford steps on exact sums,
                                   update rounding and divider, event sequence
                                   and horizons
:doc:`units`                       module hierarchy and the interfaces between
                                   units
:doc:`interface`                   top-level ports, host command protocol,
                                   register map and the outcome of requests
                                   that meet
:doc:`arbiter`                     A/B arbiter, instrument map and steering
:doc:`lane`                        statistics lane, its state macros,
                                   pipeline, latency and throughput
:doc:`lane_schedule`               derivation of the bounded-work lane
                                   schedule, turnaround wheel, lag, exact
                                   mean and M2, deeper record buffers and
                                   arbiter decisions, which the RTL follows
:doc:`ethernet`                    receive MAC, record buffer, update
                                   formatter, transmit MAC and RGMII budgets
:doc:`ring`                        ring SRAM controller, wheel, round trip,
                                   crossing timing and SRAM interface budget
:doc:`host`                        USB FIFO bridge, host crossing, register
                                   file, counters and horizon apply
:doc:`clocks`                      PLL, clocks, every clock crossing and what
                                   a reset of each domain does
:doc:`pins`                        banks, clock inputs and the pin table
:doc:`floorplan`                   placement of the units on the device
:doc:`trace`                       trace capture, its entries, triggers and
                                   registers
:doc:`latency`                     deterministic latency, from the lane's L
                                   to the pin-to-pin latency
:doc:`budget`                      line rate, SRAM bandwidth, buffer depths,
                                   link capacity and device resources
:doc:`model`                       reference model, its scenarios and results
:doc:`verification`                testbenches, board models, checks and the
                                   continuous integration
:doc:`formal`                      Murphi models of the arbiter and the lane
                                   pipeline, and what they found
:doc:`design_review`               review findings on the architecture, their
                                   fixes and the tests that cover them
=================================  ===========================================
