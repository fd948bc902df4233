=====================================
Aspidiske-TM Interface and Registers
=====================================

.. contents::
   :local:
   :depth: 1

1 Overview
==========

Aspidiske-TM takes 256-bit cells from the packet broker's fabric on one
valid/ready interface, queues them in a shared buffer of 2,048 cells, and
sends them out as frames on four AXI4-Stream masters, one per tool port.
Software configures it over APB4. Every port and register is described
below, with the outcome wherever two requests meet on one address or
resource in the same cycle.

Sizes depend on ``QUEUES_PER_PORT`` in ``aspidiske_pkg`` (Q below). The
delivered design sets Q = 8, so there are 32 queues. Queue ``n`` belongs to
tool port ``n / Q`` and is local queue ``n % Q`` there. Q must be 4, 8 or 16.

2 Ports
=======

2.1 Clocks, resets and test
---------------------------

The clock, reset and test ports are listed in the table below. Resets are
asserted asynchronously and released through a synchronizer inside the
block.

=================== ===== ========= ==================================================
Port                Dir   Width     Description
=================== ===== ========= ==================================================
``core_clk``        in    1         Core clock, 1.125 GHz (888.8 ps) or 1.2 GHz (833.3 ps) by grade
``core_rst_n``      in    1         Core reset, active low
``apb_clk``         in    1         APB clock, 100 MHz
``apb_rst_n``       in    1         APB bridge reset, active low
``tool_clk0..3``    in    1         Tool port p clock, 390.625 MHz, from the MAC
``tool_rst_n0..3``  in    1         Tool port p reset, active low
``scan_mode``       in    1         1 in scan test; holds synchronized resets inactive
``scan_en``         in    1         1 during scan shift
``scan_in``         in    10        Scan chain inputs
``scan_out``        out   10        Scan chain outputs
=================== ===== ========= ==================================================

The scan chains are assigned as follows. Chains are stitched in the layout,
so in RTL ``scan_out`` is driven low.

===== ====================================
Bit   Chain
===== ====================================
0     top level, ``core_clk``
1     top level, ``apb_clk``
2+2p  tool port p partition, ``core_clk``
3+2p  tool port p partition, ``tool_clk``
===== ====================================

2.2 Ingress
-----------

The ingress ports are on ``core_clk``. A cell is transferred on a rising
edge where ``ing_valid`` and ``ing_ready`` are both high.

=================== ===== ========= ==================================================
Port                Dir   Width     Description
=================== ===== ========= ==================================================
``ing_valid``       in    1         Cell present
``ing_ready``       out   1         Cell accepted when high
``ing_data``        in    256       Cell bytes, byte i in bits [8i+7:8i]
``ing_sop``         in    1         First cell of a packet
``ing_eop``         in    1         Last cell of a packet
``ing_bytes``       in    6         Valid bytes in the cell, 1 to 32, from byte 0
``ing_queue``       in    2+log2 Q  Destination queue (5 bits at Q = 8)
``ing_hash``        in    10        Flow hash, indexes the flow drop table
=================== ===== ========= ==================================================

``ing_ready`` is low while the core domain is in reset and until the free
lists are ready after it. It falls in the same instant as ``core_rst_n``,
so no transfer completes on the reset's first edge, and stays low after a
pulse of any width. It rises after the seventh ``core_clk`` edge after
``core_rst_n`` rises, so the first cell is taken on the eighth. At every
other time it is high: the ingress never applies back-pressure, and a cell
that cannot be stored is dropped and counted.

A packet is the run of cells from its first cell to the cell with
``ing_eop``. Packets are not interleaved. The first cell after reset or
after a cell with ``ing_eop`` is the first cell of the next packet, and
``ing_queue`` and ``ing_hash`` are taken from it alone. ``ing_sop`` must be
high on exactly that cell; the block does not use it otherwise, and a
simulation assertion fails when it disagrees with the framing.
``ing_bytes`` must be 32 on every cell except a packet's last. A value of 0
is taken as 32.

2.3 Tool ports
--------------

Each tool port p has one AXI4-Stream master on ``tool_clkp``. The prefix is
``tx0_`` to ``tx3_``.

