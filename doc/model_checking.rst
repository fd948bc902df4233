===============================
Aspidiske-TM Model Checking
===============================

.. contents::
   :local:
   :depth: 1

1 Models
========

The queue protocol is checked by two Murphi models before the linked-list
RTL is written. The message model covers what passes between the top level
and the ports: packet requests, cells, credits, notifications and the
resets. The pipeline model covers the linked-list manager cycle by cycle,
with its tables, the ingress stages I2 to I4 and the dequeue stages G and
R1 to R4 of the Data Flow section. Both are checked exhaustively with rumur
at the smallest size at which requests collide.

The two models are listed below.

======================== ========================== ============== ==========
File                     Scope                      States         Run time
======================== ========================== ============== ==========
``model/messages.m``     top level and two ports    16,333,856     204 s
``model/llm_pipeline.m`` linked-list pipeline       63,966         7 s
======================== ========================== ============== ==========

Each model holds its design choices as constants named ``FIX_*``. The
``model`` target checks each model as written, then builds a copy with one
choice switched off and requires that copy to fail with the expected
message, so every check is seen to fail once.

2 Message Model
===============

2.1 Scope and size
------------------

The top level holds a cell pool, one FIFO per queue, the open packet
requests and a credit counter per port. Each port holds its enqueue
tracking, its open requests, the input buffer, the gearbox and the tool
side with the crossing FIFO. Messages travel in order on channels, and
every step is an atomic rule, so any interleaving of the two ports and the
two clock domains is explored.

The sizes are listed below.

=================== ====== ===================================================
Item                Value  Reason
=================== ====== ===================================================
Ports               2      two ports compete for the grant
Queues per port     2      a request can be held behind another queue
Cell pool           3      cells of two queues sit at the top together
Longest packet      2      a packet has a first and a last cell
Input buffer        2      credits can be outstanding and in flight
Crossing FIFO       1 cell
Packets per run     3      the source stops, so every run must drain
Core resets         1      at any step
Tool resets         1      on either port, at any step
=================== ====== ===================================================

2.2 Decisions
-------------

These points were not fixed by the specification and had to be decided to
write the model.

* A cell is granted only after its enqueue notification has been taken by
  the port. In the RTL this follows from the latencies: the notification is
  registered in the port at I6, two cycles after the link, while a cell
  granted after its link reaches R6 no earlier than seven cycles after it.
* A packet request goes into the top's request list at once. The two
  cycles of its path only delay it and cannot reorder it.
* A core reset clears the top, the channels and the core side of every
  port in one step. The tool side sees the assertion at once, drops its
  FIFO, and closes a frame in progress with one extra beat.
* A tool reset of a port clears both sides of its FIFO and the frame in
  progress, flushes the input buffer to the next packet start, and makes
  the core side ask for realignment. Cells of the packet being served that
  arrive later are discarded and their credits returned.
* The tool side answers a realignment request only once its closing beat
  has gone out (counterexample M1 in section 5).
* The admission reserve is scaled to one packet, because the message model
  has one bank and only one packet is open at the ingress.

2.3 Properties
--------------

The properties checked are listed below. A message that the receiving
state does not expect ends the run with an error.

======================================= ====================================================
Property                                Check
======================================= ====================================================
Every cell owned once                   free cells plus queued cells equal the pool
Per-queue order                         packets of a queue leave the tool port in order,
                                        never twice
Packet integrity                        a frame starts with a first cell, cells follow in
                                        order, and no other packet interleaves on a port
Credits                                 never above the input buffer, and the counter, the
                                        cells in flight, the buffer and the returns add up
Requests                                at most two open, a cell arrives only for the oldest
                                        open request, and never before its notification
Realignment                             a request or an acknowledge arriving in another
                                        state is an error
