================================
Aspidiske-TM Block Specification
================================

.. contents::
   :local:
   :depth: 1

1 Design
========

Aspidiske-TM is the egress shaping buffer of one slice of a network packet
broker. It absorbs microbursts from aggregated taps into one shared buffer
of 2,048 cells of 32 bytes and paces the traffic out to four 25 Gb/s tool
ports. Cells are assigned to queues as packets arrive, which is the case
for a shared buffer made in the burst-assembly paper (OBS edge node, on
sharing buffer memory). The block is built in ASAP7 as a top level with
four copies of one hardened partition, and one layout of each level is
signed off in two speed grades, 1.125 GHz and 1.2 GHz (section 16). The ports and registers
are specified in the interface document.

The two levels are listed below.

=========== ============ ========================= ====================================================
Level       Module       Copies                    Contents
=========== ============ ========================= ====================================================
aspidiske   aspidiske    1                         ingress admission, flow drop table, cell buffer,
                                                   linked-list manager, dequeue arbiter, APB bridge,
                                                   top registers, reset synchronizers
tool_port   tool_port    4 (u_port0 to u_port3)    input cell buffer, DRR, shapers, counters, gearbox,
                                                   crossing FIFO, AXI4-Stream master, port registers
=========== ============ ========================= ====================================================

The number of queues per port is ``QUEUES_PER_PORT`` in ``aspidiske_pkg``.
The partition is instantiated without parameter overrides. The choice of
its value is recorded in section 10.

2 Units
=======

The RTL units are listed below, one module per file.

===================== ================ =================================================================
Module                Level            Function
===================== ================ =================================================================
``asp_ingress``       aspidiske        ingress registers, admission, truncation, flow drop table
``asp_flow_table``    aspidiske        1,024 flow flags with a same-hash bypass
``asp_llm``           aspidiske        queue state, link and free-list macros, pointer chase, bank choice
``asp_cell_buffer``   aspidiske        eight banks, write steering, AND-OR read tree
``asp_dequeue``       aspidiske        packet requests, credits, round-robin grant
``asp_apb_bridge``    aspidiske        APB4 slave and the crossing to the core register bus
``asp_regs``          aspidiske        top registers and the port register buses
``tp_control``        tool_port        enqueue tracking, DRR, shapers, counters, port registers
``tp_inbuf``          tool_port        cell input register and 4-cell input buffer, credit return
``tp_gearbox``        tool_port        256-to-64 gearbox into the crossing FIFO
``tp_fifo``           tool_port        crossing FIFO on ``fifo_ram``, Gray pointers, sideband
``tp_axis``           tool_port        AXI4-Stream master and frame closing
``bank_ram`` and kin  both             wrappers of the macros, clock gate and synchronizers
===================== ================ =================================================================

3 Data Flow
===========

3.1 Cells and links
-------------------

A cell pointer is 11 bits, the bank (3) and the index in the bank (8). The
link entry of cell X holds the pointer of the cell after X and that cell's
metadata (byte count, start, end and truncation). A queue's head register
holds its head cell's pointer and metadata, so an enqueue costs one link
write and a dequeue one link read.

3.2 Ingress pipeline
--------------------

Each stage ends at the clock edge that registers its results. A cell
accepted at the end of I0 is eligible for dequeue, its notification
registered in the partition, at the end of I6.

===== ==================================================================================
Stage Work
===== ==================================================================================
I0    ``ing_*`` registered next to the south pins
I1    flow flag read by hash (bypassed from I2 and I3 on the same hash), queue length and
      exponent read, threshold formed from the free count, all registered
I2    keep decision on the first cell, queue length updated in the same cycle (admission
      loop), ``adm_*`` registered
I3    flow flag written, bank chosen, index popped from that bank's free prefetch, write
      pointer and data registered at the bank row, drop notification registered
I4    bank write and link write of the old tail's entry (or the head register) at the end
      of I4, tail updated, ``lnk_*`` registered
I5    enqueue notification registered towards the owning partition
I6    notification registered in the partition
===== ==================================================================================

3.3 Dequeue pipeline
--------------------

The budget from a grant to the cell at the partition input is 8 core
cycles, and the pipeline uses 6.

===== ==================================================================================
Stage Work
===== ==================================================================================
G     round-robin grant to a port that has a packet request open, a cell in that queue,
      a credit, and no grant in the previous cycle
R1    head pointer, or the pointer forwarded from the link read data, driven to the link
      read address; link read at the end of R1; ``deq_*`` registered
R2    link data becomes the queue's next head (pointer chase loop); bank address
      registered at the bank row
R3    bank read at the end of R3
R4    read data reduced by an AND-OR tree along the bank row and registered at the centre;
      the cell's index pushed to its bank's free list after its read
R5    cell registered near the partitions (``cell_*``)
R6    cell registered at the partition input
===== ==================================================================================

A port is never granted in two consecutive cycles, so the end-of-packet flag
of its last cell is registered at R1 before its next grant is decided, and
the grant never waits on the pointer chase. A port drains one cell in four
cycles, so this costs no throughput.

3.4 Loops and collisions
------------------------

Two loops close in one cycle so that any queue can be admitted and dequeued
every cycle: the pointer chase (link read data to the next link read
address, R2 back to R1) and the admission update (queue length against its
threshold and the count written back, within I2).

The bank read at the end of R3 and the bank write at the end of I4 share an
edge. The write's bank is chosen in I3 against the pointer in the R1
registers at that time, which is the read that shares its edge, so the
choice never waits on the pointer chase. A freed index is pushed only after
its bank read.

When an enqueue links a cell behind the very cell being dequeued (a queue
down to one cell), the link read returns the entry before the write. The
enqueue's pointer and metadata are forwarded into the next head, and
emptiness is judged after that cycle's enqueue.

The link and free-list macros are two-port register files whose read of a
word written on the same edge is undefined. Two entries share a link word
(cells 2k and 2k+1 of a bank), so a link read of one queue and a link write
of another can meet on one word. Each link macro therefore has a one-word
write buffer: a write whose word is being read in the same cycle is held,
and is written on a later cycle whose read does not hit its word and that
brings no new write to the macro. Writes to the held word are merged into
it, and reads of held entries, or of an entry written on the read's own
edge, take the buffered value. A free-list macro needs no buffer, because
a bank's refill read and its spill never fall on one edge, and the two
banks of a macro use separate words. The simulation models flag any
same-word read and write as an error.

