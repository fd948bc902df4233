===================================
Aspidiske-TM Verification Plan
===================================

.. contents::
   :local:
   :depth: 1

1 Testbench
===========

The top-level testbench (``aspidiske_tb``) places the design once, as
``dut``, and checks it only at its ports. It is written from the
Aspidiske-TM Interface and Registers document and the Aspidiske-TM Block
Specification, not from the RTL. Each run is selected by ``+test=NAME``,
prints ``BENCH PASS`` as its last line when every check held, and ends
with ``BENCH FAIL`` on the first watchdog expiry or at the end of a run
with errors.

The bench contains these parts:

* an ingress driver that offers packets cell by cell, holds a cell while
  ``ing_ready`` is low, and leaves gaps before packets and between cells
  as a test asks;
* an APB4 master that counts the access phase of every access and checks
  ``apb_pslverr`` and the read data;
* a ``tready`` source for each tool port (held low, held high or random)
  and a beat monitor that passes every accepted beat to the model;
* a protocol checker on each AXI4-Stream master (``asp_tb_axis_check``);
* the transaction-level reference model (``asp_ref_model``), which
  predicts admission, the stored form of every packet, the order per
  queue and every counter.

Every byte of a packet is random, except byte 0, which holds the local
queue in bits [7:4] and the packet number within its queue in bits [3:0].
A frame is matched to its queue by that byte and then compared beat by
beat with the head packet of that queue. Frames of different queues of one
port can therefore come out in any order, while the order within a queue
and all data are exact.

The clocks run at their functional periods in every run: ``core_clk`` at
the period given by ``+period_ns`` (0.8888 ns), the tool clocks at 2.56 ns
and ``apb_clk`` at 10 ns. The tool clocks have different phases in most
runs, and in ``tool_reset`` and ``random`` periods that differ by up to
0.3%. All resets are asserted from time zero for 30 ns, so the core reset
covers far less than half of any run. No output is judged before its reset
has been asserted.

2 Reference Model
=================

The model follows the admission rule of section 4.1 of the interface
document. Cells that have left the buffer cannot be seen directly, so the
model keeps bounds on each queue length and on the free count:

* a cell whose first beat has been accepted at its port has been dequeued
  and freed;
* a port holds at most 24 cells that have been dequeued and not yet seen
  (a 4-cell input buffer, the 16-cell crossing FIFO, the gearbox and the
  output beat, with margin), and none while its tool side is held in
  reset from before its first packet.

A packet is predicted as kept or dropped when the rule gives the same
answer at both bounds. Otherwise it is undecided. Only packets marked
optional may be undecided, and an undecided packet is settled by
observation: it is kept if its frame appears, and dropped at admission if
a later packet of its queue comes out first or nothing comes by the end.
Every directed admission case keeps its port's tool side in reset, so
that all its decisions are exact.

The model counts per queue as the interface document states in section
4.4: ``TX_PACKETS`` at a frame's last beat, ``TX_BYTES`` at each cell's
last beat, ``DROP_PACKETS`` and ``DROP_BYTES`` for packets dropped at
admission, the cut remainder of truncated packets, and frames removed by a
tool reset. At the end of each run the bench waits until every port has
been idle for 400 core cycles, settles what is still expected, and reads
the counters of every queue that the run used.

3 Checks in Every Run
=====================

The checks below apply in every run, at every cycle where the output has a
defined value.

=================================================== ==========================================
Check                                               Reference (interface document)
=================================================== ==========================================
``ing_ready`` low while ``core_rst_n`` is low,      section 2.2, section 6
falling 1 ps after the reset, and high at every
other cycle once it has risen
No ingress, tool or APB transfer while the reset    section 6
of its domain is asserted
``txp_tvalid`` low 1 ps after ``tool_rst_np``       sections 2.3 and 6
falls; ``apb_pready`` low 1 ps after ``apb_rst_n``
falls
``tvalid`` held, with the beat unchanged, until     section 2.3
``tready``
``tkeep`` 0xFF on every beat but the last; on the   section 2.3
last, contiguous low lanes, or 0x00 only with
``tuser`` (core reset close)
Frame data, ``tkeep``, ``tlast`` and ``tuser``      sections 2.3, 4.2
against the model, whole packets in order per queue
Every APB access ends after 3 to 12 cycles of its   section 2.4
access phase
Counters, ``ADMIT_DROPS``, ``QUEUE_LEN``,           sections 3.2, 3.3, 4.4
``Q_PENDING``, ``STATUS`` and ``PORT_STATUS``
against the model at the end of the run
=================================================== ==========================================