=================== ===== ========= ==================================================
Port                Dir   Width     Description
=================== ===== ========= ==================================================
``txp_tdata``       out   64        Frame bytes, byte i of the beat in bits [8i+7:8i]
``txp_tkeep``       out   8         Valid bytes of the beat
``txp_tlast``       out   1         Last beat of a frame
``txp_tuser``       out   1         With ``tlast``: the frame is truncated or cut
``txp_tvalid``      out   1         Beat present
``txp_tready``      in    1         Beat accepted when high
=================== ===== ========= ==================================================

A frame carries the packet's cells in order, each cell as four beats, or as
ceil(bytes / 8) beats for a packet's last cell, whose last beat has the low
``bytes mod 8`` lanes of ``tkeep`` set (all eight when that is 0). Every
other beat has ``tkeep`` = 0xFF. Once ``tvalid`` is high it stays high, with
the beat unchanged, until ``tready`` is high on a rising edge, except that a
tool reset forces it low at once and keeps it low until the first beat of
the restart (section 6).

A packet that was cut at the maximum length (section 4.2) ends with
``tlast`` and ``tuser`` both high on its last beat. A frame that a core
reset interrupts is closed by one extra beat with ``tkeep`` = 0x00,
``tlast`` = 1 and ``tuser`` = 1. The tool side takes words from its FIFO up
to the second or third ``tool_clkp`` edge after ``core_rst_n`` falls, so up
to three more beats can come first, and they can begin a frame that was
waiting in the FIFO.

2.4 APB4 slave
--------------

The APB4 slave is on ``apb_clk``.

=================== ===== ========= ==================================================
Port                Dir   Width     Description
=================== ===== ========= ==================================================
``apb_psel``        in    1         Select
``apb_penable``     in    1         Access phase
``apb_pwrite``      in    1         Write when high
``apb_paddr``       in    16        Byte address; bits [1:0] are ignored
``apb_pwdata``      in    32        Write data
``apb_pstrb``       in    4         Byte strobes of a write
``apb_pprot``       in    3         Ignored
``apb_prdata``      out   32        Read data, valid with ``pready``
``apb_pready``      out   1         Access ends on this edge
``apb_pslverr``     out   1         With ``pready``: the access failed
=================== ===== ========= ==================================================

Every access takes at least three and at most 12 ``apb_clk`` cycles in the
access phase, because it crosses into the core domain and back. An access
to an address that holds no register ends with ``pslverr`` and read data 0.
An access while the core domain is in reset ends with ``pslverr``, read data
0 and no effect. The bridge sees a core reset on the third ``apb_clk`` edge
after ``core_rst_n`` falls, or the fourth when the fall lies in the capture
window of the first, so an access that ends by that edge can still end with
the core side's answer, and later ones end with ``pslverr``. An access that
starts in the first four ``apb_clk`` cycles after ``core_rst_n`` rises ends
with ``pslverr`` and no effect, and later ones are taken. Writes to
read-only registers and reserved bits are ignored without an error. Byte
strobes apply to every writable register.

3 Registers
===========

3.1 Address map
---------------

The APB address space is divided into five blocks of 4 KB, listed below.

================= ============================
``paddr[15:12]``  Block
================= ============================
0                 Top level (section 3.2)
1 to 4            Tool port 0 to 3 (section 3.3)
5 to 15           Unmapped
================= ============================

Every register is reset by the core reset alone. Access types are RW
(read and write), RO (read only) and RC (read only, with a side effect
stated in the table).

3.2 Top-level registers
-----------------------

The top-level registers are listed below, with offsets within the block.

============= ================ ==== ============ ===================================================
Offset        Name             Type Reset        Fields
============= ================ ==== ============ ===================================================
0x000         ``ID``           RO   0x41535031   Block identifier
0x004         ``CONTROL``      RW   0x00000001   [0] ``FLOW_ENABLE``: flow drop table in use
                                                 [1] ``FLOW_CLEAR``: write 1 to clear every flow flag; reads 0
0x008         ``STATUS``       RO   0x00000000   [11:0] ``FREE_CELLS``; [16] ``READY``: free lists ready
0x00C         ``MAX_CELLS``    RW   282          [11:0] maximum packet length in cells, 1 to 1,792
0x010         ``RESUME_MARK``  RW   64           [11:0] queue length below which a flow's flag clears
0x014         ``ADMIT_DROPS``  RO   0            [31:0] packets dropped at admission, wraps
0x018         ``MIN_FREE``     RC   2048         [11:0] lowest free-cell count since the last read;
                                                 added in release 1.1 (section 3.4)