The pointer chase also reaches the link macros' clock gates, whose
enables are timed 65 to 90 ps before the macros' own pins. The read gates
open on ``read_here``, which follows the read address, and kept 71 ps at
833.3 ps. The write gate opens on any write to its bank or a held entry,
and each half of the write buffer on any write of that half, so that
neither waits on the collision test against the read address. The
macro's ``wen`` and the buffer's load enable still select the access.

Each bank's free list is a stack whose top three entries sit in a prefetch
register, with the rest in its ``free_ram``. A bank refills when its
prefetch and the refill in flight hold fewer than three entries, and a
freed index is kept in the prefetch when there is room, else written to
the macro. With three entries no free cell is ever hidden from the
prefetch, which an exhaustive check of two banks sharing one read port
confirms (two entries are not enough). Stack slots below a low-water mark
were never written and stand for their own index, so the lists need no
initialization pass: ``free_ready``, and with it ``ing_ready``, rises after
the seventh ``core_clk`` edge after ``core_rst_n`` rises (the fifth after
the core reset synchronizer releases), so the first cell is taken on the
eighth. The bank for a write is
the one with the most free cells, or the next allowed bank in rotation when
that one is being read or its prefetch is empty.

3.5 Admission
-------------

Admission happens on a packet's first cell, as the interface document
states. ``MAX_CELLS`` is sampled with that decision and used for the
packet's reserve check and its truncation, so a register write during a
packet cannot defeat the reserve. Only one packet is in progress at the
ingress, so the reserve of the maximum length plus 256 cells lets every
kept packet complete, and at least 257 free cells always leave a free cell
outside the bank being read. The free count that admission uses is the
free-list count seen in I1, less the cell in the ``adm`` registers and the
cell one ahead when that is kept. Pushes of the last cycle are not counted,
so the count can be one cell low, which errs on the safe side.

``MAX_CELLS``, the queue's exponent and ``FLOW_ENABLE`` for the lookup are
read in I1 of the first cell, and ``RESUME_MARK`` and ``FLOW_ENABLE`` for
the flag write in I2. While ``FLOW_ENABLE`` is set, the flag is written on
every first cell (1 when the packet is dropped, else 0) and set by a
truncation.

A dropped packet sets its flow flag. A packet longer than its maximum is
cut: that cell is written with end of packet and truncation set, the rest
is counted as dropped, and the flow flag is set.

3.6 Packet requests and credits
-------------------------------

A port requests whole packets. A request names a local queue, and the top
serves that queue's head packet cell by cell, to the end-of-packet flag that
the head metadata holds at R1. A port may have two requests open, so service
goes on without a gap between packets. If the queue runs dry inside a
packet (cut-through), the request waits.

The enqueue notification carries the packet's start. The port keeps, per
queue, a count of packets started and not yet requested, and requests a
queue only while that count is not zero. A request can therefore never wait
for a packet that does not exist, and requests of other queues are never
held behind it. A queue's DRR deficit is cleared when the round leaves the
queue empty, and also while the queue has the turn with no packet and the
port has no request open. While a request is open its cells may still be
arriving, and their charge must be kept.

After a tool reset, ``tp_inbuf`` discards head cells up to the next packet
start that the gearbox has not begun to write, and holds that cell, with
no pop and so no credit, until the tool reset is released. The cells of
the requests open at the reset then wait behind it in the input buffer and
are sent after the restart.

The top holds a credit counter per port, set to the port's 4-cell input
buffer and returned one cell at a time by ``deq_credit``. The gearbox moves
one cell every four core cycles from that buffer into the crossing FIFO, so
the four ports together take one cell every cycle. The tool side reads one
64-bit word per tool cycle, which is 25 Gb/s.

4 Memories
==========

Every macro sits behind a wrapper. The two-port register files use models
written for this project, because the kit's models have other ports.

================ ============= ====================== ====== ========== ====================================
Function         Wrapper       Macro                  Count  Level      Organisation
================ ============= ====================== ====== ========== ====================================
Cell buffer bank ``bank_ram``  ``fakeram7_256x256``   8      aspidiske  1RW, 256 cells of 256 bits
Next link        ``link_ram``  ``fakeregfile_128x64`` 8      aspidiske  1R1W, two 32-bit entries a word
Free list        ``free_ram``  ``fakeregfile_64x64``  4      aspidiske  1R1W, two banks, eight indexes a word
Crossing FIFO    ``fifo_ram``  ``fakeregfile_64x64``  1/port tool_port  1R1W, write core_clk, read tool_clk
================ ============= ====================== ====== ========== ====================================

Every macro reads synchronously: the data is defined for one cycle after a
read and undefined otherwise. Every macro clock pin is driven through a
clock gate of its own that opens only for an access (section 9.4), so
between accesses a macro's read data keeps its last value. No reader
depends on that, since each reads the data only under its own valid bit.

5 Internal Interfaces
=====================

5.1 Top level
-------------

The signals between the top-level units are listed below. "Registers"
means the signal is a flop output updated at the end of the named stage.

=================================== ================ ================ ==================================
Signals                             From             To               Timing
=================================== ================ ================ ==================================
``adm_valid/queue/meta/data``       asp_ingress      asp_llm, buffer  I2 registers
``wr_valid``, ``wr_ptr``            asp_llm          asp_cell_buffer  in I3, registered at the bank row
``grant_valid``, ``grant_queue``    asp_dequeue      asp_llm          G registers
``deq_valid/queue/ptr/meta``        asp_llm          buffer, dequeue, R1 registers
                                                     ingress
``q_nonempty``                      asp_llm          asp_dequeue      registered, includes I4 links
``free_ready``, ``free_count``      asp_llm          ingress, regs    registered
``lnk_valid/queue/sop``             asp_llm          top, to ports    I4 registers
``drop_valid/queue/bytes/packet``   asp_ingress      top, to ports    I3 registers
``cell_valid/data/queue/meta``      asp_cell_buffer  ports            R5 registers
=================================== ================ ================ ==================================

5.2 Partition boundary
----------------------

Every partition input and output is registered at the partition pins, on
both sides where the top drives it, so that the top-level wires between
them have a whole cycle. The notifications (``enq_*``, ``drop_*``), packet
requests (``deq_req_*``), credits (``deq_credit``), cells (``cell_*``) and
the register bus (``reg_*``) are on ``core_clk``. The register bus carries
one access at a time: ``reg_req`` is a one-cycle pulse, and the partition
answers with a one-cycle ``reg_ack`` two cycles later, with ``reg_rdata``
and ``reg_err``.

Inside the partition, ``tp_inbuf`` reports each cell arriving at R6 to
``tp_control`` (``arr_*``) for DRR and shaper charging and request closing.
The tool side reports each cell whose last beat was accepted (``txc_*``)
and each cell lost to a reset (``lost_*``), both in the core domain, and
``tool_ready`` gates new requests.

