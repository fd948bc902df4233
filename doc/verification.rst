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
with errors. The same bench tests the partition where it stands, as
``dut.u_port0``, in the partition's sign-off configuration.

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

The model counts per queue as section 4.4 of the interface document
states: ``TX_PACKETS`` at a frame's last beat, ``TX_BYTES`` at each cell's
last beat, ``DROP_PACKETS`` and ``DROP_BYTES`` for packets dropped at
admission, the cut remainder of truncated packets, and frames removed by a
tool reset. A cell whose last beat was accepted no more than three core
cycles before its port's tool reset asserts may be counted either way,
with its frame when it ends one. The model keeps such cells apart, and a
queue's six counter words must match it with some of them moved from the
transmit to the drop counters. Every other cell is counted exactly. At the
end of each run the bench waits until every port has been idle for 400
core cycles, settles what is still expected, and reads the counters of
every queue that the run used.

3 Checks in Every Run
=====================

The checks below apply in every run, at every cycle where the output has a
defined value.

=================================================== ==========================================
Check                                               Reference (interface document)
=================================================== ==========================================
``ing_ready`` low while ``core_rst_n`` is low,      sections 2.2, 6
falling 1 ps after the reset, rising at the
seventh ``core_clk`` edge after the release (see
section 8), and high at every other cycle once it
has risen
No ingress, tool or APB transfer while the reset    section 6
of its domain is asserted
``txp_tvalid`` low 1 ps after ``tool_rst_np``       sections 2.3, 6
falls; ``apb_pready`` low 1 ps after ``apb_rst_n``
falls
``tvalid`` held, with the beat unchanged, until     section 2.3
``tready``
``tkeep`` 0xFF on every beat but the last; on the   section 2.3
last, contiguous low lanes, or 0x00 only with
``tuser`` (core reset close)
``tuser`` low on every beat without ``tlast``       section 4.4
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

The runs are listed below. Each is an entry of ``plusargs`` in both design
descriptions. Release 1.0's eleven runs, without ``min_free``, took 16.2 s
of simulation in the bench check of ``signoff run signoff/aspidiske.toml
--only bench,mutants`` (``tool_release`` 0.8 s of it).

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
               of 0 to 3 cycles (dropped and kept), one-cell packets of one queue
               back to back at its threshold (the one ahead kept, and dropped by
               its flag), ``FLOW_CLEAR`` over flags in every part of the table,
               with and without its byte strobe and with ``FLOW_ENABLE`` written
               low in the same access, ``FLOW_CLEAR`` landing in a stream of
               dropped flows, ``FLOW_ENABLE`` low, reserve at its limit,
               ``MAX_CELLS`` of 0, 4 and 1,793, truncation. ``MAX_CELLS`` raised
               from 48 to 320 during a 320-cell packet with port 2 held (``tready``
               low), then ``QUEUE_LEN``, ``Q_PENDING`` and ``FREE_CELLS`` compared.
drr_shaping    DRR with quanta of 64 and 448 bytes on port 0, whose ``Q_PENDING``   3, S2
               words (up to 255 cells and 16 packets) and ``PORT_STATUS`` are read
               while it waits in tool reset, a queue shaper at 0.75 bytes a cycle
               on port 1, the port shaper at 1 byte a cycle on port 2, and on port
               3 one 3-cell packet in queue A followed by ten packets in queue B.
core_reset     One flow in each row of the flow table kept after reset, flagged,    5, 6
               and kept again after the first of two core resets in traffic
               (``RESUME_MARK`` of 0, so that a flag alone decides). Every rate,
               burst and quantum word written before that reset and read at its
               reset value after it. The first reset is mid-packet at the ingress
               with port 1 holding a beat (``tready`` low), the second with port
               2's FIFO full. An APB read and write during the reset, registers
               read back at their reset values, the cell held through the reset
               taken in the first ready cycle.
apb_reset      Six APB resets cutting a write, and six cutting a read, at each edge 6
               of the access, with ingress traffic running. The first access starts
               in the first ``apb_clk`` cycle after the reset.
tool_reset     Each port reset in turn in traffic, 0.7 ns after a tool edge, port 2 7, 12
               with a full FIFO, port 3 with random ``tready``. Then a reset two
               cells into a 40-cell frame on every port, twice on port 0 (both of
               its queues), so that the input buffer discards the rest of the
               packet. Lost frames, framing after the reset, counters of the used
               queues, and zero counters of every other queue checked.
collisions     A second cell sent to a one-cell queue at offsets of 0 to 15 cycles  1, 2, S1
               after the first, on every port; a deep queue on port 0 drained back
               to back under full ingress load; random one- and two-cell packets of
               eight queues for link-word and bank sharing.
registers      Reset value of every register, byte strobes (also on ``CONTROL`` and --
               ``QUEUE_CFG``), reserved bits, read-only registers, unmapped offsets
               in every block. Every rate, burst and quantum word of every port is
               read at reset, written with a value of its own, hit by writes to
               unmapped offsets that an alias in the decode would reach, and read
               back.