0x100 + 4n    ``QUEUE_CFG``    RW   0            [3:0] ``EXPONENT`` e of queue n, two's complement
0x200 + 4n    ``QUEUE_LEN``    RO   0            [11:0] admitted cells of queue n not yet dequeued
============= ================ ==== ============ ===================================================

``MAX_CELLS`` values of 0 are taken as 1, and values above 1,792 admit no
packet, because the reserve can then never be met. ``FLOW_CLEAR`` clears
every flag on the edge after the write reaches the core side. A lookup in
the cycle before that edge sees the flags as they were, and a flag write on
that edge is lost, because the clear wins. The two packets looked up in
the cycles just before that edge write their flags after it, so a flow
that they drop stays flagged.

3.3 Tool port registers
-----------------------

Each tool port block holds the registers below. Rates are in bytes per core
cycle with eight fraction bits, bursts and quanta in bytes.

============= ================== ==== ========== ====================================================
Offset        Name               Type Reset      Fields
============= ================== ==== ========== ====================================================
0x000         ``PORT_CONTROL``   RW   0          [0] ``PORT_SHAPE``: port shaper in use
                                                 [1] ``QUEUE_SHAPE``: queue shapers in use
0x004         ``PORT_STATUS``    RO   --         [0] ``TOOL_READY``: tool side out of reset and aligned
                                                 [2:1] open packet requests
0x008         ``PORT_RATE``      RW   0x0300     [15:0] port shaper rate
0x00C         ``PORT_BURST``     RW   0x4000     [15:0] port shaper bucket size
0x100 + 16i   ``Q_QUANTUM``      RW   9216       [15:0] DRR quantum of local queue i
0x104 + 16i   ``Q_RATE``         RW   0x0300     [15:0] shaper rate of local queue i
0x108 + 16i   ``Q_BURST``        RW   0x4000     [15:0] shaper bucket size of local queue i
0x10C + 16i   ``Q_PENDING``      RO   0          [11:0] cells notified and not yet arrived at the port
                                                 [27:16] packets started and not yet requested
0x400 + 32i   ``TX_PACKETS``     RO   0          [31:0] frames whose last beat was accepted, wraps
0x404 + 32i   ``TX_BYTES_LO``    RC   0          [31:0] bytes of accepted cells, bits [31:0];
                                                 captures bits [47:32] for ``TX_BYTES_HI``
0x408 + 32i   ``TX_BYTES_HI``    RO   0          [15:0] bits [47:32] captured by the last ``TX_BYTES_LO`` read
0x40C + 32i   ``DROP_PACKETS``   RO   0          [31:0] packets dropped, wraps
0x410 + 32i   ``DROP_BYTES_LO``  RC   0          [31:0] dropped bytes, bits [31:0]; captures [47:32]
0x414 + 32i   ``DROP_BYTES_HI``  RO   0          [15:0] bits [47:32] captured by the last ``DROP_BYTES_LO`` read
============= ================== ==== ========== ====================================================

Offsets from 0x100 + 16Q up to 0x3FF and from 0x400 + 32Q up are unmapped.
One holding register per port serves ``TX_BYTES_HI`` of every queue, and
one serves ``DROP_BYTES_HI``. Each returns bits [47:32] captured by the
last read of the matching LO word of any queue. The counter words at
0x418 + 32i and 0x41C + 32i are unmapped.

A rate of R bytes per cycle is 8R times the core clock in Gb/s, so one
register value shapes 6.7% faster on the 1.2 GHz grade, as listed below.

================ ============== ================= ===============
Register value   Bytes a cycle  1.125 GHz grade   1.2 GHz grade
================ ============== ================= ===============
0x0100           1.0            9.0 Gb/s          9.6 Gb/s
0x029A           2.602          23.4 Gb/s         25.0 Gb/s
0x02C7           2.777          25.0 Gb/s         26.7 Gb/s
0x0300 (reset)   3.0            27.0 Gb/s         28.8 Gb/s
================ ============== ================= ===============

