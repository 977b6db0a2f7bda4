Units and their interfaces
==========================

The design is split into units that meet at the interfaces below. Types are
those of ``rtl/common/lsws_pkg.sv``. A valid/ready pair transfers on a cycle
where both are high. Every interface is in the clock domain named in its
heading, and each unit has its own synchronous active-high reset in that
domain.

Module hierarchy
----------------

===========================  ================================  ===============
Module                       Contains                          Clock
===========================  ================================  ===============
``lsws_top``                 everything, every pin             all
``lsws_clocks``              EHXPLLL, clock buffers            all
``lsws_resets``              reset synchronizers, soft resets  all
``rgmii_rx`` x2              IDDRX1F capture, MAC, unpacker    rx_a, rx_b
``record_buffer`` x2         dual-clock FIFO of 512 records    rx, core
``ab_arbiter``               A/B merge                         core
``instrument_map``           two-choice map                    core
``lane_steer``               steering, slot numbers, closes    core
``stats_lane``               the statistics lane               core
``ring_controller``          wheel, SRAM pins                  core, sram
``update_formatter``         merge, payload RAM, lap check     core, tx
``rgmii_tx``                 transmit MAC, ODDRX1F, TXC        tx, tx90
``host_bridge``              245 FIFO, command parser          host
``host_crossing``            request/acknowledge toggles       host, core
``register_file``            registers and counters            core
``trace_capture``            trace buffer, triggers            core
===========================  ================================  ===============

Record buffer to arbiter (core)
-------------------------------

One instance per port, ``p`` being ``a`` or ``b``.

==================  ===  =========  ==========================================
Signal              Dir  Type       Meaning
==================  ===  =========  ==========================================
``head_valid``      out  logic      a committed record is at the head
``head``            out  record_t   the head record
``next_valid``      out  logic      a second committed record is behind it
``next_seq``        out  [63:0]     its sequence number
``pop``             in   logic      remove the head (only while head_valid)
``clock_active``    out  logic      receive clock seen toggling, synchronized
``link_up``         out  logic      in-band link status, synchronized
``in_reset``        out  logic      the port's rx domain or buffer is in reset
==================  ===  =========  ==========================================

``head`` and ``next_seq`` are valid in the cycle after a pop at the latest, so
the arbiter may pop at most every other cycle. A record is visible only after
its frame has passed the FCS and every check.

Arbiter to map to steering (core)
---------------------------------

``ab_arbiter`` delivers ``record_t`` plus ``gap`` (sequence numbers were
skipped before this record) on a valid/ready pair. ``instrument_map`` looks the
ID up in a fixed number of cycles and passes the record on with ``found``,
``index`` and ``horizon``. ``lane_steer`` drops unmapped records, gives each
mapped record the next update slot (modulo 512, bit 8 the lap) and pushes it
to the lane's input queue. A full queue stalls the pipeline back to the
arbiter.

Steering to formatter (core)
----------------------------

==================  ===  =========  ==========================================
Signal              Dir  Type       Meaning
==================  ===  =========  ==========================================
``close_valid``     out  logic      an update frame is closed
``close_last``      out  slot_t     the 9-bit slot of its last update
``close_count``     out  [5:0]      its number of updates, 1 to 44
==================  ===  =========  ==========================================

A close is emitted after the last record of a feed frame that is delivered or
dropped as unmapped, when the frame has at least one mapped event.

Lane input (core)
-----------------

==================  ===  =========  ==========================================
Signal              Dir  Type       Meaning
==================  ===  =========  ==========================================
``in_valid``        in   logic      an event is offered to the lane's queue
``in_event``        in   event_t    the event
``in_ready``        out  logic      the queue has room
``accepted``        out  logic      the lane took an event from its queue
                                    this cycle (for trace and latency)
==================  ===  =========  ==========================================

Lane to ring controller (core)
------------------------------

==================  ===  ===========  ========================================
Signal              Dir  Type         Meaning
==================  ===  ===========  ========================================
``wheel_slot``      in   logic        high on the core cycles in which the
                                      controller takes requests, every other
                                      cycle