6 Clocks, Resets and Modes
==========================

The clocks are listed below. Setup uncertainty is per clock in both modes,
hold uncertainty is 10 ps.

================= ================= =========== =========== =========== ===================================
Clock             Source            Functional  Shift       Setup unc.  Sinks
================= ================= =========== =========== =========== ===================================
``core_clk``      chip PLL, north   888.8 ps    10 ns       25 ps       top, partitions, macros but the
                                    or 833.3 ps                         FIFO read side
``tool_clk0..3``  tool MAC, south   2.56 ns     10 ns       60 ps       partition tool side, FIFO read
``apb_clk``       control fabric    10 ns       10 ns       300 ps      APB bridge
================= ================= =========== =========== =========== ===================================

The functional ``core_clk`` period is 888.8 ps on the 1.125 GHz grade and
833.3 ps on the 1.2 GHz grade. All clocks are asynchronous to each other.
The crossings are the APB bridge (request and acknowledge through
two-stage synchronizers, data held stable), the crossing FIFO (Gray pointers both ways, sideband flops indexed by the
same pointers) and the resets. Gray pointer buses are bounded by a
``set_max_delay -ignore_clock_latency`` of one period of the faster clock
(888.8 ps, or 833.3 ps on the 1.2 GHz grade), since the write pointer can
step every core cycle.

Resets are asserted asynchronously and released through a synchronizer in
each domain at each level. Other flops use the synchronized reset
synchronously, because ASAP7 scan flops have no asynchronous reset. The
handshake outputs (``ing_ready``, ``txp_tvalid``, ``apb_pready``) are gated
by their domain's reset pin, so they fall as soon as the reset asserts.
``ing_ready`` and ``txp_tvalid`` are also gated by the synchronized reset,
which keeps them low after a pulse that spans no edge until an edge has
cleared the registers behind them.

A synchronized reset falls with its pin, at any phase of the clock. A
register that it clears is cleared on the next edge whatever it caught,
but registers that take it as data could each resolve on their own.
These registers read a copy that follows the synchronized reset through
two more flops (``reset_data``) and so asserts on an edge: the crossing
FIFO's realignment request, ready flag and report pointer on the core
side, its run enable and close on the tool side, and the APB bridge's
start, response, failure flag and request toggle. The copy falls one or
two edges after the synchronized reset, so what reads the FIFO's report
state could still report a word from before the reset into the counters
that the reset has just cleared. The FIFO's frame events, the ready seen
by the scheduler, the status register and the gearbox, and the hold on
input-buffer discards are therefore held by a second synchronizer behind
the synchronized reset, which stays low until two edges after it rises
and so covers every edge of the copy. The bridge releases its
core side through a three-stage synchronizer chain from ``core_rst_n``,
two ``apb_clk`` edges after the last edge on which the copy clears the
request toggle. The effect of each reset alone is given in the interface
document.

In ``shift`` mode each clock port is driven at 100 MHz, ``scan_mode`` and
``scan_en`` are 1, the synchronized resets are held inactive by
``scan_mode``, and clock gates are open through their test enable. Scan
chains never mix clock domains and never end on a synchronizer's first
stage.

7 Floorplan
===========

7.1 Partition
-------------

The partition's outline is sized from its synthesized area at 55%
utilization, where utilization is the placed instance area (standard cells
with taps, buffers and clock tree, without filler or decap, plus the macro)
over the core area. The scan swap adds 0.0729 um2 to each flop, and the
outline allows for it. The layout then adds port buffers, two clock
trees and hold buffers, about 8% of the synthesized cell area on the
first routed partition (54.8% at the floorplan, 59.5% routed); the
outline allows for half of that, so that the placed and the routed
utilization lie either side of the target (54.8% and 57.4% on the
resized partition). The core is 101.7 x 61.6 um and the die
106.1 x 65.9 um (6,987 um2). From RTL freeze the die area is a goal of
the partition's sign-off, at most 7,300 um2, the outline that 55%
routed utilization gives. The pins of the core side (cells, requests,
notifications, register bus, ``core_clk``, ``core_rst_n`` and scan) are on
the north edge, and the AXI4-Stream pins, ``tool_clk`` and ``tool_rst_n``
on the south edge, all on M5. The crossing FIFO macro is placed flush with
the south and east core edges, so its pins face the tool side, and carries
a 2 um halo. The input buffer and gearbox place themselves near the north
edge, where their pins are.

The partition routes signals on M2 to M6. Its grid runs from M1 rails to
M6 straps, which are its supply pins, with M5 straps over the macro, whose
supply pins are on M4.

7.2 Top level
-------------

The top level is arranged along the data flow, in three bands.

============ ==================================================================================
Band         Contents
============ ==================================================================================
North        the eight banks in four pairs, flush with the north edge, placed R180 and MX so
             that each pair's address and control pins face a shared 40 um channel that holds
             the pair's bank-row registers and first read stage
Middle       the eight link and four free-list macros in one row of facing pairs (MY and R0)
             at the centre, with the linked-list manager, dequeue arbiter, registers and the
             east-west write and read buses
South        partitions 0 and 1 flush with the south-west corner, partitions 2 and 3 flush with
             the south-east corner, and the ingress region between partitions 1 and 2
============ ==================================================================================

The outline is the placed area at 52% utilization in a 2.5:1 core. Its
terms, from the first full synthesis, are listed below.

======================================== ==============
Term                                     Area (um2)
======================================== ==============
Standard cells after synthesis           4,149.7
Scan flops (7,437 at 0.0729 um2 more)    542.2
24 macros (8 banks, 8 link, 4 free list) 25,527.5
4 partition footprints                   26,957.0
Tap cells (estimate)                     521.1
Core at 52%                              110,920
======================================== ==============

The core is then grown by a few rows and sites so that a bank flush with
the north edge and a partition flush with the east edge both keep their
pins on the M4 and M5 tracks. On the resized partition the core is
531.6 x 212.8 um and the die 535.9 x 217.1 um (116,332 um2). From RTL
freeze the die area is a goal of the top's sign-off, at most
118,500 um2, the outline that 52% routed utilization gives. The partitions of each
pair stand at least 4 um apart, widened by whole sites until the second
partition's pins are on the M5 tracks too (4.104 um), which is within
the 12 um channel limit, and the channel holds only halo. The
ingress region between partitions 1 and 2 is about 100 um wide, which holds
the ingress pins and the admission logic.