The macro models stop the run on any read and write of one link or
free-list word on one edge (Aspidiske-TM Block Specification, section 3.4).

4 Runs
======

The runs are listed below. Each is an entry of ``plusargs`` in the design
description, and together they take about 8 s of simulation.

============== ==================================================================== ==============
Run            Stimulus and checks                                                  Covers
============== ==================================================================== ==============
workload       Burst of 256 cells in 8-cell packets (two queues per port) with all  3, 12
               tool ports in reset, one-cell probes every cycle, the tool resets
               released together, then 300 four-cell packets to 16 queues at a
               little above the drain rate. Prints the three figures of section 6
               and gives the activity for power.
admission      Port 3 held in tool reset. Threshold with exponent -6, resume mark,  4, 9, S3
               flow flag set and cleared, back-to-back packets of one flow at gaps
               of 0 to 3 cycles (dropped and kept), ``FLOW_CLEAR``,
               ``FLOW_ENABLE`` low, reserve at its limit, ``MAX_CELLS`` of 0, 4
               and 1,793, truncation. ``MAX_CELLS`` raised from 48 to 320 during
               a 320-cell packet with port 2 held (``tready`` low), then
               ``QUEUE_LEN``, ``Q_PENDING`` and ``FREE_CELLS`` compared.
drr_shaping    DRR with quanta of 64 and 192 bytes on port 0, a queue shaper at     3, S2
               0.75 bytes a cycle on port 1, the port shaper at 1 byte a cycle on
               port 2, and on port 3 one 3-cell packet in queue A followed by ten
               packets in queue B.
core_reset     Two core resets in traffic: one mid-packet at the ingress with port  5, 6
               1 holding a beat (``tready`` low), one with port 2's FIFO full. An
               APB read and write during the reset, registers read back at their
               reset values, the cell held through the reset taken in the first
               ready cycle.
apb_reset      Six APB resets cutting a write, and six cutting a read, at each      6
               edge of the access, with ingress traffic running. The first access
               starts in the first ``apb_clk`` cycle after the reset.
tool_reset     Each port reset in turn in traffic, port 2 with a full FIFO,         7, 12
               port 3 with random ``tready``. Lost frames and counters checked.
collisions     A second cell sent to a one-cell queue at offsets of 0 to 15 cycles  1, 2, S1
               after the first, on every port; a deep queue on port 0 drained
               back to back under full ingress load; random one- and two-cell
               packets of eight queues for link-word and bank sharing.
registers      Reset value of every register, byte strobes, reserved bits,          --
               read-only registers, unmapped addresses.
latency        Sixteen lone cells into idle ports at varied phases.                 13
random         Random packets of 1 to 10 cells to all 32 queues, random ``tready``  --
               on every port, a positive and a negative exponent.
============== ==================================================================== ==============

5 Design Review Findings and Further Cases
==========================================

The findings of the Aspidiske-TM Design Review, section 2, are covered as
listed below. Findings 8, 10 and 11 are physical, and the bench has no part
in them.

===== ============================================================================================
Case  How the bench covers it
===== ============================================================================================
1     ``collisions`` sends the second cell of a one-cell queue at every offset of 0 to 15 cycles
      after the first, so that its link write falls on each stage of the first cell's dequeue.
      A lost, repeated or foreign cell fails the frame comparison.
2     ``collisions`` drains a 96-cell queue back to back while the ingress writes every cycle.
      A bank conflict shows as wrong data. The conflict assertion itself is inside the design.
3     ``workload`` measures the dequeue rate (section 6), and ``drr_shaping`` checks the DRR
      share of two quanta with whole-packet frames.
4     ``admission`` fills a queue to its reserve and truncates over-length packets, with the
      cut cell ending its frame with ``tlast`` and ``tuser``.