``sram_req_valid``  out  logic        a request, only while wheel_slot is high
``sram_req``        out  sram_req_t   write flag, address and write data
                                      (write data is ignored on reads)
``sram_rsp_valid``  in   logic        read data of the request made
                                      ``SRAM_RT`` core cycles earlier
``sram_rsp_data``   in   [71:0]       the read data
==================  ===  ===========  ========================================

Every lane sees the same ``wheel_slot``. It runs free from the configuration
power-on reset and is never touched by a core reset, so its phase is the same
after every soft reset. A lane accepts events only on a
cycle where ``wheel_slot`` is high, so every access of an event falls on the
same phase of the wheel after every reset and failover.

Lane to formatter (core)
------------------------

==================  ===  ============  =======================================
Signal              Dir  Type          Meaning
==================  ===  ============  =======================================
``upd_valid``       out  logic         the lane issues an update this cycle
``upd_slot``        out  slot_t        the event's 9-bit update slot
``upd_data``        out  [127:0]       the 16-byte update, byte 0 in [127:120]
==================  ===  ============  =======================================

An update counts as issued in the cycle ``upd_valid`` is high. The formatter
never pushes back. It discards an update whose slot its release pointer has
passed (:doc:`ethernet`, "Late updates").

Lane configuration (core)
-------------------------

==================  ===  ==============  =====================================
Signal              Dir  Type            Meaning
==================  ===  ==============  =====================================
``horizons``        in   [3:0][21:0]     horizons in force
``sweep``           in   logic           start the clearing sweep
``sweep_busy``      out  logic           the sweep runs, no event is accepted
==================  ===  ==============  =====================================

A core reset starts the same sweep. The sweep writes every state word of the
lane in 512 cycles. A lane samples ``horizons`` when its sweep starts, after
its accepted events have issued, so ``horizons`` must hold from the ``sweep``
pulse until ``sweep_busy`` falls. ``sweep_busy`` rises in the cycle after
``sweep``, and it is high during a reset and until the reset sweep ends.

Lane snapshot (core)
--------------------

==================  ===  ==============  =====================================
Signal              Dir  Type            Meaning
==================  ===  ==============  =====================================
``snap_valid``      in   logic           one-cycle request for the instrument
                                         at ``snap_index``
``snap_index``      in   index_t         instrument index, 11 bits
``snap_done``       out  logic           the holding register is complete
``snap_word_addr``  in   [5:0]           word address, the byte offset from
                                         0x0200 divided by four
``snap_word``       out  [31:0]          the word at the address presented two
                                         cycles earlier, zero while
                                         ``snap_done`` is low
==================  ===  ==============  =====================================

The register file drives ``snap_valid``, ``snap_index`` and
``snap_word_addr`` to the lane, and takes ``snap_done`` and ``snap_word``
from it. The rules are given in :doc:`lane` ("Snapshots").

Formatter to transmit MAC (tx)
------------------------------

``update_formatter`` writes updates into a dual-clock payload RAM at bits 7:0
of their slot, and when every update of a closed frame has been issued it
passes the frame's first slot (8 bits) and count to the tx domain through a
Gray-coded descriptor FIFO. ``rgmii_tx`` builds headers from the configuration, reads the payload
RAM and sends the frame. Frames are sent in the order they were closed.

Register bus (core)
-------------------

==================  ===  ========  ===========================================
Signal              Dir  Type      Meaning
==================  ===  ========  ===========================================
``reg_req``         in   logic     one-cycle request from the host crossing
``reg_write``       in   logic     write when high, read when low
``reg_addr``        in   [15:0]    byte address, 32-bit registers
``reg_wdata``       in   [31:0]    write data
``reg_ack``         out  logic     one-cycle completion
``reg_busy``        out  logic     with reg_ack: refused, the core is busy
``reg_rdata``       out  [31:0]    read data, with reg_ack
==================  ===  ========  ===========================================