The south edge carries the tool port and ingress pins in the order of the
integration notes, each tool port's pins under its partition. The north
edge carries the APB, ``apb_clk``, ``apb_rst_n``, ``core_rst_n``, the scan
ports and ``core_clk`` at the centre. Signals route up to M7, so only M7
crosses a partition, and M8 and M9 carry the power mesh. The SRAMs' M4
supply pins are strapped on M5.

8 Timing
========

8.1 Budgets
-----------

The macros have a typical view alone, so they carry a 10% derate: clock to
output 218 ps becomes 240 ps and setup 50 ps becomes 55 ps. With 25 ps of
uncertainty and 5% OCV, a path from one macro to another in one core cycle
has about 550 ps for logic and wire. Every other path carries 5% OCV on
cells and nets, early and late.

Every partition pin on ``core_clk`` is registered on both sides, so the
888.8 ps cycle is shared between the levels. The top keeps 530 ps for its
launching register and up to 250 um of M7, and the partition keeps
358.8 ps for its 25 ps of uncertainty, the setup of its pin register and a
short path from the pin. The partition's stream pins carry the top's
budgets with 50 ps kept for the drop from the partition's south edge to
the die pins (``tready`` 1,200 ps in, outputs 1,050 ps).

Every crossing keeps a bound: a ``set_max_delay -ignore_clock_latency`` of
888.8 ps with the hold check cut, for the Gray pointers, the sideband words
behind them and the APB bridge's toggles and held data. The raw resets are
bounded by 888.8 ps, and the paths from a reset pin through a handshake
output's gate by one destination period less the output budget.

On the 1.2 GHz grade the cycle is 833.3 ps, and every figure above that
follows from it is taken from the shorter period. The partition pins keep
530 ps at the top and 303.3 ps inside, where release 2.1's routed
partition used at most 261 ps. The partition's scan pins meet the top's
scan pins at its north edge, about 350 um away, behind their 400 ps and
450 ps budgets, so the top keeps 600 ps of ``scan_in[0]`` and 650 ps of
``scan_out[0]``. The crossing and raw reset bounds are 833.3 ps. The port
budgets are absolute times from the mean clock arrival at the port
registers, the same at both grades, and so are the egress and APB
budgets, which are on their own clocks. The layout is implemented against
the 1.2 GHz constraints and meets the 1.125 GHz ones as well.

8.2 Skew schedule
-----------------

Scheduled skew is used where a path cannot be shortened. The schedule is
derived from placed timing at SS, not fixed in advance. The first
candidates, from the placed top level, are listed below with the slack of
the paths into and out of each group.

=================== ========= ============================ ==========================================
Group               Offset    Slack in and out (ps)        Path served
=================== ========= ============================ ==========================================
bank macros         -40 ps    440 and 86                   bank read at R3; hold at the write data
free-list macros    +60 ps    43 and 180                   bank choice to the free-list read address
``best_bank`` flops +15 ps    16 and 48                    free-list depths to the chosen bank
``i1_flag`` flops   +40 ps    50 and 219                   flow flag lookup
=================== ========= ============================ ==========================================

The targets in force are -60 ps for the banks, +35 ps for the link
macros, +60 ps for the free-list macros, -30 ps for ``best_bank``,
+40 ps for ``i1_flag`` and -20 ps for each of the two groups of ingress
port registers. Release 3.0 moved the free lists from +50 ps,
because at 833.3 ps the paths into them were the worst class and the
paths out kept 62.5 ps (``runs/release-3.0.rst``, section 1).

The two ingress groups serve no path of the block's own. They keep the
ingress port registers within their windows in the integration notes,
section 2.1, whose ceilings lay 6 to 11 ps above the mean register
arrival at each corner on the release 3.1 tops. One group holds the
control registers (``i0_valid``, ``i0_eop``, ``i0_queue``,
``expect_first``, ``ready_q`` and the second stage of the core reset
synchronizer, which drives ``ing_ready``), the other the header
registers (``i0_hash`` and ``i0_bytes``). Left on the balanced tree, the
control registers sat up to 6.9 ps past the ceilings; with them
scheduled, the header registers sat 1.0 ps past the ceiling at FF. The
256 data registers stay on the balanced tree, within their windows.

The link macros and the queue state balance within 12 ps and get no
offset. An early macro clock eases hold at the macro's inputs and tightens
it at its outputs, and a late one does the opposite. Each offset is at most
150 ps, and its routed value must lie within 15 ps of its target. The
schedule with its routed values is kept in the skew schedule document.

8.3 Clock trees
---------------

The insertion delay on ``core_clk`` is at most 595 ps to any sink, so that
the port registers can be lined up with the fabric neighbour, and the
unscheduled tree must stay under about 445 ps, partitions included. Skew
outside scheduled sinks is at most 100 ps. On ``tool_clk`` insertion is at
most 350 ps and skew at most 80 ps. Clock wires are estimated on M5 during
the tree's construction. Each SRAM's clock gate, not the SRAM, is taken
off the tree before it is built, so that the tree builder does not put
the memories on a macro tree of their own, clocked ahead of their
registers. Once the tree stands, each gate is fed by a branch of its
own and a buffer after the gate drives the memory, because an ICGx1
alone takes about 190 ps into a macro's 25 fF clock pin. At the top the
gate stands beside its memory's clock pin, and the skew buffers go
between the gate and the memory, so that the memory lands at its
scheduled offset on its gated clock. The gate's enable is timed at the
gate's clock pin, 65 to 90 ps before the memory's. In the partition the
FIFO read gate may hang on the ``tool_clk`` port's own net, because the
gate and its drive buffer take longer than the shallow ``tool_clk``
tree, and its drive buffer takes the size that lands the macro pin
nearest the mean register arrival.

At the top each partition's ``core_clk`` pin is driven by a buffer of its
own, which a tap buffer on a tree net feeds over a net of its own. The
partitions and the scheduled groups are aimed at the mean of the top's
own unscheduled sinks, a partition's registers counting at its pin
arrival plus 167 ps for its own tree. Once the top is routed, a trim
stage reads every partition and group on the extracted parasitics at SS
and resizes the tap and then the buffer that drives a partition pin, in
three passes, until each partition lies within 5 ps of that mean; a
size that leaves more than 60 ps of slew at the pins it drives is
passed over. A scheduled group
more than 7.5 ps from its target has the skew buffers of its units
resized the same way. After each pass both corners are timed again and
hold is repaired where needed.

