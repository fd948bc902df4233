=========================
Top-Level Skew Schedule
=========================

.. contents::
   :local:
   :depth: 1

..
   Written by ``make skew-schedule-doc`` (scripts/check_targets.tcl and
   scripts/targets.tcl) from the final routed databases. Edit the
   template in scripts/targets.tcl, not this file.

1 Design
========

The top-level ``core_clk`` tree is built by the tree builder for the
registers of ``aspidiske``. Each of the 32 clock pins of the top's 20
memories (8 banks, 8 link and 4 free-list macros) is driven through a
clock gate of its own. The gates are taken off the clock net before the
tree is built and placed beside their memories. Afterwards each gate
gets a branch buffer of its own, fed from the tree net that lands its
memory nearest the target, and a buffer after the gate drives the
memory, with any delay buffers between the gate and the memory. Every
partition ``core_clk`` pin has a buffer of its own, fed over a net of its
own by a tap buffer on a tree net, and aimed at the mean arrival of the
top's own unscheduled sinks less the delay of the partition's own tree.
Once the top is routed, a trim stage resizes that buffer until the
partition registers lie within 5 ps of the top's own sinks, and resizes
the skew buffers of a group more than 7.5 ps off its target. Register
groups with an offset get a chain of buffers on their leaf nets. Every
skew buffer is named ``skew_<group>`` and is held against later
resizing.

An offset is the mean arrival of a group's clock pins less the mean
arrival of all unscheduled ``core_clk`` sinks, nominal at SS, with the
partition registers counted flat. A positive offset is a late clock.
The flow sets the offsets on placement estimates, and the figures below
are measured on the routed netlists of both levels with their own
parasitics. The limits are the specification's.

The limits on the tree are listed below.

=============================================== ===========
Limit                                           Value
=============================================== ===========
Insertion delay of ``core_clk``, any sink, flat at most 595 ps
Skew outside the scheduled sinks, flat          at most 100 ps
Scheduled offset                                at most 150 ps
Routed offset against its target                within 15 ps
Insertion delay of ``tool_clk``, flat           at most 350 ps
Skew of ``tool_clk``, flat                      at most 80 ps
=============================================== ===========

2 Derivation
============

The targets were first set from the slack into and out of each group on
a trial tree at 888.8 ps, in which every memory had a branch of its own
and only the banks were scheduled. A late offset adds its value to the
setup slack into a group and takes it from the slack out of it, and does
the opposite to hold. The banks had setup to spare on both sides, but
their data inputs missed hold, so an early clock of -60 ps clears that
hold without buffers. The link macros close the pointer chase, whose
write into the macro and read out of it balance near +33 ps, so they run
35 ps late. The free-list bank choice was short on its output and runs
30 ps early, and the flow flag register takes +40 ps for the I1 lookup.

For the 1.2 GHz grade the schedule was derived again from release 2.1's
routed top timed at 833.3 ps, listed below with setup at SS. A uniform
loss of 55.5 ps on both sides leaves a group's balance point where it
was, so only the free lists moved: the paths into them were the worst
class of the top, and the paths out kept 62.5 ps, so they run at +60 ps
instead of +50 ps, at the cost of their input hold. No new group was
added, because every other failing class ends and starts in one group
or on unscheduled registers. The paths out of the bank choice end at the
free-list macros and are counted into the free lists.

============ ======== ========== ========== ===========================
Group        Offset   Setup in   Setup out  Decision at 833.3 ps
             (ps)     (ps)       (ps)
============ ======== ========== ========== ===========================
banks        -60      +215.5     +129.1     kept
links        +35      -3.4       -1.7       kept; the chase is within
free_lists   +50      -30.8      +62.5      moved to +60
bank_choice  -30      -21.7      see below  kept
flow_flag    +40      +105.1     +580.5     kept
============ ======== ========== ========== ===========================

3 Schedule
==========

The routed schedule is listed below. The figures come from the final
netlists and SPEF of the top (written 2026-12-22 07:35 UTC) and of the
partition (2026-12-22 07:30 UTC), read flat with the SS, TT and FF
libraries by the run ``make skew-schedule-doc`` at commit
``5b36476``. Offsets are nominal at SS, and Pins counts the clock pins
of each group. Each lies within 15 ps of its target. The own target check reads the same offsets
against the mean of the top's own unscheduled sinks (``make
check-targets-aspidiske``), where the partition registers do not count.

