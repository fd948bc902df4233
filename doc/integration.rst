=================================
Aspidiske-TM Integration Notes
=================================

1 Placement in the Slice
========================

Aspidiske-TM sits in the packet broker slice between the fabric and the MAC
strip. Its south edge faces the fabric and the MAC strip, and carries every
wide interface in their pin order. Its north edge carries the APB, the
resets of the core and APB domains, the scan ports and ``core_clk``, which
enters at the centre of the edge from the chip PLL.

The south edge order from west to east is given below, as the routed top
places it. Each tool port's pins, with its ``tool_clkp`` and
``tool_rst_np``, lie right under the partition pins that they feed. The
ingress pins are spread evenly over the stretch between partitions 1 and
2. Every signal pin is on M5, and the bits of a bus rise from west to east.

===== ===================================================================
Order Pins
===== ===================================================================
1     tool port 0: ``tx0_tdata[31:0]``, ``tool_clk0``, ``tool_rst_n0``,
      ``tx0_tdata[63:32]``, ``tx0_tkeep``, ``tx0_tlast``, ``tx0_tuser``,
      ``tx0_tvalid``, ``tx0_tready``
2     tool port 1, in the order of tool port 0
3     ingress: ``ing_data[127:0]``, then ``ing_valid``, ``ing_ready``,
      ``ing_sop``, ``ing_eop``, ``ing_bytes``, ``ing_queue``, ``ing_hash``,
      then ``ing_data[255:128]``
4     tool port 2, in the order of tool port 0
5     tool port 3, in the order of tool port 0
===== ===================================================================

The north edge holds 118 pins at a 0.192 um pitch, with ``core_clk`` at
the centre of the edge. Their order from west to east is given below.

===== ===================================================================
Order Pins
===== ===================================================================
1     ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``,
      ``apb_pwdata``, ``apb_pstrb``, ``apb_pprot``
2     ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
3     ``apb_clk``, ``apb_rst_n``
4     ``core_clk``
5     ``core_rst_n``, ``scan_mode``, ``scan_en``, ``scan_in[9:0]``,
      ``scan_out[9:0]``
===== ===================================================================

2 Clocks and Port Timing
========================

The block's clocks are asynchronous to each other, and every crossing is
inside the block. The port budgets of the ingress, egress and APB
interfaces count from the mean clock arrival at the block's port
registers, not from the clock pin. The neighbour's registers on these
interfaces must therefore be clocked at that same arrival, within the
alignment that sign-off holds (30 ps on ASAP7). The block's ``core_clk``
insertion delay is at most 595 ps to any sink, so that its port registers
can be lined up with the fabric neighbour. The neighbour's register clock
latency at each corner must be agreed before the top-level clock tree is
built. The tree then places the ingress port registers at that latency,
and the budgets stay as they are.

The budgets are listed below.

============ ============ ============== ============== =====================
Interface    Clock        Input delay    Output delay   Driver and load
============ ============ ============== ============== =====================
``ing_*``    core_clk     0 to 400 ps    0 to 450 ps    BUFx4, 10 fF
``txp_*``    tool_clkp    0 to 1,150 ps  0 to 1,000 ps  BUFx4, 10 fF
``apb_p*``   apb_clk      0 to 5 ns      0 to 5 ns      BUFx4, 10 fF
============ ============ ============== ============== =====================

2.1 Port Timing Reference
-------------------------

The clock arrival at the block's port registers is listed below for each
corner. The ingress port registers are the first registers behind the
``ing_*`` inputs and the register that drives ``ing_ready``. The stream
port registers of tool port p are those behind ``txp_tready`` and those
that drive the other ``txp_*`` outputs, inside the partition. The APB port
registers are found in the same way. Each arrival is nominal (the mean of
early and late arrival), read on the routed top and partition netlists,
flat with their own parasitics, by ``make check-targets-aspidiske`` at
commit ``5346ba0`` on the release 2.1 final databases. Each cell gives
the mean arrival with the window that the registers must stay in, which
is release 1.0's routed spread with 10 ps of margin on either side.