latency        Sixteen lone cells into idle ports at varied phases.                 13
random         Every queue shaper at 0.199 bytes a cycle, then every port shaper at --
               1 byte a cycle, each with a 64-byte bucket left to fill for 3,000
               cycles first. Then random packets of 1 to 10 cells to all 32 queues
               with both shapers on at their reset rates, random ``tready`` on
               every port, a positive and a negative exponent.
min_free       Fills, reads and resets around ``MIN_FREE`` (section 9).             E1, E3, E5
tool_release   Each idle port reset ten times: three resets held over many tool     --
               edges and released at three phases, three pulses that span no tool
               edge, each after a pulse with nothing waiting that leaves the FIFO
               pointers at zero, and one pulse over one tool edge. A one-cell
               packet waits at every release but the pointer-clearing pulses, and
               its first beat must be accepted on exactly the ``tool_clk`` edge
               of the restart sequence (interface document, section 6), with
               ``tvalid`` low on every edge before it.
============== ==================================================================== ==============

The shaper rates are measured from the start of a flow's third frame to
the start of its last, over 12 frames of 64 bytes per queue and 16 per
port, and must lie within 0.15 to 0.27 and 0.8 to 1.25 bytes a cycle. Two
requests can be open before a charge lands, so a bucket lets up to two
frames through ahead of its rate, which sets the margins.

The unmapped offsets read in ``registers`` are 0x01C (0x018 in release
1.0, which has no ``MIN_FREE``), 0x0FC, 0x180, 0x1FC, 0x280, 0x2FC, 0x300,
0x3FC, 0x800 and 0xFFC of the top block, and 0x010, 0x0FC, 0x180, 0x18C,
0x1FC, 0x200, 0x3FC, 0x418, 0x4FC, 0x500, 0x7FC, 0x800, 0xC00 and 0xFFC of
the port blocks (half of them on each port), which follow from Q = 8. Each
must end with ``pslverr`` and read data 0.

In the ``FLOW_CLEAR`` stream, 96 one-cell packets of new flows are dropped
one a cycle in a full queue while ``CONTROL`` is written with 0x3. The
same flows then go, in the same order, to a queue above the resume mark.
Flows flagged before the clear edge must be kept and flows flagged after
it dropped, so the design may keep only a leading run of them, which must
be neither empty nor all 96. The run reads its length from ``QUEUE_LEN``
and then requires those frames, in order, at the end.

5 Design Review Findings
========================

The findings of the Aspidiske-TM Design Review, section 2, are covered as
listed below.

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
      ``DROP_PACKETS`` and ``DROP_BYTES``, exactly outside the counting window of section 2.
8     A physical finding, covered by placed timing at SS and the skew schedule. No bench run applies.
9     ``admission`` sends two packets of one flow with their first cells 1 to 4 cycles apart,
      the first dropped and then the first keeping a flagged flow in a short queue.
10    A physical finding, covered by the floorplan check of pin sides in CI. No bench run applies.
11    A scan finding, covered by the scan shift simulation through every chain. No bench run applies.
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

7 Mutants and Coverage
======================

Mutants and coverage are measured by sign-off over every run, on the
top level and on the partition as it stands in the top (``dut.u_port0``).
The figures below are those of the release run at ``812c668``
(``make signoff``, ``runs/release-1.0.rst``), which equal those of the
runs named.

============== ================== ================== ==============================================================
Configuration  Mutants, all       Mutants, control   Run
============== ================== ================== ==============================================================
aspidiske      29 of 30 (96.7%)   19 of 20 (95%)     ``signoff run signoff/aspidiske.toml --only bench,mutants``
tool_port      29 of 30 (96.7%)   17 of 20 (85%)     ``signoff run signoff/tool_port.toml --only bench,mutants``
============== ================== ================== ==============================================================

The bars are 26 of 30 mutants drawn over all modules and 14 of 20 drawn in
control logic. The first draw left 7 survivors on the top level (27 and 16
caught) and 16 on the partition (23 and 11 caught). Every survivor was
answered with a directed case where a port can show it, as listed below.
The survivors left in the figures above are the ones marked "none".

==================== ==================================== ==================================================
Mutant               Change                               Answer
==================== ==================================== ==================================================
top 8                flow table row 3 not clocked in      ``core_reset``: one flow per row before and after
                     reset                                a core reset
top 13               a queue shaper of port 3 never open  ``random``: every queue shaper in use
top 25               crossing FIFO macro of port 3 read   none: read data is used only in the cycle after a
                     every cycle                          fetch, so extra reads change no output
top 90               a spill does not grow bank 3's free  none: each spill into bank 3 loses its index, but
                     stack                                the bank's last three cells always return to its
                                                          prefetch, so at most 253 are lost while the
                                                          reserve keeps 256 cells free. A pop then fails only
                                                          when every free cell lies in the bank read on the
                                                          same edge. On a copy of the RTL with the change,
                                                          three fills to the reserve and 30,000 one-cell
                                                          packets at the reserve with every port draining
                                                          lost 253 cells and left a single bank to allocate
                                                          from 7 times, but no pop failed