5     ``core_reset`` holds a beat on port 1 through the reset and requires the beat, then one
      closing beat (``tkeep`` 0, ``tlast``, ``tuser``) and nothing older afterwards.
6     ``core_reset``, ``apb_reset`` and ``tool_reset`` assert each reset mid-cycle with a
      transfer offered, and the checks of section 3 require the handshake output low at once.
7     ``tool_reset`` resets every port in traffic and checks that every packet of other ports
      arrives, that the port resumes on a packet boundary, and that lost frames are counted in
      ``DROP_PACKETS`` and ``DROP_BYTES``.
9     ``admission`` sends two packets of one flow with their first cells 1 to 4 cycles apart,
      the first dropped and then the first keeping a flagged flow in a short queue.
12    ``workload`` and ``tool_reset`` send bursts that stop at packet ends through every
      crossing FIFO. The bound itself is a timing check of sign-off.
13    ``latency`` checks the time from ingress to the first beat of a lone cell (section 6).
S1    ``collisions`` interleaves one- and two-cell packets of eight queues at full rate while
      all ports drain, so that two queues use the two entries of one link word in one cycle.
      Cells are placed by the design, so the case is made likely, not certain. The macro
      models stop the run on any same-word read and write.
S2    ``drr_shaping`` requires queue B's 80 beats to follow queue A's packet within 96 tool
      cycles.
S3    ``admission`` raises ``MAX_CELLS`` from 48 to 320 during a 320-cell packet with port 2
      held, and requires the cut at 48 cells, an uncut 20-cell packet after it, and free cells
      and queue lengths that add up to 2,048.
S4    Port budgets against the clock are a timing case, covered by sign-off timing at every
      corner. No bench run applies.
===== ============================================================================================

6 Figures and Limits
====================

The workload prints three figures, whose goals are 288, 288 and 25 Gb/s.

``FIGURE write_gbps`` is 288 times the cells written per cycle over the
256-cell burst, from its first transfer to its last. Every packet of the
burst must be kept and come out whole, or its cells are not counted.

``FIGURE read_gbps`` is 288 times the cells dequeued per cycle over the
first 64 dequeues after the tool resets end. Dequeues are not visible at
the ports, so they are measured through admission. ``MAX_CELLS`` is set to
1,536 before the burst, so that after the burst the free count equals the
reserve (1,792 cells). Probes of one cell follow the burst, one every
cycle, and each is kept only if a dequeue has freed a cell since the
previous kept probe. The kept probes, seen later at the ports, therefore
follow the freed cells one for one, delayed by the fixed time from a
dequeue to its return to the free count. The figure is 288 x 64 divided by
the cycles from the first to the 64th kept probe after the release. All
four tool clocks are in phase in this run, so the four ports leave reset
in the same core cycle and all have credit.

``FIGURE tool_min_gbps`` is the slowest port's rate over 1,024 accepted
beats, starting 200 ns into the sustained load, with shapers off and
``tready`` high.

The latency run requires the time from the ingress transfer of a lone cell
to its first beat to lie between 12 core cycles and 40 ns. The upper limit
is 24 core cycles of pipeline and request path (21.3 ns) and six tool
cycles of crossing (15.4 ns), rounded up. The six-cycle latencies of
section 7 of the interface document are internal and are not checked
cycle by cycle.

7 Readings of the Specification
===============================

Where the interface document leaves a choice, the bench takes the reading
below.

* A shaper bucket is limited to its size on the cycle after a size write.
  The shaper runs program the size before they send traffic.
* After a core reset, a port may complete the beat it presented at the
  reset and must then send one closing beat if a frame was open. Any other
  beat before new traffic is an error.
* A cell whose last beat is accepted before a tool reset counts in
  ``TX_BYTES``, however close the reset follows it.
* A write cut by ``apb_rst_n`` may or may not have taken effect, and the
  bench accepts either value, but never another one.
* Offsets 0x180 to 0x18C of a port block (local queue 8 at Q = 8) are
  taken as unmapped and are not accessed, since the address map states
  0x10C + 16Q as the first unmapped offset.
