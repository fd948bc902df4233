=========================
Top-Level Skew Schedule
=========================

.. contents::
   :local:
   :depth: 1

1 Design
========

The top-level ``core_clk`` tree is built by the tree builder for the
registers of ``aspidiske``. The 20 memories of the top (8 banks, 8 link
and 4 free-list macros) are taken off the clock net before the tree is
built, and each gets a buffer of its own afterwards, fed from the tree
net that lands it nearest its target. The four partition ``core_clk``
pins get a branch of their own in the same way, aimed at the mean
arrival less the delay of the partition's own tree (167 ps at SS), so
that the partition registers line up with the top's. Register groups
with an offset get a chain of buffers on their leaf nets. Every skew
buffer is named ``skew_<group>`` and is held against later resizing.

An offset is the mean arrival of a group's clock pins less the mean
arrival of all unscheduled ``core_clk`` sinks, nominal at SS, with the
partition registers counted flat. A positive offset is a late clock.
The flow sets the offsets on placement estimates, with each
partition's registers taken at its pin arrival plus 167 ps, and the
flat timing check measures the routed values through the partition
netlists and their own parasitics. The limits are the specification's.

The limits on the tree are listed below.

=============================================== ===========
Limit                                           Value
=============================================== ===========
Insertion delay of ``core_clk``, any sink, flat at most 595 ps
Skew outside the scheduled sinks, flat          at most 100 ps
Scheduled offset                                at most 150 ps
Routed offset against its target                within 15 ps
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

The schedule of the routed top is listed below. The routed values are
those of the flat timing check (``make check-flat``) on the final
database of the fourth run, recorded in the top-level route run record.
Each lies within 15 ps of its target.

============ ===================================================== ========== ========== =====================================================
Group        Sinks                                                 Target     Routed, SS Path served
                                                                   (ps)       (ps)
============ ===================================================== ========== ========== =====================================================
banks        ``u_cell_buffer.g_bank*.u_bank.u_macro/clk``          -60        -61.5      R3 bank read to R4, and hold at ``wd_in``
links        ``u_llm.u_link_store.g_bank*.u_link_ram.u_macro``     +35        +24.5      pointer chase: link write in and link read out
             ``wclk`` and ``rclk``
free_lists   ``u_llm.u_free_lists.g_macro*.u_free_ram.u_macro``    +50        +53.3      I3 bank choice to ``raddr_in``
             ``wclk`` and ``rclk``
bank_choice  ``u_llm.u_free_lists.best_bank*``                     -30        -35.9      best bank to the write pointer and free-list update
flow_flag    ``u_ingress.i1_flag``                                 +40        +46.7      I1 hash lookup to the flow flag
============ ===================================================== ========== ========== =====================================================

The flow's own figures on extracted wires, with the partitions taken
at their pin arrival plus 167 ps, read -63.8, +19.3, +47.5, -40.8 and
+39.4 ps for the same groups. They differ from the flat figures by up
to 7 ps, which is the error of that single partition delay. At the
clock stage, on placement estimates, every group lay within 10 ps of
its target. Routing moved every group 7 to 14 ps earlier against the
mean, because the top tree sped up more than the partition branches.

4 Tree
======

The routed tree figures of the fourth run are listed below. Insertion
is the latest sink and skew the spread of the unscheduled sinks, both
nominal at SS and flat for ``core_clk`` and ``tool_clk0`` to
``tool_clk3``. The ``apb_clk`` figures are the flow's own (mean of
early and late arrival).

=============== ========= ============== ========== =================
Clock           Sinks     Insertion (ps) Skew (ps)  Limit (ps)
=============== ========= ============== ========== =================
``core_clk``    25,252    389.2          50.6       595 and 100
``tool_clk0``   196       125.5          13.3       350 and 80
``tool_clk1``   196       129.8          13.3       350 and 80
``tool_clk2``   196       121.2          13.3       350 and 80
``tool_clk3``   196       125.7          13.3       350 and 80
``apb_clk``     95        79.0           1.7        none
=============== ========= ============== ========== =================

Hold buffers take 7.51% of the top's standard-cell area (limit 10%).
The flat check's slack figures are not a result here: it reads the
top's constraints alone, so the crossing paths inside the partitions
(FIFO sideband and Gray pointer synchronizers) are timed without the
partition's exceptions and fail by up to 826 ps. Every failing path
that it printed lies inside a partition.