top 98               every port 2 write selects queue 6's ``registers``: every configuration word
                     quantum
top 102              cell ahead taken as kept when it was ``admission``: one-cell packets back to back at
                     dropped                              the threshold
top 108              first stage of port 0's tool reset   ``tool_release``: first beat on the exact
                     synchronizer not reset               ``tool_clk`` edge after pulses that span no tool
                                                          edge
port 3               input buffer discards counted in     ``tool_reset``: resets inside 40-cell frames on
                     another queue                        both queues of port 0
port 8               queue 7 bucket never capped          ``random``: buckets left to fill before traffic
port 10              one configuration lane clocked on    none: the write still lands within its cycle
                     the falling edge
port 17, 91, 93, 103 configuration word selects and lane  ``registers``: every configuration word
                     enables
port 19              reset value of queue 4's quantum     ``registers``: every reset value
port 23              bit 7 of the pending cell count      ``drr_shaping``: 255 pending cells read
port 29              bit 8 of queue 1's quantum           ``drr_shaping``: quantum of 448 bytes
port 94              fetch pointer cleared by             none: the first tool edge of a reset sets
                     ``!running`` alone                   ``align_ack``, so ``running`` is low on the second
                                                          and clears the pointer there. The reset lasts at
                                                          least two edges, and between them ``fetch`` is
                                                          low, so only the FIFO macro's read address differs
                                                          while its read enable is low. In scan mode the
                                                          synchronized reset never asserts
port 95              a drop counter's clock gate held     none: the counter adds zero when it has no event
                     open
port 98, 109         queue 2 counts other queues' lost    ``tool_reset``: counters of unused queues stay at
                     cells                                0
port 102             register request pin flop not reset  none: ``reg_req`` is the top's ``port_req``, cleared
                                                          by the top's core reset synchronizer, which
                                                          releases on the same edge as the partition's. The
                                                          flop can hold a request only from the first edge
                                                          of a reset. The reset overrides every register
                                                          that the access could write, and its read data
                                                          reaches no top output, because the top takes it
                                                          only with ``reg_ack``, which the reset holds low.
                                                          The partition's own ``reg_rdata`` shows it for one
                                                          cycle, which the unit bench ``tool_port_tb``
                                                          checks with a read offered on the first edge of a
                                                          core reset
port 107             one configuration lane not reset     ``core_reset``: every configuration word written
                                                          before the reset and read at its reset value after
==================== ==================================== ==================================================

The coverage of the RTL over all runs is given below, as the release
run at ``812c668`` measured it with the ``tool_release`` run included.
The bar is 90% of lines and of branches.

============== ================== ================== ========================================================
Configuration  Lines              Branches           Run
============== ================== ================== ========================================================
aspidiske      881 of 881 (100%)  380 of 385 (98.7%) ``signoff run signoff/aspidiske.toml --only coverage``
tool_port      370 of 370 (100%)  159 of 159 (100%)  ``signoff run signoff/tool_port.toml --only coverage``
============== ================== ================== ========================================================

The five branches that no run reaches are listed below with the reason.

============================== ============================================================================
Place                          Reason
============================== ============================================================================
``asp_llm.sv`` 138 and 139     The chased pointer is never selected, because a port, and with it a queue,
                               is never granted in two consecutive cycles (Aspidiske-TM Block
                               Specification, section 3.3).
``asp_link_store.sv`` 132      A write that meets a read of its word while the one-word buffer already
                               holds that word. It needs two link reads of one word in consecutive cycles
                               with a link write to it in each, and cell placement is the design's own, so
                               no port stimulus aims at it.
``asp_flow_table.sv`` 65,      The final else of a register whose clock gate opens only for the branches
``asp_free_lists.sv`` 202      above it.
============================== ============================================================================

The bench does not check the internal six-cycle latencies, the Gray pointer
bound or the bank-conflict assertion, which belong to the design and to
sign-off timing. The unit benches under ``tb/unit`` are not part of these
figures.

8 Readings of the Specification
===============================

Where the interface document leaves a choice, the bench takes the reading
below.

* The counting window before a tool reset is measured from the tool edge
  on which the cell's last beat was accepted to the fall of
  ``tool_rst_np``, and is three periods of ``core_clk`` (2.67 ns) long.
* A write cut by ``apb_rst_n`` may or may not have taken effect, and the
  bench accepts either value, but never another one.
* Counter words 6 and 7 of a queue (offsets 0x418 + 32i and 0x41C + 32i)
  hold no register and are taken as unmapped.

9 Release 1.1: MIN_FREE
=======================

