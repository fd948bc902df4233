===========================================
Top-Level Placement with Partition Abstract
===========================================

1 Design
========

The top level ``aspidiske`` was floorplanned and placed around four
copies of the placed ``tool_port`` partition, read as an abstract LEF and
a timing model a corner. The partition views were written from the
partition's detailed placement, one corner a session, from its functional
constraints without the input driving cell. Timing was read at SS with
ideal clocks, 5% OCV, the full setup uncertainty, scan flops swapped in
and the clock gates of the netlist in place. All figures rest on the
partition abstract and on the typical-only SRAM views (derated by 10%), so
they are estimates.

Three runs were made, listed below. The floorplan script sized every
outline from its netlist, and no setting changed between the runs.

===== ========================== ======================= =========================================
Run   Top netlist                Partition               Partition timing view
===== ========================== ======================= =========================================
1     first RTL, 29,477 cells    102.3 x 62.4 um         reset pins with setup checks
2     full RTL, 28,836 cells     104.4 x 64.5 um         raw reset pins cut
3     full RTL, 28,836 cells     104.4 x 64.5 um         reset pins with recovery checks
===== ========================== ======================= =========================================

2 Floorplan
===========

2.1 Outline
-----------

The outline is the placed area at 52% utilization in a 2.5:1 core. The
terms of runs 2 and 3 are listed below.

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

The core is then grown by up to eight rows and eight sites, so that a
bank flush with the north edge and a partition flush with the east edge
both keep their pins on the M4 and M5 tracks. The core margin (2.16 um)
is a multiple of the row height and of the M5 pitch for the same reason.

The resulting outlines are given below.

=================== ===================== =====================
Figure              Run 1                 Runs 2 and 3
=================== ===================== =====================
Core                520.884 x 208.440 um  526.932 x 210.600 um
Die                 525.204 x 212.760 um  531.252 x 214.920 um
Aspect              2.50                  2.50
Floorplan util.     51.7%                 51.8%
Placed util.        52.3%                 52.3%
=================== ===================== =====================

2.2 Macros and partitions
-------------------------

The placement of runs 2 and 3 is given below. Every macro and partition
is found by its master and placed FIRM on the site, row and track grids
with a 2 um halo.

====== ================== =========== ================================================
Band   Instances          Orientation Position
====== ================== =========== ================================================
North  banks 0, 2, 4, 6   R180        flush with the north edge, pins east
North  banks 1, 3, 5, 7   MX          pins west, facing a 40 um channel, 34 um
                                      between pairs, flush with the west and east edges
Middle link 0-7, free 0-3 MY and R0   one row at the centre, facing pairs with 18.0 um
                                      channels, free-list pairs in the middle
South  ``u_port0``, ``1`` R0          flush with the south and west edges, 4.0 um apart
South  ``u_port2``, ``3`` R0          flush with the south and east edges, 4.0 um apart
====== ================== =========== ================================================

The bank pairs put their address, control and clock pins at the south
end of the pin edge, towards the middle band. The channel between two
partitions is covered by their halos and holds no rows. The ingress
region between partitions 1 and 2 is 101 um wide.

2.3 Pins and grid
-----------------

Each tool port pin is placed right under the partition pin that it
feeds, so the connection is a 2.16 um M5 drop (checked on all four
ports). The 281 ingress pins are spread over the ingress region at a
0.346 um pitch in the order of the pin table. ``core_clk`` is at the
centre of the north edge, with the APB pins west of it and the reset and
scan pins east, at a 0.192 um pitch.

The grid has M1 and M2 rails, M5 and M6 straps at 10.8 um, M7 straps at
21.6 um that cross the partitions and drop onto their M6 supply pins,
and an M8 and M9 mesh at 43.2 um whose M9 straps are the supply pins.
The memories get their own M5 straps at 5.4 um over their M4 bars. The
M6 to M7 and M8 to M9 vias use a cut pitch of 0.078 and 0.114 um.

3 Results
=========

Placed timing at SS is listed below. Global placement is timing-driven,
and detailed placement follows repair of slew, capacitance and setup.
Hold is not repaired before the clock tree. Area is the standard-cell
area without taps.