The scan chains are stitched by location at placement and again after
the tree is built, by clock leaf: the flops of one leaf net follow each
other, the leaves go in 20 um bands of rows at the top and 10 um bands in
the partition, and leaves within one band width in a band are taken
latest first, so that a hop between leaves goes from the later leaf to
the earlier. Each chain keeps its clock, ports and flop count and ends
off a first synchronizer stage.

Hold is repaired with a 5 ps margin, after each repair of setup, from
the clock stage on. The hold repair alone may use the RVT delay cells
``HB1xp67`` to ``HB4xp67``, which the stock dont-use list removes with
the weak logic cells. The repairs of the placement and clock stages are
timed on global routes with the routing stage's layer adjustments, and
the global-route stage repairs only the paths that fail there. Its
electrical repair runs with ``scan_mode`` free, because with the pin
held low the timer gives the static test nets behind it no slew.

Hold buffers stay under 10% of standard-cell area at the top and 8% in
the partition, at every corner and in both modes, a hold cell being one
that the repair named whose Liberty function is a buffer. SLVT cells stay
at or under 28%.

9 Power
=======

The static IR-drop limit of 2% per rail is shared as 1.5% at the top and
0.5% in the partition, because the drops of the two levels add. Power
is that of the final netlist with its extracted parasitics at TT in mode
``func``, over the whole workload run (``+test=workload``, 5,135 ns).
Sign-off adds a fixed figure to every memory macro for IR analysis
(5 mW a bank and 1.5 mW a two-port macro) and counts each partition at
the power of its own run. The memory views charge 1.345 pJ for every
edge at a clock pin, so a macro clock pin draws 3.03 mW on ``core_clk``
and 1.05 mW on a tool clock, whether or not the macro is accessed.

The partition's grid ends in M6 straps at a 2.7 um pitch, which are its
supply pins. The top's grid is listed below. Its M9 straps are the
supply pins, and its M7 straps cross the partitions and take vias down
to their M6 pins.

=================== ============== =========== ======================================
Layer               Width (um)     Pitch (um)  Purpose
=================== ============== =========== ======================================
M1, M2              0.018          0.54        rails
M5                  0.12           2.7         rail-to-strap via stacks
M6                  0.288          10.8        cells
M7                  0.544          5.4         mesh to M6, across the partitions
M8, M9              2.0            10.8        mesh, M9 supply pins
M5 over SRAMs       0.12           2.16        onto the macros' M4 supply bars
M6, M7 over the     0.288, 0.544   2.7, 2.16   the register files' current, up to
register files                                 the mesh over each macro
=================== ============== =========== ======================================

The twelve register files stand in one row at the centre and draw
92 mW between them, so they get straps of their own. The grid was sized
by trials on the routed database, from 15.95% on the first grid to
0.83% (``runs/top-ir-grid.rst``).

9.1 Split by group
------------------

``scripts/power_split.py`` splits a sign-off run's power by group, from
its per-instance power report, the memories' Liberty views and the
workload activity. A clock pin's share is its energy per edge times its
toggle rate in the workload, which is how the power tool charges an
input pin, and the rest of a macro's figure is its other pins, output
switching and leakage. The clock network is every buffer, inverter and
clock gate reached from a clock port, and the registers are the flops.
This split of the standard cells equals sign-off's own clock, sequential
and combinational figures. The script fails when its groups do not add
up to the run's total within 0.1 mW.

Release 1.1's split is listed below. The top's figures come from the
sign-off run of ``runs/eco1.rst`` (207.97 mW), and the partition's from
the partition run of the same build, on release 1.0's partition layout
(8.58 mW, equal to that of ``runs/release-1.0.rst``).

========================================== ====== ========== =========
Group                                       Count Power (mW) Share (%)
========================================== ====== ========== =========
Fixed figure, banks (5 mW each)                 8      40.00      19.2
Fixed figure, links (1.5 mW each)               8      12.00       5.8
Fixed figure, free lists (1.5 mW each)          4       6.00       2.9
Macro clock pins, banks                         8      24.23      11.7
Macro clock pins, links                        16      48.47      23.3
Macro clock pins, free lists                    8      24.23      11.7
Macro data pins, output switching, leakage     20       3.18       1.5
Partitions, ``tool_port`` (8.58 mW each)        4      34.32      16.5
Standard cells, clock network                 634       3.14       1.5
Standard cells, registers                   7,463       4.18       2.0
Standard cells, other logic                36,753       8.22       4.0
Top total                                             207.97     100.0
Partition: fixed figure, FIFO                   1       1.50      17.5
Partition: FIFO clock pins                      2       4.08      47.5
Partition: FIFO data pins, leakage              1       0.14       1.7
Partition: clock network                      612       1.54      17.9
Partition: registers                        4,666       0.98      11.4
Partition: other logic                     15,140       0.34       4.0
Partition total                                         8.58     100.0
========================================== ====== ========== =========

The top's 32 memory clock pins drew 96.9 mW, nearly half of the total,
and every one of them toggled on every core cycle. The fixed figures
(58.0 mW) cannot be recovered. In the partition the FIFO's write clock
pin on ``core_clk`` (3.03 mW) was the largest single item.

9.2 Memory access duty
----------------------

The duty of an enable is the share of its clock's cycles in which it is
asserted over the workload run. The workload simulation has no cell
delays, so this is its share of time high in the run's activity. The
duties of release 1.1's memory ports are listed below, with the power
that each clock pin would draw if its clock were gated on that enable.
The dequeue grant's valid bit, the other candidate enable of the link
read clocks, is listed with them.

=============================== ============== ========= ============ ============
Ports                           Enable         Duty (%)  Clock (mW)   Gated (mW)
=============================== ============== ========= ============ ============
8 banks                         ``ce_in``      6.5-7.4   3.03 each    0.20-0.23 each
8 link macros, write            ``wen_in``     3.1-3.6   3.03 each    0.09-0.11 each
8 link macros, read             ``ren_in``     3.3-3.7   3.03 each    0.10-0.11 each
8 link macros, read, together   grant valid    27.7      24.23        6.71
4 free-list macros, write       ``wen_in``     6.4-6.7   3.03 each    0.19-0.20 each
4 free-list macros, read        ``ren_in``     5.2-5.5   3.03 each    0.16-0.17 each
FIFO (``u_port0``), write       ``wen_in``     25.3      3.03         0.77
FIFO (``u_port0``), read        ``ren_in``     72.8      1.05         0.77
=============================== ============== ========= ============ ============

No memory port of the top is accessed on more than 7.4% of the cycles.
The FIFO's read enable rises once when its port starts sending and then
stays asserted, so gating its read clock saves little.

9.3 Release 2.0 goals
---------------------