No deadlock                             every run ends with the buffer, the channels and the
                                        ports drained and aligned (rumur's stuck detection)
======================================= ====================================================

Every rule other than the idle one consumes a packet, a message or a
reset, so every run ends. A state with nothing left to do that is not
drained is therefore a deadlock, and a backlogged queue is served in every
run.

2.4 Left out
------------

DRR, the shapers, the counters and the register bus are not modelled, so a
port requests any queue that has a packet pending. Drops are notified but
not counted. Truncation is not modelled here, since a cut packet ends with
an ordinary end-of-packet cell. Beats inside a cell and the timing of the
crossing are abstracted to whole cells.

3 Pipeline Model
================

3.1 Scope and size
------------------

One rule is one rising edge of ``core_clk``. In that rule the stages act
on the registers as they were before the edge: R4 pushes the freed index,
R3 reads the bank, I4 writes the bank and the link (or the head register),
R2 loads the next head, R1 reads the head's link entry, G registers a
grant, I3 chooses a bank and pops an index, and I2 makes the admission
decision. The source, the grant and the bank choice are free inputs of
each edge.

The sizes are listed below.

=================== ====== ===================================================
Item                Value  Reason
=================== ====== ===================================================
Banks               2      a write must avoid the bank being read
Cells per bank      2      both cells of a bank share one link word
Queues              2      two queues can meet on one link word
Longest packet      3      longer than the largest admitted ``MAX_CELLS``
``MAX_CELLS``       1 to 3 written at any edge
Reserve             2      one bank, as 256 cells is at full size
=================== ====== ===================================================

Admission keeps a packet when the free count is at least ``MAX_CELLS``
plus the reserve. At full size a bank holds 256 cells, and the cell being
read is not free until its push, so at most 255 free cells lie in the bank
being read. A reserve of one bank (256) therefore leaves a free cell in
another bank at every pop of the one open packet, with one cell to spare.
The model keeps the same relation: the reserve equals one bank (2 cells),
at most one free cell lies in the bank being read, and the margin is again
one cell. Packets of 3 cells cannot be admitted at this size, which is the
reason a second, larger copy is used for the ``MAX_CELLS`` check below.

3.2 Decisions
-------------

* The free list order is abstracted: the lowest free index of a bank is
  popped. Word sharing still arises, because a bank's two cells share its
  only link word.
* The enqueue is forwarded into the next head when I4 links behind the
  cell in R1 on the same edge. Emptiness at R1 is judged after that
  edge's enqueue. When the dequeued cell was the last, R2 leaves the head
  register to an enqueue in the same cycle.
* Each link macro has a one-word write buffer. A write is held while its
  word is read, later writes to the held word merge into it, and a read of
  a held entry takes the buffered value. The buffer is written back first
  when its word is not read, so a new write to another word then waits in
  the buffer. One buffer is always enough, because a macro has one read a
  cycle and it can block only one of the two writes.
* Cells of a dropped packet, and those after a cut, change no table and
  are left as idle cycles.
* The link entry carries the next cell's pointer only. The metadata takes
  the same forwarding and buffer paths.

3.3 Properties
--------------

The properties checked are listed below.

======================================= ====================================================
Property                                Check
======================================= ====================================================
Ownership                               every cell is free, in exactly one queue, or in
                                        flight (I3 to I4, R1 to R4), and changes owner only
                                        from the expected state
Order and data                          the pointer at R1 is the queue's oldest cell, and the
                                        bank read at R3 returns a cell written for that queue
Queue length                            agrees with a reference queue
Link macros                             no read and write of one word on one edge
Banks                                   no read and write of one bank on one edge, and no
                                        write over a cell in use
Bank choice                             a write in I3 always finds a bank
Pointer chase                           R1 and R2 never hold the same queue
No deadlock                             from every state the queues can drain and every
                                        cell return to the free lists (rumur liveness)
======================================= ====================================================

3.4 Left out
------------

The free-list macros are modelled as sets, so their word sharing and
prefetch are not checked. The threshold and the flow flags are not
modelled, because they only decide whether a packet is kept. The grant is
free apart from the rule that a port is not granted in two consecutive
cycles, with one queue per port. Requests, credits and packet boundaries at
the grant are covered by the message model. Two banks of two cells are the
largest size that runs within five minutes. Two banks of four cells did
not finish in five minutes.

4 Results
=========

The runs of ``make model`` are listed below, with two threads.

========================================= ============== ============== =========================
Run                                       States         Time           Result
========================================= ============== ============== =========================
messages                                  16,333,856     204 s          no error
llm_pipeline                              63,966         7 s            no error
========================================= ============== ============== =========================

Each design choice was then switched off in a copy of its model, and each
copy failed as listed below.

=================================== ======================================== ==========
Choice switched off                 Error reported                           States
=================================== ======================================== ==========
``FIX_SOP_REQUEST``                 deadlock                                 6,226,160
``FIX_FRAME_CLOSE``                 packets interleaved on one port          795,011
``FIX_INBUF_FLUSH``                 frame starts without its first cell      240,877
``FIX_FORWARD``                     dequeued cell is not the queue head      1,047
``FIX_WRITE_BUFFER``                link word read and written on one edge   89
``FIX_BANK_VS_R1``                  bank read and write on one edge          326
``RESERVE_CELLS`` = 0 (2 x 4 cells) write finds no bank                      167,791
``FIX_SAMPLE_MAX`` (2 x 4 cells)    write finds no bank                      131,760
=================================== ======================================== ==========

5 Counterexamples
=================

Each counterexample below is given as a trace summary, its resolution and
the testbench case that repeats it on the RTL.

5.1 M1: realignment during the closing beat
-------------------------------------------

Trace: port 1 sends the first cell of a two-cell packet to its tool side.
A core reset follows, and the tool side must close the frame. The core
side asks for realignment at once, and the tool side acknowledges it
before the closing beat, so the FIFO is reopened while the frame is still
open.

Resolution: the tool side holds the realignment request, which is a
synchronized level, until its closing beat has been accepted. The model
then passes. The specification needs one added sentence (section 6).

Testbench case: core reset while port 1 holds a frame open with
``tx1_tready`` low for 50 tool cycles, then released. The closing beat must
come out before any beat of a new frame, and the first new frame must
start with its first cell.

5.2 M2: request for a packet that does not exist
------------------------------------------------

Trace (``FIX_SOP_REQUEST`` off, requests made from the cell count): a
two-cell packet is notified on port 0 queue 0. The port requests queue 0
twice, because two cells are pending. The first request takes both cells,
and the second waits for a packet that never comes. Both request slots
stay busy, so another queue of the port is never requested.

Resolution: the notification carries start of packet, and a queue is
requested only while it has a packet started and not requested, as the
Data Flow section states. No change is needed.

Testbench case: on one port, one two-cell packet to queue 0, then one
packet to queue 1, and no other traffic. Both packets must leave the port,
and ``Q_PENDING`` must read 0 afterwards.

5.3 M3: frame left open by a core reset
---------------------------------------

Trace (``FIX_FRAME_CLOSE`` off): the first cell of a two-cell packet
leaves port 1, then a core reset empties the FIFO without closing the
frame. After realignment the next packet's first cell follows on the open
frame.

Resolution: the closing beat with ``tkeep`` 0, ``tlast`` and ``tuser``, as
stated in the Resets section of the interface document. No change is
needed.

Testbench case: covered by the core reset in mid-traffic case of design
review finding 5, with a check that every frame after the reset starts at
a packet's first cell.

5.4 M4: fragment after a tool reset
-----------------------------------

Trace (``FIX_INBUF_FLUSH`` off): the first cell of a two-cell packet moves
to port 0's FIFO and the second waits in the input buffer. A tool reset
clears the FIFO, and after realignment the second cell leaves as the start
of a frame.

Resolution: the input buffer is flushed to the next packet start, and
later cells of the packet being served are discarded with their credits
returned. No change is needed.

Testbench case: tool reset of port 0 while a packet is split between the
FIFO and the input buffer, for each split point. No frame may start
without its first cell, and the port's credits must be whole afterwards.

5.5 P1: enqueue behind the cell being dequeued
----------------------------------------------

Trace (``FIX_FORWARD`` off): queue 1 holds only cell 3. Cell 0 of queue 1
is in I4 on the edge where cell 3 is in R1. The link write of cell 3's
entry is held in the buffer, since its word is being read, and the read
returns no entry. Without forwarding, R1 takes cell 3 as the last cell and
the head is never moved to cell 0, so the next dequeue takes cell 3 again.

Resolution: forwarding of the enqueue into the next head, with emptiness
judged after the same edge's enqueue (design review finding 1). No change
is needed.

Testbench case: a one-cell queue with a second cell arriving at each
offset from three cycles before to three cycles after the grant, with both
queues of one link word busy.

5.6 P2: two queues on one link word
-----------------------------------

Trace (``FIX_WRITE_BUFFER`` off): queue 0 holds cell 0 of bank 0. Its
next cell, cell 1, is linked behind it on the edge where cell 0 is read at
R1, so the macro sees a read and a write of one word on one edge. The same
check covers two queues whose cells share a word, which needs a longer
trace.

Resolution: the one-word write buffer with merge and read forwarding. No
change is needed.

Testbench case: two queues whose cells alternate within link words, with
enqueues and dequeues in the same cycle for 1,000 cycles. The link macro
models flag any same-word read and write.

5.7 P3: write bank chosen against the wrong read
------------------------------------------------

Trace (``FIX_BANK_VS_R1`` off, bank chosen against the R2 registers): a
cell of queue 1 is dequeued while a cell of queue 0 reaches I3, and the
write lands on the bank that is read on the same edge.

Resolution: the bank is chosen against the R1 registers (design review
finding 2). No change is needed.

Testbench case: back-to-back dequeues of two queues under full ingress
load, with a bank-conflict assertion on every bank.

5.8 P4: admission without the reserve
-------------------------------------

Trace (reserve 0, two banks of four cells): packets of queue 0 take most
of both banks while queue 0 is dequeued, and the next write finds its
only free cells in the bank being read.

Resolution: the reserve of one bank (design review finding 4). No change
is needed.

Testbench case: fill the buffer to within ``MAX_CELLS`` + 256 cells with
long packets while one queue is dequeued, and check that no kept packet is
cut and no write waits.

5.9 P5: MAX_CELLS raised during a packet
----------------------------------------

Trace (``FIX_SAMPLE_MAX`` off, two banks of four cells, packets of up to
four cells): ``MAX_CELLS`` is 2 when a packet's first cell is admitted
against 2 + 4 free cells, and is raised to 4 before its second cell. The
packet takes four cells, and its fourth write finds free cells only in the
bank being read.

Resolution: ``MAX_CELLS`` is sampled with the first cell's decision and
used for the reserve check and the truncation, as the Admission section
states. No change is needed. Note that a raise by one cell is absorbed by
the one-cell margin of the reserve, so the fault needs a raise by two cells
or more.

Testbench case: with fewer than ``MAX_CELLS`` + 260 cells free, write
``MAX_CELLS`` from 2 to 282 between the first and second cell of a long
packet. The packet must be cut after 2 cells with ``tlast`` and ``tuser``.

6 Specification Changes
=======================

The models ask for these changes to the specification.

* Interface document, Resets, ``core_rst_n``: after "closes a frame in
  progress with a beat of tkeep = 0, tlast and tuser", add "and answers
  the realignment only after that beat is accepted".
* Block specification, Dequeue pipeline, R1: the pointer forwarded from the
  link read data is never used, because a port is not granted in two
  consecutive cycles and R1 and R2 therefore never hold the same queue.
  The path can be left out of the RTL, and the R1 row can read "head
  pointer driven to the link read address".

7 Running
=========

``make model`` runs both models and the copies with one choice switched
off, outside CI. It needs rumur and gcc, and writes the generated C, the
verifiers and their logs under ``build/model``. The verifiers are compiled
with ``-O2 -mcx16`` and run on two threads (``MODEL_THREADS``). Each run is
stopped after five minutes (``MODEL_TIMEOUT``) and then fails.