========== ========= ========= ========= ============ ======= ===================
Run, stage WNS (ps)  TNS (ps)  Hold (ps) Area (um2)   SLVT    Result
========== ========= ========= ========= ============ ======= ===================
1 global   -107.3    -36,297   +10.5     not measured 9.3%    chains stitched
1 detail   +7.2      0         +15.5     not measured 7.4%    met
2 global   -100.2    -8,641    -8.4      5,267        9.3%    chains stitched
2 detail   -17.1     -25.3     -8.5      5,278        11.0%   within -45 ps
3 global   -112.4    -30,678   -8.3      5,241        10.3%   chains stitched
3 detail   +15.6     0         -8.3      5,203        13.7%   met
========== ========= ========= ========= ============ ======= ===================

In run 3 the standard-cell area grew 11% from the scan netlist (4,692
um2), and 1,644 buffers remain after repair. The hold misses of runs 2
and 3 are ingress input ports into the I0 registers with no cell between
them (121 of the ``u_ingress.i0_data`` bits in run 3, at worst
``ing_data[72]``, -8.3 ps), which the hold repair after the clock tree
takes. A second run of run 3's inputs gave the same figures.

4 Worst Paths
=============

The worst path of each of the ten worst registers at detailed placement
(run 3) is listed below. Depth counts gates and repeaters, and the wire
share is of the path's cell and wire delay.

====== ======================================== ======================================== ===== ===== ======
Slack  Start                                    End                                      Depth Wire  Span
(ps)                                                                                           share (um)
====== ======================================== ======================================== ===== ===== ======
15.6   free_lists g_bank[6].depth_reg[7]        free_lists best_bank[0]                  21    7%    7
22.7   llm deq_ptr[8]                           free_lists free_count[11]                28    7%    47
25.0   llm deq_ptr[8]                           free_lists g_bank[7].entry[1][6]         22    6%    21
27.9   llm deq_ptr[8]                           free_lists g_bank[1].entry[0][4]         23    7%    21
28.5   ``u_port3`` core_clk (model)             ``scan_out[8]``                          11    33%   367
33.2   link_store read_word[4]                  link macro 0 wmask_in[63]                21    18%   99
41.4   ingress adm_valid                        ingress admit_drops[31]                  22    10%   37
43.2   free_lists g_bank[6].depth_reg[0]        free-list macro 3 raddr_in[4]            18    9%    26
45.8   llm deq_ptr[8]                           cell_buffer bank_addr[31]                21    11%   42
48.0   link_store read_word[4]                  link macro 7 wdata_in[3]                 19    19%   114
====== ======================================== ======================================== ===== ===== ======

The paths below were the worst at global placement of run 3, before
repair.

====== ======================================== ======================================== ===== ===== ======
Slack  Start                                    End                                      Depth Wire  Span
(ps)                                                                                           share (um)
====== ======================================== ======================================== ===== ===== ======
-112.4 free_lists g_bank[7].depth_reg[1]        free_lists best_bank[1]                  23    5%    8
-107.4 cell_buffer bank_wdata[1549]             ``scan_out[0]``                          0     100%  194
-102.9 link_store read_word[0]                  link macro 6 wmask_in[63]                24    32%   94
-92.5  ingress adm_data[1]                      cell_buffer bank_wdata[1793]             6     41%   356
-67.6  link_store read_word[0]                  link macro 7 wmask_in[31]                23    28%   108
-65.5  link_store read_word[0]                  link macro 0 wdata_in[42]                21    25%   95
-55.2  link_store read_word[0]                  link macro 1 wmask_in[63]                24    21%   83
-51.7  link_store read_word[0]                  link macro 5 wmask_in[63]                22    29%   78
-50.5  cell_buffer bank_read_r3[0]              cell_buffer data_r4[146]                 6     48%   126
-47.9  link_store read_word[0]                  link macro 3 wmask_in[31]                21    32%   43
====== ======================================== ======================================== ===== ===== ======

5 Diagnosis
===========

The first global placement stopped on eight unconstrained endpoints, the
``core_rst_n`` and ``tool_rst_n`` pins of the four partitions. The timing
model writes the recovery checks of the partition's reset synchronizers
as setup checks at those pins, and an unclocked reset port cannot launch
them. Run 2 cut the raw reset pins in the view, which also removed the
``tool_rst_n`` to ``tx_tvalid`` arc, so the bound from ``tool_rst_np``
to ``txp_tvalid`` matched no path when sign-off read the views. Run 3
writes those checks back as recovery and removal checks, which keeps the
arc and is timed like the top's own synchronizers.