Release 1.1's bench was release 1.0's with ``eco/tb.patch`` applied to a
copy (``make eco1-sources`` at ``94a1251``). Its design description,
``designs/aspidiske_eco1.json``, added one run, ``min_free``, so the bench
has 12 runs. From release 2.0 on the patch is part of ``tb/`` and
``min_free`` is a run of both design descriptions (section 10).
``registers`` reads 0x01C in place of 0x018 as its unmapped top offset,
since 0x018 now holds ``MIN_FREE``; it also checks the register's reset
value and that a write is ignored without an error. ``core_reset`` reads
``MIN_FREE`` with a read in flight across the reset (``pslverr`` and data
0), in the first ``apb_clk`` cycle after the release (``pslverr``), and
then requires the first read to return the model's lowest count since the
free lists became ready.

``min_free`` holds the tool ports in reset while it fills, so that cells
only arrive and the reference model's lowest free count is exact. It
reads:

* a read whose cell lands on the last core edge that the read still sees,
  found by sweeping ``STATUS`` reads: the read must not return the new low,
  and the next one must;
* reads back to back with ``psel`` held, and two with no change of count;
* a fill to the admission reserve, where ``MIN_FREE`` must equal the
  model's lowest count exactly (1,272 in the run), then 2,048 after the
  drain, with writes to 0x018 while the count climbs;
* reads in a lone cell's dip, where the next watch starts from the count
  of the read's own cycle;
* reads cut by ``apb_rst_n`` during the fill and during the climb, where
  the following read must lie between ``STATUS`` reads taken around it and
  show that the discarded read restarted the watch;
* a read whose request has left the APB side but not yet been taken when
  ``apb_rst_n`` asserts, and an access whose master holds ``psel`` and
  ``penable`` through the reset, which must end without ``pslverr`` with a
  value between the ``STATUS`` reads around it;
* a pulse on ``apb_rst_n`` between two ``apb_clk`` edges while
  ``apb_pready`` is high, after which the read must end on the next edge
  with the model's value.

Figures of the configuration ``signoff/aspidiske_eco1.toml`` at release
1.1 (sign-off runs with ``--only design,bench`` and ``--only
mutants,coverage`` on the bench patch with the three APB reset cases
above): bench 12 runs in 13.3 s of its 40 s budget on a loaded machine
(12.3 s before those cases), with write, read and tool figures unchanged
(288, 288 and 25 Gb/s); mutants 29 of 30 and 19 of 20; coverage 888 of
888 lines and 384 of 389 branches. The one mutant drawn in the new logic (99, the
comparator held at 0) is caught by ``min_free``; the survivors are
release 1.0's 25 and 90 (section 7). Each new check was seen to fail on a
copy of the patched RTL with one fault: the read returning the new low,
no restart on a read, a wrong reset value or no reset, the error term
still set, a write that restarts the watch, a restart from 2,048, and
stuck decode, strobe and comparator terms.

The bench writer's readings of section 3.4: a ``STATUS`` read and a
``MIN_FREE`` read reach the core side at the same point of their accesses,
and a ``STATUS`` read returns the count of its core-side cycle; the value
before the free lists are ready cannot be read over APB, so the first read
after a core reset stands for it; a port whose ``tready`` is low still
dequeues about 24 cells into its buffers, so a fill that must be exact
holds the ports in tool reset instead.

10 Release 2.0: Clock Gating
============================

Release 2.0 keeps the function of release 1.1. It clocks every SRAM macro
only on the cycles that access it, loads the ingress data and bank
address registers only under their valid bits, and carries ``MIN_FREE``
in the RTL. Every new gate is a ``clock_gate`` with its test enable on
``scan_en``. A gate that fails to open loses a write or a read and shows
at the ports as wrong or missing data. A gate that stays open changes
only the power, so no bench can see it, and the own target check and
sign-off power judge it instead.

10.1 Fold-in
------------

From ``5dbe458`` on, ``asp_regs`` holds release 1.1's ``MIN_FREE``
change, and ``tb/`` holds release 1.1's patched top-level bench and
reference model, which the sign-off lock now lists (LOCK PASS, 15 files).
``+test=min_free`` is a run of both design descriptions. On the folded
RTL the bench passed 20 of 20 items at the top and 16 of 16 in the
partition, with the workload figures at 288, 288 and 25 Gb/s.

The register unit bench (``tb/unit/asp_apb_tb.sv``) is not locked. Its
unmapped top probe moves from 0x018 to 0x01C, and it adds the
``MIN_FREE`` cases below, in which the bench drives the free count
directly.

========================= =========================================== ==================================
Case                      Stimulus                                    Expected reads
========================= =========================================== ==================================
First watch               Count at 1,234 since the core reset         1,234
Read-clear                A low of 1,000 for five cycles, then 1,500  1,000, then 1,500
Write                     A low of 1,300, then a write to 0x018       No ``pslverr``; the next read
                                                                      returns 1,300
New low on the read       A low of 700 in the cycle the read is taken 1,500, then 700
Core reset                Count at 2,048 through a core reset         2,048, then the count (1,234)
========================= =========================================== ==================================

Each case was seen to fail on at least one of three copies of
``asp_regs`` with a fault: the read-clear removed, a reset value of 0,
and a read decode that also takes writes.

10.2 Gated Macro Clocks
-----------------------