=========== ============= ========= ==================== ==================== ====================
Interface   Clock         Registers SS (ps)              TT (ps)              FF (ps)
=========== ============= ========= ==================== ==================== ====================
``ing_*``   ``core_clk``  281       303.3 (285 to 340)   234.2 (220 to 270)   198.7 (185 to 230)
``tx0_*``   ``tool_clk0`` 173       117.9 (95 to 130)    92.2 (70 to 105)     78.9 (60 to 90)
``tx1_*``   ``tool_clk1`` 173       119.6 (95 to 135)    93.1 (70 to 105)     79.3 (60 to 90)
``tx2_*``   ``tool_clk2`` 173       108.6 (90 to 125)    84.0 (65 to 100)     71.5 (55 to 85)
``tx3_*``   ``tool_clk3`` 173       118.7 (95 to 130)    92.7 (70 to 105)     79.3 (55 to 90)
``apb_p*``  ``apb_clk``   88        83.1 (70 to 100)     65.3 (55 to 80)      56.2 (45 to 70)
=========== ============= ========= ==================== ==================== ====================

In release 2.1 the stream port registers arrive 5 to 9 ps later than in
release 2.0 at SS (``tx0_*`` 108.8 ps then) and the ingress registers
2.7 ps earlier, all within their windows. The cause of the later stream
registers was not traced.

The ingress and APB budgets count from the register nearest the mean
clock arrival of their clock (``at_mean_arrival``). The fabric neighbour's registers on the
ingress interface must be balanced to the ``core_clk`` arrival of the
same corner, within its window and within the 595 ps insertion limit.
The top level holds no ``tool_clkp`` register of its own, so the stream
budgets count from the ``tool_clkp`` pin, and the table gives the MAC
the arrival behind that pin. The hand-off timing views carry the same
reference in their constraints, as the late arrival at SS and the early
arrival at FF of the register nearest the mean (338.8 and 188.4 ps on
``core_clk`` at the top in release 2.1, hand-off run record, sections 3
and 7), and their
nominal values lie inside the SS and FF windows. For outputs this is
optimistic: the committed constraints time an output's setup from the
reference register's early arrival at SS, less the path's reconvergence
credit, so the handed-off constraints read output setup better than
sign-off does, by up to 32.1 ps less that credit in the partition
(25.2 ps on ``scan_out[0]``; hand-off run record, section 9). The windows are held
in ``scripts/targets.tcl``, and the target check fails when a port
register leaves its window. The windows are unchanged in releases 2.0
and 2.1, and their routed layouts keep every port register inside them.

3 Resets
========

All resets are active low, asserted asynchronously and released through a
two-stage synchronizer in each clock domain that they reach. They may be
asserted in any order and alone. Each reset pin and what it does on its
own are listed below. Its effect on the transfers is given in the
interface document, section 6.

================ ============================== ================ ==============================
Reset            Synchronized on                Falls at once    Clears
================ ============================== ================ ==============================
``core_rst_n``   ``core_clk`` at the top and in ``ing_ready``    queues, free lists, flow
                 each partition, ``tool_clkp``                   table, registers and the core
                 in each partition, and                          side of every port; APB
                 ``apb_clk`` as the bridge's                     accesses end with ``pslverr``
                 core-alive flag and its core
                 side release
``apb_rst_n``    ``apb_clk``                    ``apb_pready``   the APB bridge alone
``tool_rst_np``  ``tool_clkp`` and ``core_clk`` ``txp_tvalid``   both sides of port p's
                 in partition p                                  crossing FIFO; other ports
                                                                 run on
================ ============================== ================ ==============================

A pulse of any width on a reset pin resets its domains. The raw reset pins
reach only the synchronizers and the handshake gates.
They are timed with one core period (888.8 ps, or 833.3 ps on the 1.2 GHz
grade) to the synchronizers, without clock latency and without a hold
check. The gated outputs must settle within one period of their clock:
one core period from ``core_rst_n`` to
``ing_ready``, 10 ns from ``apb_rst_n`` to ``apb_pready`` and 2,560 ps
from ``tool_rst_np`` to ``txp_tvalid``, of which 1,510 ps are inside the
partition. In the timing models the synchronizers' checks on the reset
pins are recovery and removal checks. In scan test ``scan_mode`` holds
every synchronized reset inactive.

