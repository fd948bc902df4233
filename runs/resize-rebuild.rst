=====================================================
Partition Resize and Top-Level Rebuild for Sign-Off
=====================================================

1 Cause
=======

The partition's floorplan was sized for 55% utilization from the
synthesized cells and their scan flops alone. The rebuild at RTL freeze
grew from 54.8% at the floorplan to 56.3% placed and 59.5% routed, as
the port buffers, the two clock trees and the hold buffers were added,
which put the routed partition 4.5 points over its target and outside
the 2.5-point band of the project's target check.

2 Fix
=====

The partition's floorplan now allows 4% of the synthesized cell and scan
area for the cells that the layout adds (``layout_growth`` in the
partition settings, commit ``116fbb0``), half of the growth seen. The
core grew from 100.116 x 60.210 um to 101.736 x 61.560 um. The top's
floorplan follows the partition's outline: each partition pair's
channel now grows from its least width by whole sites until the second
partition's pins are on the M5 tracks (``d20b350``), which gives 4.104
um for the wider partition.

Both levels were rebuilt from synthesis to GDS at 8 threads with
``make final-tool_port`` and ``make final-aspidiske``, about 3 and 9
minutes.

3 Figures
=========

Flow figures, SS for setup and FF for hold. The earlier column is the
rebuild at RTL freeze (``runs/top-rtl-freeze.rst`` and
``runs/portback_signoff.rst``); the middle column is the first rebuild on
the resized partition, and the last the second, with the partition's
fast view read at the fast corner (section 5).

============================== ============== ============== ==============
Figure                         Earlier        First rebuild  Second rebuild
============================== ============== ============== ==============
Partition core (um)            100.1 x 60.2   101.7 x 61.6   101.7 x 61.6
Partition placed utilization   56.3%          54.8%          54.8%
Partition routed utilization   59.5%          57.4%          57.4%
Partition setup WNS at SS      +21.6 ps       +34.5 ps       +34.5 ps
Partition hold WNS at FF       +3.5 ps        +4.4 ps        +4.4 ps
Partition hold buffers         2.2%           2.6%           2.6%
Top core (um)                  526.9 x 210.6  531.6 x 212.8  531.6 x 212.8
Top setup WNS at SS, global    n/a            -18.6 ps       -5.3 ps
route
Top setup WNS at SS            +9.7 ps        +8.5 ps        +16.3 ps
Top hold WNS at FF             +8.3 ps        +11.1 ps       +11.5 ps
Top router markers             0              0              0
Top hold buffers               6.8%           9.1%           8.4%
Top SLVT                       14.9%          13.7%          15.5%
Top utilization                52.9%          52.9%          52.9%
============================== ============== ============== ==============

The partition's layout is the same in both rebuilds: its DEF, netlist
and SPEF are equal byte for byte. In the top, hold repair at global
route added about 2,300 buffers in the first rebuild and 1,800 in the
second (the router stage's log); in the first, the worst hold endpoint
before that repair was an ingress data register, ``u_ingress.i0_data``,
at -61 ps. Where the rest went was not counted. The share stays under
the 10% target.

The project's own checks on the first rebuild (``make own-checks``, 4
threads) passed every clock and area target at both levels: partition
``core_clk`` 176.9 ps insertion, top ``core_clk`` 381.5 ps flat with
56.9 ps skew outside the scheduled sinks, all five scheduled offsets
within 8 ps of their targets, ``tool_clk`` insertion up to 126.5 ps flat
with 13.9 ps skew. The scan shift and the four-state reset checks of the
top, which needed a model of the partition until ``6c235a0``, now read
the partition's RTL or netlist and pass.

4 Flat Timing
=============

With the partitions' crossing bounds applied (``8de9425``), the flat run
of the first rebuild no longer reports the crossing FIFOs. It misses
setup at SS by 11.4 ps inside ``u_port3``, from
``u_control.enq_queue_q[2]`` to a scheduler pending counter; hold passes
at both corners and both modes (+7.5 ps at FF). The same path reads
+67.6 ps in ``u_port0`` of the same flat run and +67.7 ps in the
partition alone. Both copies read the partition's SPEF, and the clock
branches match within 7 ps, but four full adders of the carry chain
read 9 to 16 ps slower each in ``u_port3``, on the same arc with the same
input slew and load capacitance. The layout tool's delay report of one
of them (``report_dcalc``, ``u_port3/_25317_`` A to CON) gives a table
delay of 34.9 ps and a further 13.7 ps for inputs that switch together:
the timer adds that where the arrival windows of two inputs of a cell
overlap. In ``u_port3`` the windows of the carry chain's inputs overlap,
and in ``u_port0`` and the partition alone they do not, which was not
traced further. The partition has no margin for it; the miss stays
listed in ``signoff/pending``, and raising the partition's setup margin
on the scheduler's counters is the next step.

5 Sign-Off on the First Rebuild
===============================

The sign-off checks placement, electrical, parasitics, slack and corners
were run on the first rebuild at 4 jobs into a folder of their own
(``signoff run signoff/aspidiske.toml --only slack,clocks,...``); the run
was stopped after these had printed. Slack failed at FF in both modes:

::

    fail hold/func/FF: -0.005551 ns (at least 0), tx2_tready to
    u_port2/tx_tready; 1 of 19943 endpoints miss, by 0.005551 ns in all

The flow had read +25.7 ps on the same path. Its report showed a hold
time of -32.0 ps at the partition pin, where sign-off read -3.6 ps: the
flow read the partition's slow timing view at both corners. The flow
now reads each corner's view (commit ``828f91c``). The second rebuild
repairs the path to +48.7 ps at FF in the flow, with three hold buffers
on each ``tx*_tready`` net.

A whole partition run on the first rebuild (``signoff run
signoff/tool_port.toml -j 5``) printed SIGNOFF PASS, 28 checks. The
partition's GDS was then merged again with the same layout but a new
time stamp, which changes the file that the run names by digest; the
merge writes no time stamps since, and the partition's whole run was
repeated on that file.