The unit bench ``tb/unit/asp_macro_clock_tb.sv`` (``f62f09a``) drives
``asp_cell_buffer`` and ``asp_link_store`` and counts the rising edges at
every bank ``clk`` and link ``rclk`` and ``wclk`` pin. It requires no edge
in 20 idle cycles, one edge on the written bank for a cell write and one
on the same bank for its read, one write-clock edge on the written link
macro alone, one read-clock edge on the read link macro alone, and an edge
on every pin in every cycle while ``scan_en`` is high. It was seen to fail
on three copies: one with the bank gate's enable tied high, one with the
link write gate's, and the grant-gated RTL, where one read gave a
read-clock edge on all eight link macros. ``make unit-benches`` runs six benches.

With its clock gated, a macro model no longer drives X between reads.
Its read data keeps the last word read, and every reader masks it with
its own valid bit: ``bank_read_r3`` in ``asp_cell_buffer``, ``pending``
in ``asp_free_lists``, ``deq_valid`` in ``asp_llm``, and ``in_flight``
and the skid register in ``tp_fifo``. A reader that used the data outside
its read cycle would now take a stale word instead of X, which the bench
sees only as wrong data at a port.

The gates and the checks that judge them are listed below. Every group
is also covered by the top-level bench through the function of the unit
behind it.

====================================== ==================================== ====================================
Gate                                   Enable                               Judged by
====================================== ==================================== ====================================
Bank ``clk`` (8)                       ``bank_ce``, registered              ``asp_macro_clock_tb``, target check
Link ``wclk`` (8)                      ``port_wen``                         ``asp_macro_clock_tb``, target check
Link ``rclk`` (8)                      ``read_here`` of the macro           ``asp_macro_clock_tb``, target check
Free-list ``rclk`` and ``wclk`` (4)    ``ren`` and ``wen``                  target check
FIFO ``wclk`` and ``rclk`` (4)         ``wr_valid`` and ``fetch``           target check
``i0_data``                            ``ing_valid``                        gated-flop floor, crossings
``i1_data``, ``adm_data``              ``i0_valid``, ``i1_valid``           gated-flop floor
Bank addresses (8)                     ``write_select | read_select``       gated-flop floor
====================================== ==================================== ====================================

The counts in brackets are for the whole block, with one FIFO in each
partition. ``i0_data`` is gated on ``ing_valid`` alone, because
``ing_ready`` carries the raw core reset, which must reach no clock gate.
The data is read only under ``i0_valid``, so a load without ready is
harmless. The enable slack of every group is reported by ``make
gate-enables-LEVEL`` (section 10.4).

10.3 Mutants and Coverage
-------------------------

The figures below were measured by sign-off's mutant and coverage checks
over every run, first on the RTL with the link read clocks gated on the
dequeue grant (``e761be1``) and then on the release RTL, with each link
read clock gated on its own macro's read enable.

.. list-table::
   :header-rows: 1
   :widths: 16 14 26 44

   * - Configuration
     - RTL
     - Mutants, all and control
     - Lines and branches
   * - ``aspidiske``
     - ``e761be1``
     - 29 of 30, 19 of 20
     - 891 of 891 (100%), 384 of 389 (98.7%)
   * - ``tool_port``
     - ``e761be1``
     - 29 of 30, 17 of 20
     - 370 of 370 (100%), 159 of 159 (100%)
   * - ``aspidiske``
     - release 2.0
     - 29 of 30, 19 of 20
     - 891 of 891 (100%), 384 of 389 (98.7%)
   * - ``tool_port``
     - release 2.0
     - 29 of 30, 17 of 20
     - 370 of 370 (100%), 159 of 159 (100%)

The survivors are those of release 1.1: top 25 and 90, and partition 10,
94, 95 and 102, with the reasons of section 7. Top 25
(``u_port3.u_fifo.u_ram.ren`` stuck at 1) changes nothing at a port,
because the FIFO's read clock is now gated on ``fetch`` as well, and the
read data is used only in the cycle after a fetch. No drawn mutant landed
on the enable of a new gate.

10.4 Own Checks
---------------

``make check-targets-LEVEL`` fails when fewer flops than the level's
floor take their clock through a gate (``clock_gating``), and when any
memory clock pin is not driven through a gate (``memory_clock_gates``).
The top's floor is release 1.1's 5,850 gated flops and the 832 newly
gated ones. ``make check-targets-cases`` requires two bad cases on the placed
partition to fail on those lines: ``tests/cases/targets_gated_floor.tcl``
moves the flops of one gate to its input clock (``clock_gating``), and
``tests/cases/targets_memory_ungated.tcl`` moves the FIFO's write clock
off its gate (``memory_clock_gates``). The floors and the routed release 2.0 layouts are listed
below.

============== ============ ===================== =====================
Level          Floor        Gated flops, routed   Memory clock pins
============== ============ ===================== =====================
``aspidiske``  6,682        6,682 of 7,463        32 of 32
``tool_port``  3,980        3,980 of 4,666        2 of 2
============== ============ ===================== =====================