4 Test
======

The block has ten scan chains, one for each clock domain at each level.
A chain stays in its clock domain and never ends on a synchronizer's first
stage. Each flop's ``QN`` drives the next scan input, so the data inverts
at every stage. From release 2.1 on the chains are stitched again once the
clock tree stands, in clock leaf order: the flops of one leaf net follow
each other, nearest first, the leaves follow bands of rows from the
south edge, west to east and back, and leaves near each other in a band
are taken latest first. A pattern therefore enters the chain at the south
of the die and leaves it at the north. The chains are listed below with
their lengths and last flops in release 2.1's routed layouts, as the scan
shift check traced them (``make own-checks``). Release 1.0's chain 0 held
7,354 flops, 12 fewer, without ``MIN_FREE``.

====== ================================== =========== ============= ====== ====== =====================================
Chain  Ports                              Level       Clock         Flops  Leaves Last flop
====== ================================== =========== ============= ====== ====== =====================================
0      ``scan_in[0]``, ``scan_out[0]``    top         ``core_clk``  7,366  353    ``u_cell_buffer.data_r4[164]``
1      ``scan_in[1]``, ``scan_out[1]``    top         ``apb_clk``   91     3      ``u_apb_bridge.hold_write``
2+2p   ``scan_in[2+2p]``,                 tool port p ``core_clk``  4,467  292    ``u_portp/u_inbuf.r6_cell[202]``
       ``scan_out[2+2p]``
3+2p   ``scan_in[3+2p]``,                 tool port p ``tool_clkp`` 191    7      ``u_portp/u_fifo.fetch_ptr[5]``
       ``scan_out[3+2p]``
====== ================================== =========== ============= ====== ====== =====================================

In shift mode (``constraints/aspidiske.shift.sdc``) ``scan_mode`` and
``scan_en`` are held at 1, the synchronized resets are held inactive and
every clock gate is open through its test enable. From release 2.0 on
every SRAM clock pin sits behind such a gate, so every macro clock runs in
shift mode. Each clock port runs at 100 MHz. The tester drives every
``scan_in`` and strobes every ``scan_out`` with 3 ns on its side, counted
against the chain's clock. The other ports keep their functional budgets,
and the raw resets and the APB bridge crossings are bounded by one shift
period. In functional mode ``scan_en`` is held at 0, and the scan ports
keep the budgets of the interface on their clock.

5 Power
=======

The block has one supply pair, ``VDD`` and ``VSS``. Its supply pins are
the M9 straps of the top's mesh, which run across the whole core. Each
partition's supply pins are its M6 straps, which the top's M7 straps
cross and reach with vias. The pins of each level are listed below.

=============== ============ ===== ========== ================================
Level           Supply pins  Layer IR share   Measured drop
=============== ============ ===== ========== ================================
``aspidiske``   VDD, VSS     M9    1.5%       0.40% on VDD, 0.42% on VSS
``tool_port``   VDD, VSS     M6    0.5%       0.18% on VDD, 0.17% on VSS
=============== ============ ===== ========== ================================

The static IR-drop limit of 2% per rail is split as 1.5% at the top and
0.5% inside each partition, because the drops of the two levels add. The
measured drops are those of release 2.0's record runs
(``runs/release-2.0.rst``), with the block's 99.4 mW drawn at the
workload's activity. Release 1.0 and 1.1, at 207.9 mW, measured 0.83% on
VDD and 1.00% on VSS at the top and 0.323% and 0.304% in the partition. The top's M9
straps are 2.0 um wide at a 10.8 um pitch. The drop assumes that every M9
strap is fed along its length, as from a bump array over the block.

The power for IR analysis is sign-off's figure on the workload run at TT
in functional mode. It includes a fixed 5 mW for each bank macro and
1.5 mW for each two-port macro, about 58 mW at the top, which clock
gating does not lower. The figures of each level are listed below. The
top's figure includes its four partitions.

============= ================== ================== ==================
Level         Release 1.1 (mW)   Release 2.0 goal   Release 2.0 (mW)
============= ================== ================== ==================
``aspidiske`` 207.97             at most 150        99.4
``tool_port`` 8.58               at most 7.5        5.85
============= ================== ================== ==================

