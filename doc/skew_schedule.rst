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
Once the top is routed, a trim stage resizes that tap and buffer until
the partition registers lie within 5 ps of the top's own sinks, and resizes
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

Release 3.1 adds two groups that serve no path of the block's own. The
ingress port registers must lie within the windows of the integration
notes, section 2.1, whose ceilings stood 6 to 11 ps above the mean
register arrival at each corner on the release 3.1 tops. On the balanced
tree the control registers (``i0_valid``, ``i0_eop``, ``i0_queue``,
``expect_first``, ``ready_q`` and the core reset synchronizer's second
stage) sat up to 6.9 ps past the ceilings, and with those scheduled the
header registers (``i0_hash``, ``i0_bytes``) sat 1.0 ps past the ceiling
at FF. Each group runs at -20 ps, which keeps it inside its window at
the trim's 7.5 ps group window.

3 Schedule
==========

The routed schedule is listed below. The figures come from the final
netlists and SPEF of the top (written 2026-12-24 01:57 UTC) and of the
partition (2026-12-24 01:06 UTC), read flat with the SS, TT and FF
libraries by the run ``make skew-schedule-doc`` at commit
``600ffde``. Offsets are nominal at SS, and Pins counts the clock pins
of each group. Each lies within 15 ps of its target. The own target check reads the same offsets
against the mean of the top's own unscheduled sinks (``make
check-targets-aspidiske``), where the partition registers do not count.

=========== ============================================================================================================================================================================== ==== =========== =============== ========== ===================================================
Group       Sinks                                                                                                                                                                          Pins Target (ps) Routed, SS (ps) Error (ps) Path served
=========== ============================================================================================================================================================================== ==== =========== =============== ========== ===================================================
banks       ``u_cell_buffer.g_bank*.u_bank.u_macro/clk``                                                                                                                                   8    -60.0       -48.8           11.2       R3 bank read to R4, and hold at ``wd_in``
links       ``u_llm.u_link_store.g_bank*.u_link_ram.u_macro/?clk``                                                                                                                         8    +35.0       +43.4           8.4        pointer chase: link write in and link read out
free_lists  ``u_llm.u_free_lists.g_macro*.u_free_ram.u_macro/?clk``                                                                                                                        4    +60.0       +71.7           11.7       I3 bank choice to ``raddr_in``
bank_choice ``u_llm.u_free_lists.best_bank*/CLK``                                                                                                                                          3    -30.0       -29.2           0.8        best bank to the write pointer and free-list update
flow_flag   ``u_ingress.i1_flag*/CLK``                                                                                                                                                     1    +40.0       +46.5           6.5        I1 hash lookup to the flow flag
ingress_ctl ``u_ingress.i0_valid*/CLK``, ``u_ingress.i0_eop*/CLK``, ``u_ingress.i0_queue*/CLK``, ``u_ingress.expect_first*/CLK``, ``u_ingress.ready_q*/CLK``, ``u_core_reset.stage2*/CLK`` 10   -20.0       -13.5           6.5        none; the ingress port window
ingress_hdr ``u_ingress.i0_hash*/CLK``, ``u_ingress.i0_bytes*/CLK``                                                                                                                        16   -20.0       -14.8           5.2        none; the ingress port window
=========== ============================================================================================================================================================================== ==== =========== =============== ========== ===================================================

4 Tree
======

The routed tree figures of the same run are listed below. Insertion
is the latest sink and skew the spread of the unscheduled sinks, both
nominal at SS and flat, partition registers included. The ``core_clk``
insertion is 417.3 ps against 595 ps, and its skew outside the
scheduled sinks 75.1 ps against 100 ps.

============= ===== ============== ========= ===========
Clock         Sinks Insertion (ps) Skew (ps) Limit (ps)
============= ===== ============== ========= ===========
``core_clk``  25292 417.3          75.1      595 and 100
``tool_clk0`` 198   143.1          24.7      350 and 80
``tool_clk1`` 198   144.6          24.7      350 and 80
``tool_clk2`` 198   133.5          24.4      350 and 80
``tool_clk3`` 198   143.8          24.7      350 and 80
============= ===== ============== ========= ===========

5 Hold at FF
============

The worst hold path into and out of each scheduled group at FF in
functional mode, from the same run, is listed below. The slack is the
group's hold margin on that side. An early group loses hold on the
paths out of it and a late group on the paths into it. A path that ends
at an ``SI`` pin is a scan shift path, whose hold check the functional
constraints keep.

=========== ====== ========== ======================================================== =================================================================
Group       Side   Slack (ps) Startpoint                                               Endpoint pin
=========== ====== ========== ======================================================== =================================================================
banks       into   +23.9      ``u_cell_buffer.bank_wdata[1546]$_DFF_P_``               ``u_cell_buffer.g_bank[6].u_bank.u_macro/wd_in[10]``
banks       out of +162.5     ``u_cell_buffer.g_bank[4].u_bank.u_macro``               ``u_cell_buffer.data_r4[89]$_DFF_P_/D``
links       into   +25.6      ``u_llm.u_link_store.g_bank[5].buffer_valid$_SDFF_PP0_`` ``u_llm.u_link_store.g_bank[5].u_link_ram.u_macro/wen_in``
links       out of +213.5     ``u_llm.u_link_store.g_bank[4].u_link_ram.u_macro``      ``u_llm.u_link_store.g_bank[4].u_link_ram.u_macro/wen_in``
free_lists  into   +36.8      ``u_llm.release_ptr[1][6]$_DFF_P_``                      ``u_llm.u_free_lists.g_macro[1].u_free_ram.u_macro/wdata_in[54]``
free_lists  out of +289.4     ``u_llm.u_free_lists.g_macro[2].u_free_ram.u_macro``     ``u_llm.u_free_lists.g_bank[4].entry[1][2]$_DFFE_PP_/D``
bank_choice into   +16.9      ``u_llm.u_free_lists.best_bank[0]$_SDFF_PP0_``           ``u_llm.u_free_lists.best_bank[2]$_SDFF_PP0_/SI``
bank_choice out of +16.9      ``u_llm.u_free_lists.best_bank[0]$_SDFF_PP0_``           ``u_llm.u_free_lists.best_bank[2]$_SDFF_PP0_/SI``
flow_flag   into   +38.5      ``u_ingress.adm_data[161]$_DFF_P_``                      ``u_ingress.i1_flag$_DFF_P_/SI``
flow_flag   out of +32.7      ``u_ingress.i1_flag$_DFF_P_``                            ``u_ingress.u_flow_table.g_row[5].row_flags[27]$_SDFFE_PP0P_/SI``
ingress_ctl into   +10.7      ``ing_queue[4]``                                         ``u_ingress.i0_queue[4]$_DFFE_PP_/D``
ingress_ctl out of +18.2      ``u_ingress.i0_queue[2]$_DFFE_PP_``                      ``u_ingress.i0_queue[1]$_DFFE_PP_/SI``
ingress_hdr into   +12.4      ``u_ingress.i0_hash[6]$_DFFE_PP_``                       ``u_ingress.i0_hash[7]$_DFFE_PP_/SI``
ingress_hdr out of +12.4      ``u_ingress.i0_hash[6]$_DFFE_PP_``                       ``u_ingress.i0_hash[7]$_DFFE_PP_/SI``
=========== ====== ========== ======================================================== =================================================================