``make gate-enables-LEVEL`` reports the worst enable slack of each gate
group at SS and FF in both modes, and fails where a functional enable is
untimed. ``make check-gate-enables-cases`` requires that failure on
``tests/cases/gate_enables_false_path.sdc``. The placed trial's figures
are in ``runs/release-2.0-trials.rst``, section 4.

Sign-off's crossing check would find the raw core reset if it reached a
clock gate. In the release 2.0 record runs it gave 6 of 6 in the partition
and 10 of 10 at the top. Power is judged by sign-off on the workload
run at TT in functional mode, against the goals of release 2.0 (at most
150 mW at the top and 7.5 mW in the partition).

10.5 Not Checked
----------------

* No bench measures power. A gate held open, or a macro clocked more
  often than it is accessed, shows only in sign-off's power figure.
* Gate enables are judged by static timing (the placed trial and
  sign-off slack), not by a simulation with delays. The RTL simulation
  runs every gate without delay.
* No mutant landed on a new gate enable, so the mutant figures say
  nothing of the gates.
* ``asp_macro_clock_tb`` covers the bank and link gates only. The
  free-list, FIFO and ingress register gates are judged by the function
  of their units in the top-level bench and by the target check.
* The gated-flop floor counts flops. It would pass a build in which one
  register group lost its gate while another of the same size gained one.

11 Hold Cells and Clock Sinks
=============================

11.1 Hold Cells
---------------

From release 2.1 on, hold repair may place the kit's delay
cells (``HB1xp67`` to ``HB4xp67``) as well as buffers. A cell is a hold
cell when its name matches the flow's pattern (``^hold``) or it is
listed in a stage's ``hold_buffers.txt``. ``make check-targets-LEVEL``
counts a hold cell toward the share when its Liberty cell is a buffer
by function (one input, and an output equal to it), which takes in the
delay cells. A hold cell of any other function fails
``hold_buffer_names``. The database session and each timing session
read the share through the same procedure, so they print the same area
and count for the same layout. Each share line also gives the number of
delay cells among the hold cells. The kit's Liberty carries no cell
footprints, so that split goes by the ``HB`` name and serves the text
only.

The share is taken of the standard-cell Liberty area, without taps,
fill, decap, macros and partitions. The bounds are listed below.

====================== ========== ========================= =========== ===========
Item                   Session    Bound                     tool_port   aspidiske
====================== ========== ========================= =========== ===========
``hold_buffer_area``   both       specification's limit     8.0%        10.0%
``hold_buffer_goal``   both       goal of this release      2.6%        6.0%
``hold_floor``         timing     worst hold slack at FF    +4.5 ps     +5.0 ps
====================== ========== ========================= =========== ===========

The timing sessions give the share items once for each mode and corner
(``hold_buffer_goal/shift/tt``), and the floor once for each mode
(``hold_floor/func/ff``).

11.2 Bad Cases
--------------

``make check-targets-cases`` requires each case below to fail on its
item. Every case starts from the routed database of its level. A case
that must raise the share names data buffers of the layout as hold
cells until its share is reached, so that it does not rest on the
layout's own hold-cell count.

=================================== ======================== ===============================================
Case                                Item                     Change
=================================== ======================== ===============================================
``targets_hold_share.tcl``          ``hold_buffer_area``     partition hold cells and data buffers made
                                                             BUFx24 under hold names, to 9%
``targets_hold_delay_cells.tcl``    ``hold_buffer_goal``     partition hold cells made HB4xp67, data buffers
                                                             made HB1xp67 under hold names, to 2.7%
``targets_hold_goal.tcl``           ``hold_buffer_goal``     top hold cells made BUFx2, data buffers named
                                                             as hold cells, to 7.0%
``targets_hold_names.tcl``          ``hold_buffer_names``    ten partition hold buffers made INVx2
``targets_hold_floor.tcl``          ``hold_floor/func/ff``   partition hold cells taken out, their loads
                                                             joined to their inputs
=================================== ======================== ===============================================

On the release 2.1 layouts the delay cell case reads 2.70% of
3,298.2 um2 with 1,206 hold cells, all of them delay cells; without the
delay cells its share would be zero. Each of its data buffers takes the
smaller HB1xp67, so utilization stays in its band. The top case reads
7.00%, between the goal and the limit, and the floor case takes the
partition's worst hold slack at FF from +10.2 to -13.0 ps. The cases
were first written against the release 2.0 layouts, where fixed counts
sufficed; on the release 2.1 layouts, with fewer and smaller hold cells,
three of them passed, and they were rewritten as above.
``targets_hold_share.tcl`` also fails ``utilization`` and
``hold_buffer_goal``, and the top-level timing case
``targets_port_clock.tcl`` also fails ``hold_floor/func/ff``, because
its slowed ingress clock leaves delay the capture of the paths into
those registers.

11.3 Release 2.0 Layouts
------------------------

The routed release 2.0 layouts read as below. Neither contains a
delay cell. The top fails its goal, because its layout was built
against the 10% limit alone (its share varied between 6.2% and 9.4%
across trial builds that differed in gate placement, link read enables,
outline and partition pin aim, see ``doc/release.rst``).