From release 2.0 on every SRAM clock pin sits behind a clock gate whose
test enable is ``scan_en``, and in functional mode a macro's clock runs
only on the cycles that access it. In release 1.1 every macro clock ran
on every core cycle, at about 3.0 mW a pin. Traffic that accesses the
macros more often than the workload therefore draws more than the release
2.0 figure. In shift mode every macro clock runs at the shift clock.

6 Partition Placement
=====================

The four tool port partitions stand in the south band of the core, all in
R0 and flush with the core's south edge, so that their south pins lie just
above the block's south pins. Partitions 0 and 1 are flush with the core's
west edge and partitions 2 and 3 with its east edge. Their places in the
routed top are listed below (lower-left corners, die of 535.896 um by
217.080 um, partition of 106.056 um by 65.880 um).

=========== ========== ========
Instance    x (um)     y (um)
=========== ========== ========
``u_port0`` 2.160      2.160
``u_port1`` 112.320    2.160
``u_port2`` 317.520    2.160
``u_port3`` 427.680    2.160
=========== ========== ========

The channel inside each pair is 4.104 um wide. It starts from a least
width of 3.996 um and is widened by whole sites (0.054 um) until the
second partition's pins lie on the M5 tracks. Every partition and memory
macro has a 2 um halo that holds no rows, so the channels hold no cells
and carry only wires and the grid. The ingress pins and their logic take
the stretch between partitions 1 and 2, from 2 um east of partition 1 to
2 um west of partition 2. The top sees each partition through its flow
abstract, which blocks M1 to M6 over the whole partition, so the top
routes over the partitions on M7 only.

7 Hand-off Views
================

``make handoff`` writes the views of both levels under
``build/handoff/LEVEL/`` from the final routed databases of
``build/LEVEL/final``, which it never rebuilds. Release 1.1's ECO'd top
is no longer built at the head. Its views are written at its own commit
(``94a1251``) into ``build/handoff/aspidiske_eco1/``, and its pins, pin
order, outline and supply layers are those of release 1.0 (sign-off
``frozen``). Release 2.0 keeps them as well, so the slice integrates any
release in the same place. Each view, its file, its corner or mode and
the command that writes it are listed below.

=================== ================================ =========== ==========================================
View                File                             Corner/mode Written by
=================== ================================ =========== ==========================================
Layout              ``LEVEL.gds``                    all         copy of the flow's final GDS, in which
                                                                 the top holds the partition GDS
Abstract            ``LEVEL.lef``                    all         ``write_abstract_lef -bloat_factor 1``,
                                                                 ``flow/handoff/abstract.tcl``
Timing model        ``LEVEL_ss.lib``,                SS, TT, FF  ``write_timing_model``, one session a
                    ``LEVEL_tt.lib``,                            corner, ``flow/handoff/model.tcl``
                    ``LEVEL_ff.lib``
Netlist             ``LEVEL.v``                      all         ``write_verilog -remove_cells`` (tap and
                                                                 fill cells), ``flow/handoff/netlist.tcl``
Netlist, physical   ``LEVEL_physical.v``             all         ``write_verilog``,
                                                                 ``flow/handoff/netlist.tcl``
Parasitics          ``LEVEL_ss.spef``,               SS, TT, FF  ``extract_parasitics`` in the final
                    ``LEVEL_tt.spef``,                           stage (``flow/LEVEL/finish.tcl``)
                    ``LEVEL_ff.spef``
Constraints         ``LEVEL.func.sdc``,              func, shift ``flow/handoff/constraints.tcl`` from
                    ``LEVEL.shift.sdc``                          ``constraints/LEVEL.MODE.sdc``
Constraints, 1.2    ``LEVEL_1200.func.sdc``          func        ``flow/handoff/constraints.tcl`` from
GHz grade                                                        ``constraints/LEVEL_1200.func.sdc``
=================== ================================ =========== ==========================================

The timing models are written from the functional constraints without
their input drivers, with propagated clocks on the extracted wires, so
that they hold the port timing and the clock tree delay to the port
registers. ``scan_en`` is released as in the layout flow, so one model
holds both the functional and the shift arcs of the scan ports. The top's
models are built on the partition's models of the same corner. The
models serve both speed grades, since their arcs do not depend on the
clock period; each grade has its own functional constraints.