The first detailed placement failed ``check_placement`` on five overlaps
in the middle band. Back-to-back link and free-list macros were placed at
the unrounded pair pitch and overlapped by up to 0.08 um. The pair pitch
is now rounded to the site before the positions are taken.

The free-list bank choice (``asp_free_lists``) is logic depth: the eight
8-bit free-list depths are compared and the best bank is registered in
one cycle, 21 to 23 gates and up to 806 ps of cell delay over 8 um. It
was -17.1 ps after repair in run 2 and +15.6 ps in run 3, with only the
timing view changed, so it will move with every placement. The free
count and the entry update in the same unit follow with 20 to 28 gates.
Placement cannot shorten them, and the RTL should compare the depths a
cycle ahead or register a partial result.

The link write paths (``read_word`` to each link macro's ``wmask_in``,
``wdata_in`` and ``wen_in``, in ``asp_link_store``) run through the
pointer chase. The forwarded link data form this cycle's read pointer,
its word is compared with the write and buffer words to choose each
macro's write port, and the choice drives the 64 mask bits of all eight
link macros, spread over 200 um. They had 21 to 24 levels and a fifth
to a third of their delay in wire before repair, and 33 ps of slack
after it. The scan output paths are an artefact of timing the shift
paths at the core period with ``scan_en`` released.

6 Skew Candidates
=================

The first skew schedule candidates follow from the slack into and out of
each group at detailed placement (run 3). A late offset adds its value to
the slack into the group and takes it from the slack out of it.

============ ================================ ====== ============== ============== ==============================
Group        Sinks                            Target In / out (ps) Hold in / out  Path served
============ ================================ ====== ============== ============== ==============================
banks        8 bank macros                    -40    440 / 86       48 / 245       R3 bank read to R4, hold at
                                                                                   ``wd_in``
free_lists   4 free-list macros               +60    43 / 180       95 / 337       I3 bank choice to ``raddr_in``
bank_choice  ``u_llm.u_free_lists.best_bank`` +15    16 / 48        not measured   free-list depths to best bank
flow_flag    ``u_ingress.i1_flag``            +40    50 / 219       not measured   I1 hash to flow flag, 1.4 ps
                                                                                   in run 2
links        8 link macros                    0      33 / 57        58 / 275       balanced within 12 ps
queue state  head, tail, meta, count regs     0      61 / 80        109 / 59       balanced within 10 ps
============ ================================ ====== ============== ============== ==============================

The bank offset is taken by the macros alone. If the bank-row address
registers rode with it, the I3 path into them (46 ps) would lose the
same 40 ps, so with them the offset is at most about 25 ps.

7 Checks and Gaps
=================

``signoff run signoff/aspidiske.toml --early`` on the placed DEF of each
run gave SIGNOFF PARTIAL, with lock, placement (taps), exceptions,
constrained and sdc passed. It noted that the configuration gives no
Liberty for ``tool_port``, so the paths into and out of the partitions
were not judged. A trial configuration that adds the abstract and the
three timing views as the partition's views judged them. On run 2 the
exceptions check failed, because the bound from ``tool_rst_np`` to
``txp_tvalid`` matched no path (section 5). On run 3 lock, placement,
constrained (19 items) and exceptions passed, and the sdc check failed
on ports that no port budget of the limits covers: the scan ports in the
functional mode, every port in the shift mode, and the drivers of the
clock and reset ports. That run ended in SIGNOFF FAIL.

The layout check of the flow (``scripts/check_floorplan.py``) cannot yet
read the partition's size from its abstract, its supply-layer rule stops
at M7, it counts the 0.24 um between a bank and the north edge, where no
row fits, as a gap, and it follows only the first repeater branch of a
scan chain. A copy with those four points changed passed every item on
the placed DEF of each run: utilization 52.3%, pin sides, macro grid, keep-outs,
orientations, routing layers, and both chains (7,346 and 91 flops).

The floorplan stage checks that every signal pin of the 24 macros and
the four partitions lies on a track of its layer (none off), and stops on
a partition moved off the M5 tracks or a port missing from the pin table
(both seen to fail on a changed copy of the settings).

Not run: the clock tree, routing, hold repair, IR drop, and any timing
with propagated clocks or extracted parasitics. The partition model has
ideal clock latency, and the partition flops are in none of the figures
above.