============== ========= =========== ============= ====================================
Level          Share     Hold cells  Delay cells   Worst hold slack at FF, func / shift
============== ========= =========== ============= ====================================
``tool_port``  1.97%     758         0             +6.0 / +6.0 ps
``aspidiske``  9.03%     6,486       0             +7.8 / +7.8 ps
============== ========= =========== ============= ====================================

11.4 Clock Sinks
----------------

For each clock that it checks, the database session notes the earliest
and the latest unscheduled sink with their arrivals (``NOTE
CLOCK/sinks``), which are the two pins that bound the skew. The
partition's ``tool_clk`` skew of 47.4 ps runs from
``u_axis.tx_tdata[47]`` (66.7 ps) to the FIFO macro's read clock pin
``u_fifo.u_ram.u_macro/rclk`` (114.1 ps). The latest sink is the macro
pin, whose branch sets the skew against the register leaves.

11.5 Release 2.1 Layouts
------------------------

In release 2.1 the hold repair uses the delay cells, and the scan chains
are stitched again by clock leaf after the tree is built. The scan shift
check (``make check-scan-LEVEL``) traced every chain of the new order from
its port to its last flop and shifted 128 bits through it with no
mismatch, and the chain table of the integration notes follows it. The
target check reads the routed layouts as below, the same in every
corner and mode.

============== ========= =========== ============= ====================================
Level          Share     Hold cells  Delay cells   Worst hold slack at FF, func / shift
============== ========= =========== ============= ====================================
``tool_port``  0.75%     428         427           +10.2 / +10.2 ps
``aspidiske``  3.91%     3,514       3,472         +10.8 / +10.8 ps
============== ========= =========== ============= ====================================

The partition's ``tool_clk`` skew is now 21.3 ps, from
``u_fifo.skid_data[54]`` (80.6 ps) to the FIFO macro's ``rclk`` pin
(101.9 ps), which is still the latest sink.

11.6 Not Checked
----------------

* Hold slack at SS and TT is printed with the share, not judged.
* A delay cell that is named neither by the pattern nor in a list is
  counted as an ordinary standard cell.

12 The 1.2 GHz Grade
====================

Release 3.0 signs one layout of each level off at two clocks. The plan
adds the following. The sign-off runs and own checks named below ran in
the record runs' make (``runs/release-3.0.rst``, section 3).

- The grade's configurations ``tool_port_1200`` and ``aspidiske_1200``
  run every whole sign-off check, the top bench with ``core_clk`` at
  833.3 ps among them, and CI runs their ``lock``, ``design`` and
  ``bench`` beside the 1.125 GHz function runs.
- The own checks add flat timing in functional mode at 833.3 ps for
  each level (``make check-flat-1200``, ``make check-flat-tool_port-1200``):
  +19.8 ps at the top and +17.7 ps in the partition at SS. Shift is the
  same at both grades and is timed once.
- The unit benches under ``tb/unit`` ran unchanged on the changed link
  store: ``make unit-benches`` at ``ce60b26`` passed all six
  (``asp_llm_tb``, ``asp_ingress_tb``, ``asp_apb_tb``, ``tp_control_tb``,
  ``tool_port_tb`` and ``asp_macro_clock_tb``).
- ``tool_port_tb`` and ``asp_apb_tb`` also check resets that fall inside
  a capture window. The reset falls 5 ps (3 ps in the APB bench) before a
  clock edge, and after that edge the registers named below are forced to
  the values that they would have taken without the reset, as flops that
  resolve late would, and released before the next edge. From ``8002305``
  on these registers read copies of the resets that assert on an edge, so
  they already hold those values and no force is applied. Each case
  passed there for seeds 1 to 12, and each was seen to fail at
  ``701cf4e``, whose registers take the resets directly, as the table
  below shows.

  ================ ========================= ==================== ============================== ==============================
  Bench            Reset and edge            Registers missing it Required                       Result at ``701cf4e``
  ================ ========================= ==================== ============================== ==============================
  ``tool_port_tb`` ``core_rst_n`` for 40     ``align_req``        ``tool_ready`` and             port not ready 500 cycles
                   cycles, core edge in the                       ``TOOL_READY`` back within     later, no frame sent
                   ``tool_ready`` state                           500 cycles, 10 new frames sent
  ``tool_port_tb`` the same, for 2 cycles    ``tool_ready``       the same, and transmit events  transmit events for beats
                                                                  equal to accepted cells        never accepted, port stalled
  ``tool_port_tb`` ``core_rst_n`` for 6      ``beat_valid``       no beat accepted twice, one    the accepted beat presented
                   cycles, tool edge that                         closing beat, restart as above again
                   accepts a beat mid-frame
  ``asp_apb_tb``   ``apb_rst_n``, start edge ``request_toggle``   every bus request one access,  ``MAX_CELLS`` read requested
                   of a write of 0 to                             the read once, the write once  twice
                   ``QUEUE_CFG`` 3 with                           or twice (section 3.4 of the
                   ``psel`` held, after a                         interface document),
                   ``MAX_CELLS`` read                             ``MAX_CELLS`` still 282
  ``asp_apb_tb``   the same                  ``request_toggle``,  the same                       a write of 0 to ``MAX_CELLS``,
                                             ``hold_write``,                                     which then reads 0
                                             ``hold_wdata``,
                                             ``hold_strb``
  ``asp_apb_tb``   ``core_rst_n``, a slow    ``apb_pslverr``      ``pslverr`` and read data 0    the read ends without
                   port read waiting on the                                                      ``pslverr``
                   core side
  ================ ========================= ==================== ============================== ==============================