The handed-off constraints are the committed ones with propagated clocks.
Their port budgets count from the clock arrival at the register that the
committed budgets refer to (section 2), which is written into each file:
the late arrival at SS for ``-max`` budgets and the early arrival at FF for
``-min`` budgets. Setup at SS and hold at FF therefore read as in the
full layout, while the other corners are timed against those same
arrivals.

``make handoff`` also checks each abstract (``lef_check.txt``: every pin
has a shape, the supply pins are on the level's top supply layer, and no
routing layer is closed) and reads each level's abstract, models and
constraints back into a fresh session (``readback.txt``), in the
functional mode of each grade and in the shift mode. The figures of that
reading are in ``runs/handoff.rst``.

8 What the Abstracts Leave Out
==============================

The abstracts stand for the levels in placement and timing only. They
leave out the following:

- Antenna data. The LEF abstracts carry no antenna areas, so nets that
  cross a level's edge must be checked in the merged GDS.
- Narrow gaps. Shapes grow by one spacing unit before they merge, so gaps
  narrower than that are closed. The threshold-voltage implant layers are
  blocked over the whole level.
- The partitions' own tracks in the top's abstract. Over the partitions,
  the top's LEF blocks M1 to M6 whole, as its flow view of the partition
  does.
- The lower grid. Only the top supply layer's straps are pins, and the
  straps below them are blockages.
- Paths inside a level. The timing models hold only paths that start or
  end at a port, and leave out path exceptions with ``-through`` or
  ``-to``. The bounds from the reset pins to the handshake outputs come
  from the handed-off constraints.
- Power. The models hold no switching or leakage power.
- Separate RC corners. ASAP7 has one extraction rule set, so the three
  SPEF files hold the same extraction. The flow's extraction takes no via
  resistance, since the kit's technology LEF gives none, while the
  sign-off's own extraction adds it.
- Supply connections in the netlists, which are written without power and
  ground pins.
- Memory layout. The kit's ``fakeram7`` and ``fakeregfile`` macros have no
  layout and stay empty cells in the GDS.

9 Speed Grades
==============

The same layout of each level serves two speed grades, one core clock of
888.8 ps (1.125 GHz) and one of 833.3 ps (1.2 GHz). Each grade has
sign-off configurations and functional constraints of its own
(``aspidiske`` and ``tool_port``, ``aspidiske_1200`` and
``tool_port_1200``), and the shift mode is the same at both. What differs
between the grades is listed below.

=============================== ====================== ======================
Item                            1.125 GHz grade        1.2 GHz grade
=============================== ====================== ======================
``core_clk`` period             888.8 ps               833.3 ps
Throughput each way             288 Gb/s               307.2 Gb/s
Shaper rate of one byte a cycle 9.0 Gb/s               9.6 Gb/s
Crossing and raw reset bounds   888.8 ps               833.3 ps
``core_rst_n`` to ``ing_ready`` 888.8 ps               833.3 ps
Partition pins, top / inside    530 / 358.8 ps         530 / 303.3 ps
Partition scan pins at the top  530 ps                 600 ps in, 650 ps out
Constraints                     ``LEVEL.func.sdc``     ``LEVEL_1200.func.sdc``
=============================== ====================== ======================

The port budgets of the ingress, egress and APB interfaces, the port
timing reference of section 2.1 and the ``tool_clk`` and ``apb_clk``
budgets are the same at both grades, because they are absolute times.
The shaper rates are programmed in bytes per core cycle, so software must
program them for the grade of the part (interface document, section
3.3); a rate set for the 1.125 GHz grade shapes 6.7% fast on the faster
part, and no bench can see it, since the benches measure rates per core
cycle. The layout is implemented against the 1.2 GHz constraints and
meets both.

The hand-off views are one set for both grades but for the functional
constraints: ``make handoff`` writes ``LEVEL.func.sdc`` for the
1.125 GHz grade and ``LEVEL_1200.func.sdc`` for the 1.2 GHz grade beside
the one ``LEVEL.shift.sdc``, and reads the views back in all three
(section 7).
