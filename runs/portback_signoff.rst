========================
Partition First Sign-Off
========================

1 First Whole Run
=================

The first whole sign-off of the routed partition ran for 34.6 minutes
with four jobs, on the final DEF and GDS of a layout with a strap pitch
of 5.4 um and no port buffers. It ended as follows.

::

   SIGNOFF FAIL tool_port (not signed off): 19 passed; failed: bench,
   coverage, mutants, gatesim, structure, crossings, ir, electrical, record

Timing passed in both modes and at every corner (+28.0 ps setup at SS,
+1.1 ps hold at FF), as did the clock trees, placement, routing, DRC,
LVS, equivalence and the power grid. The failed checks are listed below
with their figures as printed. The first two concern the layout and were
mended in the layout flow. The others lie outside it.

============ ================================================================
Check        Figure
============ ================================================================
ir           drop/VDD: 0.86929 % (at most 0.7), 6.09 mV at
             u_fifo.u_ram.u_macro (98.086, 16.08); drop/VSS: 0.81629 % (at
             most 0.7), 5.71 mV at u_fifo.u_ram.u_macro (98.086, 16.08)
electrical   port_buffers: 8 ports meet logic with no buffer or pad between:
             cell_valid, core_rst_n, drop_valid, enq_valid, reg_req and 3 more
structure    unread_input: 20 unread inputs not listed under [[allow]]
             what = "unread_input": reg_addr[0], reg_addr[1], reg_strb[2],
             reg_strb[3], reg_wdata[16] and 15 more
crossings    unlisted/func: 342 crossings with no [[crossing]] entry:
             core_rst_n (asynchronous) to u_core_reset.stage2 (core_clk),
             tool_rst_n (asynchronous) to u_tool_reset.stage2 (tool_clk),
             tool_rst_n (asynchronous) to u_tool_reset_core.stage2
             (core_clk) and 5 more
bench        run/test=core_reset: BENCH FAIL: port 3: frame for queue 26,
             which holds no packet; run/test=tool_reset: BENCH FAIL: queue 6
             TX_BYTES_LO (000014c4) reads 00000dab, expected 00000dcb
coverage     run test=workload of aspidiske_tb does not pass: Assertion
             failed in aspidiske_tb.dut.u_llm.u_free_lists.g_macro[1]
             .u_free_ram.u_macro: read and write of word 60 on one edge
mutants      with no mutant on, run test=core_reset of aspidiske_tb does not
             pass on the RTL as Yosys reads it
gatesim      0 of 20 items passed, the same assertions in the top level's
             link and free-list macros and in asp_dequeue.sv:140
record       runs/signoff.csv has no row for tool_port
============ ================================================================

2 Fixes in the Layout
=====================

The IR drop stood at the FIFO macro alone. Every standard cell was within
1.9 mV (0.27%), while the macro, which draws 1.5 mW through its M4
supply pins, dropped 6.1 mV. At a strap pitch of 5.4 um only two pairs of
M5 straps crossed its 8.36 um width. The pitch of the M5 and M6 straps
was halved to 2.7 um, which doubles the crossings and the partition's
supply pins on M6 (22 for VDD, 23 for VSS). The drop check then passed.
M3 and M4 carry 32% of their tracks after the change, against 28% and
29% before.

The ports that met logic directly were clock gate enables, valid inputs,
``core_rst_n`` and, once those had buffers, ``tx_tvalid``, which is the
AND of its register and the raw tool reset. Every input and output port
now gets a buffer after global placement (436 in all). The input buffers
also do the work of one hold buffer on each port register path, so the
hold buffers of the clock stage fell from 934 to 636.

Both fixes were judged with ``--only slack,electrical,ir,clocks`` on the
layouts in between. The table below gives the figures of those runs.

=================================== =========== ========== ========= ===========
Layout                              Setup (ps)  Hold (ps)  IR VDD    electrical
=================================== =========== ========== ========= ===========
Pitch 5.4 um, no port buffers       +28.0       +1.1       0.869%    1 fail
Pitch 2.7 um, input buffers         +35.9       +2.4       pass      1 fail
Pitch 2.7 um, input and output      +28.8       +3.9       not run   pass
=================================== =========== ========== ========= ===========

The third run could not judge IR drop, because the workload test of the
top-level testbench failed on the final netlist (a null pointer at
``tb/aspidiske_tb.sv`` line 1414). The supply grid did not change between
the second and the third layout.

3 Second Whole Run
==================

The second whole run, on the layout with buffers on every port and the
2.7 um strap pitch, took 38.8 minutes with four jobs and ended as
follows.

::

   SIGNOFF FAIL tool_port (not signed off): 24 passed; failed: gatesim,
   structure, crossings, record; not applicable: frozen, antenna, rebuilt,
   levels, goals, faults

Every layout check passed, IR drop included. The figures of that run are
given below.

======================== ================
Figure                   Value
======================== ================
Setup slack (func, SS)   +28.8 ps
Hold slack (func, FF)    +3.9 ps
core_clk insertion SS    173.0 ps
core_clk insertion FF    106.6 ps
tool_clk insertion SS    72.3 ps
Clock skew               44.1 ps
Port skew                26.7 ps
Clock slew at TT         49.8 ps
IR drop, worst rail      0.446%
Cell area                3,313.9 um2
Power                    8.45 mW
Wire length              113,180 um
======================== ================

The four failed checks are the structure, crossings and record items of
the first run, with 344 unlisted crossings now that the core reset also
has a synchronizer on ``tool_clk``, and ``gatesim``. Gate-level runs that
start from all ones fail an assertion at ``asp_dequeue.sv`` line 140, in
the top level's RTL, on the synthesized and the final netlists alike.
The bench, coverage and mutant checks passed in this run.

The layout was then built again from the same sources after a comment
change in the clock and route scripts. The routed and final DEF and the
GDS came out bit for bit the same as the ones judged here.

4 Open Items
============

The partition's sign-off configuration gained ``[[crossing]]`` entries
and an ``[[allow]]`` entry for the unused register bus bits while the
second run was under way. A run of ``--only structure,crossings`` on the
same layout then passed both checks (7 of 7 and 6 of 6 items). Two
checks are still open, and neither is in the layout flow:

- ``gatesim``: the top level's dequeue assertion fails from an all-ones
  start, before any layout.
- ``record``: ``runs/signoff.csv`` needs a row from a run with
  ``--record``.

4 Whole Run at RTL Freeze
=========================

A third whole run, ``signoff run signoff/tool_port.toml -j 4`` into the
default folder ``build/signoff/tool_port``, was made at commit ``20b837b``
on the same layout, after the crossing and unread-input entries of the
configuration and the testbench's reset edge at 1 ps. It ended as
follows.

::

   SIGNOFF FAIL tool_port (not signed off): 27 passed; failed: record;
   not applicable: frozen, antenna, rebuilt, levels, goals, faults

The record check failed because ``runs/signoff.csv`` held only the six
figures of an earlier ``--only`` run (``fail listed: 10 figures are not in
runs/signoff.csv``). Gate-level simulation, structure, crossings, power
and IR drop passed, and so did every timing and layout check. The
missing figures were then written by a run with ``--record`` on the
checks that make them. The whole run has not been repeated since.