Release 2.0 must draw at most 150 mW at the top and 7.5 mW in the
partition on the same workload run and power settings. The goals stand
in the project's own sign-off configurations, where the whole run's
``goals`` check judges them, not in the locked limits. They follow from
the split above with gating applied to the groups it can reduce: each
memory clock on its own access (the link read clocks on each macro's
own read enable, section 14), the FIFO's clocks on their enables, and
the ingress data and bank address registers under their valid bits. A
gated pin is expected to draw its clock pin power times its enable's
duty. The ingress and address registers drew 1.91 mW and are expected
at 0.54 mW, and the 34 new gates add about 0.05 mW. The estimate is
listed below.

========================================== ============ ============
Group                                      Release 1.1  Release 2.0
                                           (mW)         estimate (mW)
========================================== ============ ============
Fixed figures                                     58.00        58.00
Bank clock pins                                   24.23         1.68
Free-list clock pins                              24.23         1.44
Link write clock pins                             24.23         0.81
Link read clock pins                              24.23         0.84
Macro data pins, output switching, leakage         3.18         3.18
Partitions (4 x 8.58, then 4 x 6.32)              34.32        25.26
Standard cells                                    15.54        14.22
Top total                                        207.97       105.4
Partition total                                    8.58         6.32
========================================== ============ ============

The partition's 6.32 mW is its 8.58 mW less 2.26 mW on the FIFO's write
clock, and its read gate takes it to about 6.03 mW. The top leaves more
than 40 mW to its goal. If every top memory port were accessed on a
quarter of the cycles, the 32 gated pins would draw 24.2 mW in place of
4.8 mW and the top about 125 mW, and if the partition's gate did not
take effect the top would rise by about 9 mW. Both stay within the
goal. The estimate leaves out the skew buffers between each gate and
its memory, which toggle only on gated cycles, and glitch power, which
sign-off does not count.

9.4 Clock gating
----------------

Clock gates come from the RTL alone (``clock_gate``, one ICG cell each,
with its test enable on ``scan_en``), and synthesis infers none. Every
memory clock pin sits behind a gate of its own, in the unit that owns
the memory, on the enables listed below.

========================= ====== ============================ ======================
Memory clock              Gates  Enable                       Unit
========================= ====== ============================ ======================
Bank ``clk``              8      registered ``bank_ce``       ``asp_cell_buffer``
Link ``wclk``             8      write or held entry          ``asp_link_store``
Link ``rclk``             8      ``read_here``                ``asp_link_store``
Free-list ``wclk``        4      ``wen``                      ``asp_free_lists``
Free-list ``rclk``        4      ``ren``                      ``asp_free_lists``
FIFO ``wclk``             1/port ``wr_valid``                 ``tp_fifo``
FIFO ``rclk``             1/port ``fetch``                    ``tp_fifo``
========================= ====== ============================ ======================

The bank-row write data (``bank_wdata``, 8 x 256 flops) is gated on its
bank's write select, the read tree register (``data_r4``) and the cell
register towards the ports (``cell_data``) on ``valid_r3`` and
``valid_r4``, and the three 256-bit ingress pipeline registers under
their valid bits: ``i0_data`` on ``ing_valid`` alone, because
``ing_ready`` carries the raw core reset, which must not reach a clock
gate, ``i1_data`` on ``i0_valid`` and ``adm_data`` on ``i1_valid``. Each
bank address loads on the select that its chip enable takes. Every
reader of these registers reads them only under the matching valid bit.
In the release 2.0 layout 6,682 of the top's 7,463 flops (89.5%) and
3,980 of the partition's 4,666 (85.3%) take their clock through a gate,
and the own target check fails below those counts or when a memory
clock pin is not driven through a gate.

10 Size
=======

``QUEUES_PER_PORT`` was chosen from the first synthesis at each size,
listed below. The queue identifier is the port followed by the local
queue, so the parameter takes powers of two within the accepted range.

=========== ==================== ==================
Queues      Partition cells      Difference to 24,000
=========== ==================== ==================
4           11,475               -12,525
8           17,417               -6,583
16          31,025               +7,025
=========== ==================== ==================

Eight queues per port bring the partition nearest 24,000 cells, so the
design has 32 queues. A value of 12 would come nearer, but it needs a
queue identifier that is not a bit field, which every unit would then
decode. The latest synthesis at eight queues gives the figures below.

=========== ============ ============ ============ ========
Level       Cells        Area (um2)   Registers    SLVT
=========== ============ ============ ============ ========
tool_port   17,575       2,702.0      4,664        8.4%
aspidiske   28,836       4,149.7      7,443        3.7%
=========== ============ ============ ============ ========

The top level is well above the 16,000-cell estimate. Most of it is the
flow table (1,024 flags with their write logic and read mux), the 256-bit
pipeline registers of the ingress and of the bank rows, and the per-queue
state. The block holds about 99,000 cells after synthesis, before scan,
clock trees and repair.

11 Verification
===============

The reference model and the testbench are written from this document and
the interface document. The test plan, with each run and the review
findings it covers, is in the verification document, and the Murphi models
of the messages and the linked-list pipeline, with what they found, are in
the model-checking document.

12 RTL Freeze
=============

