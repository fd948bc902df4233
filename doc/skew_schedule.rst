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
memory, with any delay buffers between the gate and the memory. A
partition ``core_clk`` pin that the tree lands more than 5 ps from the
mean arrival of the top's own unscheduled sinks less the delay of the
partition's own tree gets a branch of its own in the same way, so that
the partition registers line up with the top's. Register groups with an offset get a chain of buffers
on their leaf nets. Every skew buffer is named ``skew_<group>`` and is
held against later resizing.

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

The targets follow from the slack into and out of each group on a
trial tree in which every memory had a branch of its own and only the
banks were scheduled (about -31 ps reached). A late offset adds its
value to the setup slack into a group and takes it from the slack out
of it, and does the opposite to hold. The figures below are before
repair, setup at SS and hold at FF, with the offset that the trial
reached.

============ ====== ======== ========= ========= ========= =========
Group        Sinks  Trial    Setup in  Setup out Hold in   Hold out
                    (ps)     (ps)      (ps)      (ps)      (ps)
============ ====== ======== ========= ========= ========= =========
banks        8      -31      330.1     104.5     -28.4     173.5
links        8      +42      3.6       -14.8     -38.7     223.7
free_lists   4      +26      31.4      134.8     -16.4     273.5
bank_choice  3      0        4.7       -69.5     14.7      15.5
flow_flag    1      0        6.1       221.0     25.9      27.6
queue_state  992    0        96.2      119.5     -1.2      -1.6
============ ====== ======== ========= ========= ========= =========

The banks have setup slack to spare on both sides, but their 256 data
inputs each missed hold. An early bank clock of -60 ps clears that hold
without buffers and gives the bank read (R3 to R4) 30 ps more. The
link macros close the pointer chase, whose write into the macro and
read out of it balance near +33 ps, so they run 35 ps late. The free
lists would balance near +78 ps, but their inputs lose hold with every
picosecond, and +50 ps is taken. The free-list bank choice is short on
its output, and runs 30 ps early. The flow flag register has 221 ps to
spare after it and takes +40 ps for the I1 lookup. The queue state
registers are balanced and keep no offset. Repair closes what the
offsets leave.

3 Schedule
==========

The routed schedule is listed below. The figures come from the final
netlists and SPEF of the top (written 2026-12-22 02:58 UTC) and of the
partition (2026-12-22 02:00 UTC), read flat with the SS, TT and FF
libraries by the run ``make skew-schedule-doc`` at commit
``0c6e14b``. Offsets are nominal at SS, and Pins counts the clock pins
of each group. Each lies within 15 ps of its target. The own target check reads the same offsets
against the mean of the top's own unscheduled sinks (``make
check-targets-aspidiske``), where the partition registers do not count.

=========== ======================================================= ==== =========== =============== ========== ===================================================
Group       Sinks                                                   Pins Target (ps) Routed, SS (ps) Error (ps) Path served
=========== ======================================================= ==== =========== =============== ========== ===================================================
banks       ``u_cell_buffer.g_bank*.u_bank.u_macro/clk``            8    -60.0       -60.4           0.4        R3 bank read to R4, and hold at ``wd_in``
links       ``u_llm.u_link_store.g_bank*.u_link_ram.u_macro/?clk``  8    +35.0       +33.7           1.3        pointer chase: link write in and link read out
free_lists  ``u_llm.u_free_lists.g_macro*.u_free_ram.u_macro/?clk`` 4    +50.0       +56.2           6.2        I3 bank choice to ``raddr_in``
bank_choice ``u_llm.u_free_lists.best_bank*/CLK``                   3    -30.0       -30.8           0.8        best bank to the write pointer and free-list update
flow_flag   ``u_ingress.i1_flag*/CLK``                              1    +40.0       +38.7           1.3        I1 hash lookup to the flow flag
=========== ======================================================= ==== =========== =============== ========== ===================================================

4 Tree
======

The routed tree figures of the same run are listed below. Insertion
is the latest sink and skew the spread of the unscheduled sinks, both
nominal at SS and flat, partition registers included. The ``core_clk``
insertion is 388.5 ps against 595 ps, and its skew outside the
scheduled sinks 51.4 ps against 100 ps.

============= ===== ============== ========= ===========
Clock         Sinks Insertion (ps) Skew (ps) Limit (ps)
============= ===== ============== ========= ===========
``core_clk``  25272 388.5          51.4      595 and 100
``tool_clk0`` 196   141.5          21.2      350 and 80
``tool_clk1`` 196   143.0          21.2      350 and 80
``tool_clk2`` 196   131.6          20.9      350 and 80
``tool_clk3`` 196   142.2          21.2      350 and 80
============= ===== ============== ========= ===========

5 Hold at FF
============

The worst hold path into and out of each scheduled group at FF in
functional mode, from the same run, is listed below. The slack is the
group's hold margin on that side. An early group loses hold on the
paths out of it and a late group on the paths into it. A path that ends
at an ``SI`` pin is a scan shift path, whose hold check the functional
constraints keep.

=========== ====== ========== ========================================================= =================================================================
Group       Side   Slack (ps) Startpoint                                                Endpoint pin
=========== ====== ========== ========================================================= =================================================================
banks       into   +16.9      ``u_cell_buffer.bank_wdata[690]$_DFF_P_``                 ``u_cell_buffer.g_bank[2].u_bank.u_macro/wd_in[178]``
banks       out of +153.5     ``u_cell_buffer.g_bank[5].u_bank.u_macro``                ``u_cell_buffer.data_r4[121]$_DFF_P_/D``
links       into   +27.5      ``u_llm.u_link_store.g_bank[4].buffer_half[1]$_DFFE_PP_`` ``u_llm.u_link_store.g_bank[4].u_link_ram.u_macro/wmask_in[35]``
links       out of +209.8     ``u_llm.u_link_store.g_bank[3].u_link_ram.u_macro``       ``u_llm.u_link_store.g_bank[6].u_link_ram.u_macro/ren_in``
free_lists  into   +36.8      ``u_llm.release_ptr[1][3]$_DFF_P_``                       ``u_llm.u_free_lists.g_macro[2].u_free_ram.u_macro/wdata_in[27]``
free_lists  out of +265.5     ``u_llm.u_free_lists.g_macro[1].u_free_ram.u_macro``      ``u_llm.u_free_lists.g_bank[3].entry[0][7]$_DFFE_PP_/D``
bank_choice into   +11.8      ``u_llm.deq_ptr[10]$_DFF_P_``                             ``u_llm.u_free_lists.best_bank[1]$_SDFF_PP0_/SI``
bank_choice out of +12.4      ``u_llm.u_free_lists.best_bank[1]$_SDFF_PP0_``            ``u_llm.u_free_lists.best_bank[2]$_SDFF_PP0_/SI``
flow_flag   into   +30.9      ``u_regs.flow_enable$_SDFFE_PP1P_``                       ``u_ingress.i1_flag$_DFF_P_/D``
flow_flag   out of +49.8      ``u_ingress.i1_flag$_DFF_P_``                             ``u_ingress.u_flow_table.g_row[17].row_flags[1]$_SDFFE_PP0P_/SI``
=========== ====== ========== ========================================================= =================================================================