=========== ======================================================= ==== =========== =============== ========== ===================================================
Group       Sinks                                                   Pins Target (ps) Routed, SS (ps) Error (ps) Path served
=========== ======================================================= ==== =========== =============== ========== ===================================================
banks       ``u_cell_buffer.g_bank*.u_bank.u_macro/clk``            8    -60.0       -55.8           4.2        R3 bank read to R4, and hold at ``wd_in``
links       ``u_llm.u_link_store.g_bank*.u_link_ram.u_macro/?clk``  8    +35.0       +36.3           1.3        pointer chase: link write in and link read out
free_lists  ``u_llm.u_free_lists.g_macro*.u_free_ram.u_macro/?clk`` 4    +60.0       +64.2           4.2        I3 bank choice to ``raddr_in``
bank_choice ``u_llm.u_free_lists.best_bank*/CLK``                   3    -30.0       -28.7           1.3        best bank to the write pointer and free-list update
flow_flag   ``u_ingress.i1_flag*/CLK``                              1    +40.0       +40.8           0.8        I1 hash lookup to the flow flag
=========== ======================================================= ==== =========== =============== ========== ===================================================

4 Tree
======

The routed tree figures of the same run are listed below. Insertion
is the latest sink and skew the spread of the unscheduled sinks, both
nominal at SS and flat, partition registers included. The ``core_clk``
insertion is 400.9 ps against 595 ps, and its skew outside the
scheduled sinks 54.3 ps against 100 ps.

============= ===== ============== ========= ===========
Clock         Sinks Insertion (ps) Skew (ps) Limit (ps)
============= ===== ============== ========= ===========
``core_clk``  25272 400.9          54.3      595 and 100
``tool_clk0`` 196   142.5          17.7      350 and 80
``tool_clk1`` 196   143.2          17.7      350 and 80
``tool_clk2`` 196   132.1          17.4      350 and 80
``tool_clk3`` 196   143.4          17.7      350 and 80
============= ===== ============== ========= ===========

5 Hold at FF
============

The worst hold path into and out of each scheduled group at FF in
functional mode, from the same run, is listed below. The slack is the
group's hold margin on that side. An early group loses hold on the
paths out of it and a late group on the paths into it. A path that ends
at an ``SI`` pin is a scan shift path, whose hold check the functional
constraints keep.

=========== ====== ========== ================================================================ =================================================================
Group       Side   Slack (ps) Startpoint                                                       Endpoint pin
=========== ====== ========== ================================================================ =================================================================
banks       into   +16.2      ``u_cell_buffer.bank_wdata[1159]$_DFF_P_``                       ``u_cell_buffer.g_bank[4].u_bank.u_macro/wd_in[135]``
banks       out of +151.3     ``u_cell_buffer.g_bank[4].u_bank.u_macro``                       ``u_cell_buffer.data_r4[96]$_DFF_P_/D``
links       into   +26.6      ``u_llm.u_link_store.g_bank[4].g_store[0].stored[16]$_DFFE_PP_`` ``u_llm.u_link_store.g_bank[4].u_link_ram.u_macro/wdata_in[16]``
links       out of +209.5     ``u_llm.u_link_store.g_bank[4].u_link_ram.u_macro``              ``u_llm.u_link_store.g_bank[1].u_link_ram.u_macro/ren_in``
free_lists  into   +36.4      ``u_llm.u_free_lists.g_bank[6].depth_reg[2]$_SDFFE_PP0P_``       ``u_llm.u_free_lists.g_macro[3].u_free_ram.u_macro/wmask_in[23]``
free_lists  out of +275.6     ``u_llm.u_free_lists.g_macro[1].u_free_ram.u_macro``             ``u_llm.u_free_lists.g_bank[2].entry[1][3]$_DFFE_PP_/D``
bank_choice into   +13.8      ``u_llm.u_free_lists.best_bank[1]$_SDFF_PP0_``                   ``u_llm.u_free_lists.best_bank[0]$_SDFF_PP0_/SI``
bank_choice out of +13.8      ``u_llm.u_free_lists.best_bank[1]$_SDFF_PP0_``                   ``u_llm.u_free_lists.best_bank[0]$_SDFF_PP0_/SI``
flow_flag   into   +24.4      ``u_ingress.i0_data[110]$_DFF_P_``                               ``u_ingress.i1_flag$_DFF_P_/SI``
flow_flag   out of +53.0      ``u_ingress.i1_flag$_DFF_P_``                                    ``u_ingress.i1_hash[9]$_DFF_P_/SI``
=========== ====== ========== ================================================================ =================================================================