A rate in Gb/s is programmed as its value times 256 divided by 9 on the
1.125 GHz grade and by 9.6 on the 1.2 GHz grade, rounded down. A port
held to its tool's 25 Gb/s takes 0x02C7 on the 1.125 GHz grade and
0x029A on the 1.2 GHz grade. On the faster part the 1.125 GHz value
allows 26.7 Gb/s, so the port runs at its tool's 25 Gb/s unshaped.

3.4 Free-cell low watermark (release 1.1)
-----------------------------------------

``MIN_FREE`` is added in release 1.1, as a change to the routed top, and
is part of the RTL from release 2.0 on, with the same behaviour. On
release 1.0 offset 0x018 holds no register, so a read there ends with
``pslverr`` and read data 0; on release 1.1 and later it ends without
``pslverr``. Software tells release 1.0 from the later ones so.

The register watches ``STATUS.FREE_CELLS`` as the core side holds it, one
value a ``core_clk`` cycle. A read of ``MIN_FREE`` that the core side takes
in cycle t returns the lowest count of the cycles from the start of its
watch up to cycle t - 1, and starts a new watch at cycle t, from the count
of cycle t. Every cycle's count therefore falls in exactly one watch, so no
low is lost or returned twice, except where an APB reset discards a
response, as stated below:

* From the core reset until the free lists are ready, the register holds
  2,048, the count of an empty buffer. The count holds 2,048 until the free
  lists are ready, and no cell is taken before then, so the first watch
  after a core reset gives the lowest count since the free lists became
  ready.
* A read in the cycle in which the count reaches a new low does not return
  that low; the new watch starts from it, so the next read returns it (or a
  lower count). The low is kept, not returned, on that read.
* Back-to-back reads: each returns the lowest count between the two reads'
  core-side cycles. The bridge has one access in flight at a time, so a
  watch is never empty. A read with no change of count since the last
  returns the count of the last read's cycle.
* A write to ``MIN_FREE`` is ignored without an error and does not start a
  new watch. Byte address bits [1:0] are ignored, so a read of 0x019 to
  0x01B is a read of ``MIN_FREE``. Offset 0x018 of a tool port block is
  unmapped, and a read there leaves the watch alone.
* ``core_rst_n`` low with ``scan_mode`` low sets the register to 2,048 on
  the next ``core_clk`` edge, with every other register. A read in flight
  when the core reset asserts ends with ``pslverr`` and no effect, unless
  it ends early enough to carry the core side's answer (section 2.4). An
  access that starts in the first four ``apb_clk`` cycles after
  ``core_rst_n`` rises ends with ``pslverr`` and no effect, because the APB side has not yet seen the core domain
  leave reset, so the watch runs on; the first read that the core side
  takes after a core reset returns the lowest count since the free lists
  became ready.
* ``apb_rst_n`` does not reach the register. A ``MIN_FREE`` read that the
  bridge has sent to the core side when ``apb_rst_n`` asserts is taken
  there, whether or not it already has been: its watch ends, a new one
  starts, and its response is discarded, so its low is lost to software.
  An access that starts in the first ``apb_clk`` cycle after ``apb_rst_n``
  rises waits until the discarded one has been answered on the core side,
  and is then taken normally: a ``MIN_FREE`` read returns the lowest count
  since the discarded read's core-side cycle.
* A master that holds ``apb_psel`` through an APB reset has its access
  taken again after the reset, as section 2.4 allows. For ``MIN_FREE`` the
  first take's low is then lost, and the second take returns the lowest
  count since the first and ends without ``pslverr``. The RC counters of
  section 3.3 behave alike. Masters that are reset with ``apb_rst_n`` see
  no such case.
* A response is discarded only when ``apb_rst_n`` is low at a rising
  ``apb_clk`` edge. A pulse that starts and ends between two edges while
  ``apb_pready`` is high only drops ``apb_pready`` for its width, and the
  access then completes with its data. Hold ``apb_rst_n`` low for at least
  one ``apb_clk`` period.
* Scan shift loads the register from the chain like any other. With
  ``scan_mode`` high the synchronized core reset is held inactive, so the
  register keeps what was shifted in until a core reset with ``scan_mode``
  low.

