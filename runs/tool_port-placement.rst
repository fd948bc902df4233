===============================
Partition Placement, First Pass
===============================

1 Run
=====

The partition ``tool_port`` was synthesized at ``QUEUES_PER_PORT`` = 8,
floorplanned at 55% utilization, placed (timing-driven global placement,
then detailed placement) and timed at SS with the scan flops swapped in,
the clock gates of the netlist, 5% OCV, the 10% macro derate, the full
setup uncertainty and ideal clocks. The run is ``make timing-tool_port``
on the first complete partition RTL.

The figures are listed below.

======================== ===================================
Figure                   Value
======================== ===================================
Cells after synthesis    17,417 (2,673.9 um2), 4,664 flops
Core                     99.306 x 59.940 um
Utilization              54.7% floorplan, 56.3% placed
Setup WNS at SS          +24.2 ps, TNS 0
Hold WNS at SS           -8.7 ps (not repaired before the tree)
Scan chains              core_clk 4,467 flops, tool_clk 191
======================== ===================================

2 Worst Paths
=============

The worst setup paths are the shaper buckets' additions, from
``u_control.g_shaper[3].u_shaper.level[8]`` to ``level[25]`` (arrival
797.6 ps against 821.8 ps required), a chain of full adders through the
refill, the charge and the cap. The other shaper bucket paths follow at
35 to 37 ps, and then ``scan_en`` to the counter flops' scan enables at
39 ps. The cap compare had been moved beside the adders, in parallel, on
an earlier version, which cured the worst path of that version, so no
RTL change was needed for this pass.

The hold misses are ``cell_data`` to the input buffer's R6 register, with
a minimum input delay of 0 ps. They are left to hold repair after the
clock tree, where the tree's latency and the real budgets apply.

3 Outcome
=========

Placed timing is within the 45 ps allowance, so the partition went on to
its clock tree. Utilization grew 1.6 points in placement, and the routed
figure is checked against the 55% target in the later runs.