- The benches count cells per core cycle, so they read 288 Gb/s at both
  grades; the grade's formula goals read 307.2 Gb/s. The shaper rates in
  Gb/s per grade are documents only (interface document, section 3.3):
  no bench measures time in ps.

13 Reset Repairs
================

The repairs of the reset handling, the tool-reset flush, the DRR deficit
and the count after a short core reset (``runs/reset-repairs.rst``) add
the checks below. Each passes on the repaired RTL of ``d7b4f05``. The
column on the right gives the result on the RTL before the repair that
the check covers: ``701cf4e`` for the first five faults and ``376cbe3``
for the count after a short core reset.

============================ ================================================ =====================================
Check                        Drives and requires                              Before the repair
============================ ================================================ =====================================
``core_reset``               ``core_rst_n`` pulses that span no ``core_clk``  fails at ``701cf4e``: ``ing_ready``
                             edge, a first cell offered at the first edge     high on the first edge after the rise
                             after the rise; ``ing_ready`` low until the
                             seventh edge
``core_reset``               one 90-byte frame from queue 22 on an idle       fails at ``376cbe3``: ``TX_PACKETS``
                             port, then a pulse that spans no core edge 0.1   reads 1 and ``TX_BYTES_LO`` 26 for
                             to 2.8 core cycles after its last beat; the six  delays of 0.4 to 1.9 cycles
                             counter words of the queue read 0 from the
                             first access that the bridge takes
``drr_shaping``              queue 22 alone on port 2 empties with credit     fails at ``701cf4e``: "queue 22 sent
                             left, its quantum is written 0 and six packets   6 of six packets with a quantum of
                             are offered; none leaves in 600 core cycles,     0"
                             and all six leave once the quantum is restored
``tool_release``             ``tool_rst_n1`` pulses that span no              fails at ``701cf4e``: ``tvalid`` high
                             ``tool_clk1`` edge inside a frame; ``tvalid``    on the first edge after the pulse
                             low until the restart, which starts at a packet
``tool_reset``               a held tool reset on port 1 in traffic; the      fails at ``701cf4e``: 76 words of
                             words lost exceed the FIFO's 64 only by the      lost frames beyond the largest
                             frame in progress
``asp_apb_tb``               ``core_rst_n`` falling 0.1 to 4.9 ns before the  fails at ``8002305``, whose bridge
                             end of an unmapped read and of a register read;  saw the reset late and whose
                             the first fails, the second fails with data 0    ``reg_err`` was cleared by it
                             or returns the register
``tool_port_tb``             nine pulses 8 to 2,376 ps after a frame's last   fails at ``376cbe3`` in four cases;
                             beat, and three in the capture window of the     with the events cleared by
                             first to third core edge with the first flop of  ``core_rst_data_n`` alone, fails in
                             ``core_rst_data_n`` forced to its missed value;  the split case at the second edge
                             ``TX_PACKETS`` and ``TX_BYTES_LO`` read 0
============================ ================================================ =====================================

After a core reset the model accepts up to three data beats, of the
current frame or of one waiting in the FIFO, before the closing beat.
The short-pulse cases do not cover the drop counters after a walk of
lost cells, a pulse with traffic on other queues or mid-frame, or the
reset synchronizer itself resolving late.

The record runs of release 3.1 (``runs/reset-repairs.rst``, section 6,
and ``runs/release-3.1.rst``, section 4) measured mutants on the
repaired RTL, with the same figures and survivors in both. The partition caught 27 of 30
(90%, bar 85%) over all modules and 15 of 20 (75%, bar 70%) in control
logic, with coverage of 379 of 379 lines and 164 of 164 branches. Its
survivors have no directed case yet: a lane clock gate of the
configuration registers clocked inverted (10), a deficit bit stuck in
``deficit_nonzero`` (21), the deficit clear's ``settled`` term (26), the
fetch pointer cleared by ``!running`` alone (94, answered in section 7),
the input buffer's ``started`` flag (95), a drop counter's clock gate
held open (96), the register request flop left out of reset (103, as
section 7 answers for port 102) and the core-reset copy as the report
pointer's condition (107). The top caught 29 of 30 and 18 of 20 at both grades, with survivors
26 (a FIFO macro read enable held high, as top 25 in section 7), 90 (a
free-list depth step, as top 90 in section 7) and 92 (a link store
buffer flag), which has no directed case yet.