The register compares every cycle's count, so it sees every low however
fast the count moves.

4 Operation
===========

4.1 Admission
-------------

The admission decision is made on a packet's first cell and holds for the
whole packet. Let ``len`` be the queue's ``QUEUE_LEN``, ``free`` the free
cell count, ``e`` the queue's exponent and ``flag`` the flow flag at
``ing_hash``. The threshold is ``free`` shifted left by e, or right by -e
when e is negative. The packet is kept when all three hold:

* ``flag`` is clear, or ``len`` < ``RESUME_MARK`` (the flag is then cleared);
* ``len`` < threshold;
* ``free`` >= ``MAX_CELLS`` + 256.

A dropped packet sets its flow flag, counts one packet in its queue's
``DROP_PACKETS`` and every byte in ``DROP_BYTES``, and adds one to
``ADMIT_DROPS``. With ``FLOW_ENABLE`` low the flag is neither read nor
written. ``MAX_CELLS`` is sampled with the first cell's decision and used
for that packet's reserve check and truncation alike, so a later write
affects only later packets.

4.2 Truncation
--------------

A kept packet longer than its sampled ``MAX_CELLS`` is cut: cell number
``MAX_CELLS`` is stored with end of packet and truncation set, so that the
frame ends there with ``tlast`` and ``tuser``. The remaining cells up to
the real end are dropped, their bytes are counted in ``DROP_BYTES`` (no
packet is counted), and the flow flag is set.

4.3 Scheduling and shaping
--------------------------

Each tool port serves its queues by deficit round robin over whole packets.
The port requests a queue's head packet only while that queue has a packet
started and not yet requested, so a request never waits for a packet that
does not exist. With ``QUEUE_SHAPE`` set, a queue is requested only while
its bucket is not negative; with ``PORT_SHAPE`` set, the port requests
nothing while its bucket is negative. Buckets gain their rate each core
cycle up to their size and lose each served cell's bytes. A bucket is held
at its size while its shaper is not in use, so it starts full, and a
bucket above a newly written size is cut to it on the next cycle. A rate
is reached only with a bucket of at least 32 bytes. A rate of 0 closes its
shaper.

The DRR deficit gains the quantum when the round reaches the queue and
loses each served cell's bytes. It is cleared when the round leaves its
queue empty, and when its queue has the turn with no packet while no
request of the port is open, so a queue that empties keeps no credit for
its next packets. A quantum of 0 stops its queue. The scheduler gains
about one quantum a core cycle, so a quantum below 4 bytes lowers the
port's rate below its tool's.

4.4 Counters
------------

``TX_PACKETS`` counts a frame when its last beat is accepted. ``TX_BYTES``
counts a cell's bytes when the cell's last beat is accepted. A frame that a
tool reset removes from the port, or cuts, counts one ``DROP_PACKETS``, and
the bytes of its cells not wholly accepted count in ``DROP_BYTES``.
Acceptance reaches the counters through the crossing FIFO's read pointer,
so a cell whose last beat is accepted within three core cycles before a
tool reset asserts can be counted as dropped instead of transmitted, with
its frame when it is the frame's last cell. A core reset clears every
counter, and a cell or frame whose last beat was accepted before
``core_rst_n`` fell is not counted after the reset, also when the pulse
spans no ``core_clk`` edge. A counter read in the cycle of an update
returns the value from before that update.

``txp_tuser`` is 0 on every beat without ``txp_tlast``.

5 Collisions and ordering
=========================

The outcome of requests that meet on one address or resource is given in
the table below.

=========================================== ==========================================================
Case                                        Outcome
=========================================== ==========================================================
Enqueue and dequeue of one queue in a cycle Both take effect. A cell enqueued behind the cell being
                                            dequeued becomes the next head, and the queue's length is
                                            unchanged.
Two packets of one hash back to back        The second sees the flag written by the first, dropped or
                                            kept, even when their first cells are adjacent.
Two entries of one link word                A write waits in a one-word buffer while its word is read,
                                            and reads of a buffered entry return the buffered value.
                                            Both requests complete in their own cycle.
Bank write and bank read                    The write goes to another bank, chosen against the read on
                                            the same edge, so neither waits.
Free-list pop and push                      One push and one pop a cycle; a cell is pushed only after
                                            its bank read.