The RTL is frozen from commit ``2c8cf02``, after the last change that the
first whole sign-off runs and the reviews called for (the dequeue
arbiter's unsigned search index). Coverage then stood at 100% of lines
and 98.7% of branches at the top, and 100% of both in the partition, and
every mutant bar was met. A later RTL change needs a reason from a report,
a review or a failing test, and is made as an ECO patch with its own
sign-off configuration.

Release 2.0 changes the RTL after the freeze, for the reason that the
release 1.1 power report gives (section 9.1): 96.9 mW of its 208.0 mW
went to memory clock pins that toggled on every cycle while serving an
access on at most 7.4% of them. The change plan had one review before
the change (design review, section 5). Release 2.0 is a new
implementation of both levels from RTL, not an ECO (section 14).

13 Release 1.1: MIN_FREE ECO
============================

Release 2.0 folds this change into the RTL and the bench, and its ECO
flow (``flow/eco1``, ``eco/``, ``signoff/aspidiske_eco1.toml``) stands
at release 1.1's commit ``94a1251``, where it is rebuilt. The section
describes release 1.1 as built there.

Release 1.1 adds one top-level register, ``MIN_FREE`` at offset 0x018, a
read-clear low watermark of the free-cell count (interface, section 3.4).
It is made the way a frozen block is changed: as an ECO on release 1.0's
routed top database. Release 1.0's RTL, models, bench and flow stay as
they are, and make still rebuilds release 1.0 bit for bit; the ECO is a
further stage on its final database.

13.1 Function
-------------

The change lies in ``asp_regs`` alone, in the ``core_clk`` domain:

* a 12-bit register ``min_free``, set to 2,048 by the core reset, loaded
  with ``free_count`` when a read of 0x018 is taken or when ``free_count``
  is below it, and held otherwise;
* the decode of word 0x018 in the top block: a read (``reg_req``, block 0,
  word 6, not a write) restarts the watch;
* the read-data mux returns ``min_free`` in bits [11:0] at word 6, and the
  error term no longer fires there.

``free_count`` is a register of the free lists, so the comparator runs
from register to register in one cycle. The read's address, write flag
and strobes come from the APB bridge's hold registers, which are stable
from the request toggle to the acknowledge; the read strobe ``reg_req``
is the bridge's synchronized pulse, as for every other register, so the
new register adds no crossing of its own. The patch is ``eco/rtl.patch``;
make applies it to a copy of the RTL under the build folder, and
``designs/aspidiske_eco1.json`` names the copies.

13.2 Netlist edit
-----------------

No tool computes a functional patch. The edit is written by hand as a
script on the routed database (``flow/eco1/edit.tcl``), and the sign-off's
equivalence check proves the edited netlist equal to the patched RTL's
synthesis. Its cells:

* 12 scan flip-flops ``u_regs.min_free[11:0]``, named as synthesis names
  them, and 12 inverters for their true outputs;
* the comparator ``free_count < min_free`` as a tree: a greater and an
  equal term a bit (12 AND, 11 XNOR), then pairs and groups of four (9
  AND-OR, 7 AND) and two AND-ORs across the three groups;
* next state: an OR and a NOR of the read and the comparator, then an
  AND-OR and a NOR (an AND-OR-invert and an OR for bit 11, reset to 1) a
  bit;
* the decode of word 6 and block 0 from the bridge's address registers
  (four AND, one NOR), the read strobe (an inverter of ``reg_req`` and an
  AND), the read-data select (two AND) and the error term's NAND;
* an AND-OR in front of each of ``reg_rdata[11:0]`` and an AND in front of
  ``reg_err``;
* two buffers that join the new flops to scan chain 0.

That is 116 cells. A ripple comparator of majority cells (85 cells in
all) missed setup by 110 ps on the first trial. The other way, copying the
changed registers' fan-in cones from the patched synthesis, brings in the
whole top read-data mux, since gate names do not match between two
syntheses, and would reroute every net of it.

13.3 Layout
-----------

The ECO runs as four stages on release 1.0's final database, as make
rebuilds it (``flow/eco1``):

1. route: the edit; the new flops close the top's ``core_clk`` scan chain 0
   before the ``scan_out[0]`` buffer, so the chain grows by 12, and their
   clock pins join the three nearest leaves of the ungated ``core_clk``
   tree that clock the register block, four each; no tree cell is added,
   sized or moved. Each new cell is seeded at the median of its pins, or
   beside the register it feeds; fill cells within 3 um of a seed are taken
   out; every cell of the start is locked while the new cells are
   legalized; the changed nets are routed incrementally.
2. timing: setup and hold on extracted wires at each endpoint that the
   edit made or changed (the new flops' data and scan inputs, the 12
   read-data bits and the error term), and the hold buffers each needs.
3. hold: those buffers, placed and routed the same way.
4. final: fill where gaps are left, the routing and hold-share checks, the
   final views and the GDS.

No repair runs on the whole design, since it resized and removed cells of
the start on the first trial. The paths of release 1.0 that the edit
lengthens (into ``reg_rdata[11:0]`` and ``reg_err``) are among the
endpoints of stage 2; the loads it adds on ``free_count`` and the clock
leaves are judged by sign-off's slack and clocks checks and the project's
clock target check, which holds the five scheduled offsets.

``signoff/aspidiske_eco1.toml`` signs off the result against the same
locked limits as release 1.0. Its ``[frozen]`` table starts from release
1.0's final layout and keeps ports, pins, pin order, outline, placement
and the clock tree, and the M8 and M9 layers; the fill taken out and the
12 new flops, as new sinks of the tree, are its exceptions.

13.4 Verification
-----------------

The bench changes are a patch too (``eco/tb.patch``), applied with the
RTL patch to the copies under the build folder. The review of the ECO plan
and its findings are in the design review, section 4.

14 Release 2.0: Clock Gating
============================

Release 2.0 recovers the power that release 1.1 spent on memory clocks
and ungated registers (section 9), on a new implementation of both
levels from RTL. It keeps the function, the floorplan, outline, pin
order and power grid, the limits and every own target of release 1.1.

14.1 Changes
------------

* ``MIN_FREE`` is part of the RTL (``asp_regs``), and the top-level bench
  and reference model are release 1.1's patched ones. The register unit
  bench probes 0x01C for an unmapped read and reads ``MIN_FREE``.
* Every memory clock pin sits behind a clock gate (section 9.4). The
  link and free-list wrappers take separate read and write clocks, and
  no unit's port list changes.
* The ingress data registers and the bank addresses load only under
  their valid bits, through clock gates (section 9.4).
* Both clock scripts take the gate's clock pin off the tree in place of
  the memory's, and land the memory behind its gate (section 8.3). The
  scheduled offsets stay at -60, +35 and +50 ps for the banks, links and
  free lists.
* The own target check requires every memory clock pin to be driven
  through a gate and at least 6,682 gated flops at the top (release
  1.1's 5,850 and the 832 ingress and address flops) and 3,980 in the
  partition.

14.2 Link read clocks
---------------------

A link macro's read enable (``read_here``) follows the previous read's
data, because that data selects the next read's bank, so a gate on it
closes the pointer chase some 65 to 90 ps before the macro's own read
enable. The plan gated the eight link read clocks on the dequeue grant
unless the placed enable slack showed that the read enable closes. The
placed trials (``runs/release-2.0-trials.rst``, section 4) gave the
grant-gated enables 184.3 ps at SS and the read-enable-gated ones
51.0 ps, so the link read clocks are gated on ``read_here``, at a duty
of about 3.5% in place of the grant's 27.7%.

14.3 Results
------------

The first whole sign-off run of each level on the release 2.0 layouts
printed SIGNOFF PASS: the partition with 28 checks at 5.85 mW (release
1.1: 8.58 mW) and the top with 29 checks at 99.4 mW (release 1.1:
208.0 mW), against the goals of 7.5 and 150 mW, and the release run at ``5409b04``
repeated both from a fresh clone with the same figures. The split by
group of both runs is in ``runs/release-2.0.rst``.


15 Release 2.1: Hold-Buffer Recovery
====================================

Release 2.1 recovers the top's hold-buffer area at its causes, on a new
implementation of both levels with release 2.0's RTL, constraints,
benches, floorplan, outlines, pins, power grid and skew schedule
targets. Release 2.0's top held 6,486 hold buffers, 9.03% of its
standard-cell area against the 10% limit. Counted before any change,
1,512 of them padded scan shift hops between clock leaves, 2,458 were
added at global route after its setup repair had moved 3,551 cells, and
the functional ones were chains of BUFx2 and BUFx4 for one delay each
(``runs/release-2.1.rst``, section 1).

15.1 Changes
------------

* The scan chains are stitched again after the tree is built, by clock
  leaf (section 8.3, integration notes section 4).
* Hold repair alone may use the RVT delay cells ``HB1xp67`` to
  ``HB4xp67``.
* The placement and clock stages time their repairs on global routes,
  and the global-route stage repairs only the paths that fail there,
  and the slew of the static test nets as well.
* Every partition ``core_clk`` pin has a buffer of its own, fed by a tap
  buffer on a tree net, and a trim stage on the routed top resizes it
  until the partition lies within 5 ps of the top's own sinks
  (section 8.3).
* The partition's FIFO read gate may hang on the ``tool_clk`` port's own
  net, which took the clock's skew from 47.4 ps to 21.2 ps.
* The own target check counts a hold cell by its Liberty function and
  holds this release's goals beside the limits, as listed below. The
  sign-off configurations hold the power and hold goals.

=============================== ================ ===================
Goal                            Top              Partition
=============================== ================ ===================
Hold cells, share of area       at most 6.0%     at most 2.6%
Hold at FF, both modes          at least +5 ps   at least +4.5 ps
Power, workload at TT           at most 101.4 mW at most 5.97 mW
=============================== ================ ===================

The power goals are release 2.0's figures with 2% added. The hold
repair keeps its 5 ps margin, so the partition's floor leaves half a
picosecond for the difference between the flow's timing and sign-off's.

15.2 Results
------------

The release 2.1 layouts hold the figures below (flow and own target
check; the sign-off figures are in ``runs/release-2.1.rst``).

=============================== ==================== ====================
Figure                          Top                  Partition
=============================== ==================== ====================
Hold cells                      3,514 (3.91%)        428 (0.75%)
Of them delay cells             3,472                427
Scan inputs padded              61 (1,011 before)    51 (354 before)
Partitions against own sinks    within 3.4 ps        n/a
Scheduled groups, flat          within 6.2 ps        n/a
``tool_clk`` skew               n/a                  21.2 ps
=============================== ==================== ====================

16 Release 3.0: 1.2 GHz Speed Grade
===================================

Release 3.0 closes the block at 1.2 GHz (833.3 ps), which is 307.2 Gb/s
each way at one cell a cycle, on release 2.1's outlines, pins and pin
order, macros and their placement, power grid and partition footprint.
One layout of each level serves both grades. It is implemented against
the 1.2 GHz constraints and signed off under ``tool_port`` and
``aspidiske`` at 1.125 GHz, whose limits and constraints are unchanged,
and under ``tool_port_1200`` and ``aspidiske_1200`` at 1.2 GHz, whose
locked limits differ only in the ``core_clk`` period and two throughput
goals at the new clock. Every other limit and the release 2.1 goals stay.

16.1 Changes
------------

Release 2.1's routed layouts, timed at 833.3 ps, failed on 83 endpoints
of the top and 102 of the partition, each within 31 ps, with the free
lists' inputs worst (``runs/release-3.0.rst``, section 1). The changes
follow from that split.

* The link write gates and the write-buffer gates open on the write
  rather than on the collision test, which follows the pointer chase
  (section 3.4). They had failed by 2.8 and 1.7 ps. This is the only RTL
  change. No latency moves, and the two loops stay at one cycle.
* The grade's constraints differ from the 1.125 GHz files in the period
  and the figures that follow from it, and the partition's scan pins are
  budgeted for the route to the top's scan pins (section 8.1).
* The free-list macros run at +60 ps instead of +50 ps (section 8.2).
* The layout flow repairs at the new clock. The partition keeps no
  buffering from timing-driven placement and no setup margin beyond the
  repair's own, which keeps it within its utilization band. The trim
  repairs setup where it moves a partition's clock, and the clock stage
  leaves trim sizes on both sides of each partition buffer.

16.2 Shaper rates
-----------------

The shaper rates are programmed in bytes per core cycle, so one register
value gives 9.0 Gb/s per byte on the 1.125 GHz grade and 9.6 Gb/s per
byte on the 1.2 GHz grade. The reset rate 0x0300 is 27.0 and 28.8 Gb/s.
The interface document gives the conversion.

16.3 Goals
----------

The goals of the release stand in the project's configurations, as
listed below. The 1.2 GHz power goals are the macros' fixed figures
(64 mW at the top, which counts the four FIFOs, and 1.5 mW in the
partition) plus the rest of the 1.125 GHz goal scaled by the clock.

=============================== ================ ===================
Goal                            Top              Partition
=============================== ================ ===================
Power at 1.125 GHz, workload    at most 103.9 mW at most 6.11 mW
Power at 1.2 GHz, workload      at most 106.6 mW at most 6.42 mW
Hold at FF, both modes          at least +5 ps   at least +4.5 ps
Hold cells, share of area       at most 6.0%     at most 2.6%
=============================== ================ ===================

16.4 Results
------------

On the record runs' layouts (``runs/release-3.0.rst``, sections 3 to 5),
all four configurations print SIGNOFF PASS. Setup at SS is +80.2 ps at
the top and +82.5 ps in the partition at 888.8 ps, and +24.7 and
+27.0 ps at 833.3 ps; hold at FF is +10.1 and +6.2 ps. Workload power
is 98.97 and 5.80 mW at 1.125 GHz and 99.84 and 5.92 mW at 1.2 GHz.
Flat timing at SS gives +75.3 ps at the top at 888.8 ps and +19.8 ps at
833.3 ps. The routed offsets lie within 4.2 ps of their targets, the
partitions within 2.9 ps of the top's own sinks, and the top's hold
cells are 3.74% of its standard-cell area. The release run at ``2b16a05``
(``runs/release-3.0.rst``, section 6) rebuilt both layouts byte for byte
and gave the same figures, except the 1.125 GHz top power, which counted
the 1.2 GHz partition run's power (99.425 mW) until the configuration
named the partition run of its grade.

