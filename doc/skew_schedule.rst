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
database of the second rebuild on the resized partition, at commit
``828f91c`` (``runs/resize-rebuild.rst``). Each lies within 15 ps of its
target.

============ ===================================================== ========== ========== =====================================================
Group        Sinks                                                 Target     Routed, SS Path served
                                                                   (ps)       (ps)
============ ===================================================== ========== ========== =====================================================
banks        ``u_cell_buffer.g_bank*.u_bank.u_macro/clk``          -60        -63.2      R3 bank read to R4, and hold at ``wd_in``
links        ``u_llm.u_link_store.g_bank*.u_link_ram.u_macro``     +35        +29.4      pointer chase: link write in and link read out
             ``wclk`` and ``rclk``
free_lists   ``u_llm.u_free_lists.g_macro*.u_free_ram.u_macro``    +50        +56.6      I3 bank choice to ``raddr_in``
             ``wclk`` and ``rclk``
bank_choice  ``u_llm.u_free_lists.best_bank*``                     -30        -33.8      best bank to the write pointer and free-list update
flow_flag    ``u_ingress.i1_flag``                                 +40        +45.0      I1 hash lookup to the flow flag
============ ===================================================== ========== ========== =====================================================

The project's target check on the same database (``make
check-targets-aspidiske``), which takes the partition registers at
their pin arrival plus the partition's own insertion, reads -61.1,
+31.5, +58.6, -31.8 and +47.0 ps for the same groups. The two differ by
up to 2.1 ps.

4 Tree
======

The routed tree figures of the same database are listed below.
Insertion is the latest sink and skew the spread of the unscheduled
sinks, both nominal at SS and flat for ``core_clk`` and ``tool_clk0``
to ``tool_clk3``. The ``apb_clk`` figures are the flow's own (mean of
early and late arrival, and the spread), whose sinks were not counted.

=============== ========= ============== ========== =================
Clock           Sinks     Insertion (ps) Skew (ps)  Limit (ps)
=============== ========= ============== ========== =================
``core_clk``    25,260    380.7          58.0       595 and 100
``tool_clk0``   196       123.8          13.9       350 and 80
``tool_clk1``   196       125.8          13.9       350 and 80
``tool_clk2``   196       118.7          13.9       350 and 80
``tool_clk3``   196       123.4          13.9       350 and 80
``apb_clk``     n/a       84.3           1.8        none
=============== ========= ============== ========== =================

Hold buffers take 8.43% of the top's standard-cell area (limit 10%).
The flat check applies the partitions' crossing bounds on the top's
clocks (``constraints/aspidiske.flat.sdc``). It passes hold at SS and FF
in both modes (+7.5 ps at FF) and setup in shift mode, and misses setup
at SS in functional mode by 11.4 ps inside ``u_port3``, a path that has
+67.6 ps in ``u_port0`` of the same run; the miss is listed in
``signoff/pending``.