Counter read during an update               The read returns the value before the update.
``MIN_FREE`` read on the cycle of a new low The low is not returned; the next watch starts from it
                                            (section 3.4).
Register write and a packet's first cell    A ``MAX_CELLS``, ``RESUME_MARK`` or ``QUEUE_CFG`` write
                                            applies from the cycle after the core side takes it. Which
                                            packet sees it first is free.
Two tool ports' requests                    Served round robin across ports, one cell a cycle.
=========================================== ==========================================================

6 Resets
========

Each clock domain can be reset alone. The effect of each reset is given in
the table below, and no port accepts a transfer while the logic behind it
is in reset.

============================ =================================================================
Reset                        Effect
============================ =================================================================
``core_rst_n``               Clears every queue, the buffer's free lists, the flow table,
                             every register and counter, and the core side of each port.
                             ``ing_ready`` falls at once and rises when the free lists are
                             ready. Each tool side stops taking words from its FIFO on the
                             second or third ``tool_clkP`` edge after the fall, completes
                             the beats taken, closes a frame in progress with a beat of
                             ``tkeep`` = 0, ``tlast`` and ``tuser``, answers the
                             realignment only after that beat is accepted, discards the
                             rest of its FIFO and waits for the core side before sending
                             again.
``apb_rst_n``                Clears the APB bridge alone. ``apb_pready`` falls at once. A
                             core-side access in flight completes and its response is
                             discarded. The bridge sees the reset one or two ``apb_clk``
                             edges late, so an access that starts on those edges is sent
                             to the core side too, and its response is discarded.
``tool_rst_nP``              Clears both sides of port p's crossing FIFO. ``txp_tvalid``
                             falls at once. Frames in the FIFO, and the frame in progress,
                             count as dropped. The rest of a packet being served is
                             dequeued and discarded. The port's input buffer discards
                             cells up to the next packet start that it has not begun to
                             write into the FIFO, and holds that cell while the reset
                             lasts. Packets of requests open at the reset are sent after
                             the restart, and no new packet is requested until the tool
                             side is ready. Other ports are not affected.
============================ =================================================================

A pulse of any width on ``core_rst_n`` resets the core domain as above.
After any reset ends, the first transfer is accepted normally: a cell in
the first cycle that ``ing_ready`` is high, an APB access starting in the
first ``apb_clk`` cycle after ``apb_rst_n`` rises, and a beat in the first
cycle that ``txp_tvalid`` is high.

A port sends nothing after ``tool_rst_nP`` rises until its crossing FIFO
has been realigned. The tool side leaves its own reset on the second
``tool_clkP`` edge after the rise, but it stays parked until it samples the
core side's realignment request withdrawn, so the first beat follows the
rise by the sequence of edges below, each counted from the event in the row
above. With a packet waiting in one of the port's queues, the port's
shapers open, ``txp_tready`` high and no other port requesting, the first
beat is accepted on the edge of the last row, and ``txp_tvalid`` is low on
every ``tool_clkP`` edge before it. A pulse of any width on ``tool_rst_nP``
restarts the port in the same way.

================================================ ===================================================
Event                                            Edge
================================================ ===================================================
Core side withdraws the realignment request      third ``core_clk`` edge after the rise, or the
                                                 third after the tool side parks on the first
                                                 ``tool_clkP`` edge after the fall, if that is later
Tool side leaves its park                        second ``tool_clkP`` edge after the first edge that
                                                 samples the request withdrawn and the FIFO write
                                                 pointer at zero, and no earlier than the third
                                                 edge after the rise
Core side takes the port as ready                third ``core_clk`` edge after that
First word of the packet written into the FIFO   13th ``core_clk`` edge after that
First beat accepted                              fifth ``tool_clkP`` edge after that
================================================ ===================================================

A request that rises and falls between two ``tool_clkP`` edges, after a
pulse too short to span one, is never sampled, and the third edge after the
rise then sets the second row.

7 Latency
=========

The fixed latencies are listed below in core cycles.

=========================================== ========= =====================
Path                                        Cycles    Budget
=========================================== ========= =====================
Ingress transfer to enqueue notification    6         8
Dequeue grant to cell at the port input     6         8
=========================================== ========= =====================
