=========================
Top-Level First Sign-Off
=========================

1 Run
=====

The first whole sign-off of the top level ran with four jobs on the
final DEF and GDS of the fourth routed run, with the partition read
from the views of its second routed database and from its own GDS.
The command was the configuration's own, into a folder of its own:

::

    signoff run signoff/aspidiske.toml -j 4 --out build/topback/signoff

The layout and timing checks that were printed passed: placement,
macros, grid, routing, LVS, electrical, parasitics, corners, clocks,
sdc, constrained and exceptions. Setup passed in both
modes at every corner. The checks that failed are listed below with
their figures as printed. Those marked layout concern this level's
layout, the others lie outside it.

============ ====== ======================================================================
Check        Kind   Figure as printed
============ ====== ======================================================================
slack        layout fail hold/func/FF: -0.002871 ns (at least 0), tx3_tready to
                    u_port3/tx_tready; 3 of 19927 endpoints miss, by 0.005796 ns in all
slack        layout fail hold/shift/FF: -0.002871 ns (at least 0), tx3_tready to
                    u_port3/tx_tready; 3 of 19927 endpoints miss, by 0.005796 ns in all
structure    other  fail unread_input: 7 unread inputs not listed under [[allow]]
                    what = "unread_input": apb_paddr[0], apb_paddr[1], apb_penable,
                    apb_pprot[0], apb_pprot[1] and 2 more
gatesim      other  0 of 20 items passed. fail synth/test=workload: fails from seed1,
                    seed2, seed3, ones: %Error: tp_inbuf.sv:176: Assertion failed in
                    aspidiske_tb.dut.u_u_port2.u_inbuf.credit_kept: 'assert' failed.
                    The other 19 items fail on the same assertion.
crossings    other  fail unlisted/func: 1745 crossings with no [[crossing]] entry:
                    apb_rst_n (asynchronous) to u_apb_bridge.u_apb_reset.stage2
                    (apb_clk), core_rst_n (asynchronous) to
                    u_apb_bridge.u_core_alive.stage2 (apb_clk), core_rst_n
                    (asynchronous) to u_ingress.i0_valid (core_clk) and 17 more
power        other  error run: the workload test=workload fails on the final netlist:
                    BENCH FAIL: packet 2 (queue 16, 8 cells, last 32 bytes, hash 2)
                    was kept and never sent
ir           other  the same error as power, so no drop was measured
============ ====== ======================================================================

2 Diagnosis
===========

The hold misses are the four ``tx*_tready`` inputs, each of which now
passes through its port buffer straight into the partition pin. The
flow's own timing read +9.3 ps of hold at FF on the same database, so
the 12 ps between the two lie in the fast corner's parasitics of these
short port nets. A hold margin on the input paths into the partitions,
or a delay cell on each of the four nets, is the next step.

Setup passed in sign-off, although the flow read -15.9 ps at SS on the
free-list bank choice registers. The flow's timing is the more
pessimistic of the two at SS, as it was in the third run (+16.4 ps in
the flow, +26.1 ps in sign-off).

The gate-level simulation fails on the synthesized netlist as well as
on the routed one, on an assertion in the partition's input buffer,
while equivalence of both netlists to the RTL passed. The power and IR
checks could not run because the workload fails on the final netlist.
These lie outside the layout.

3 Not Run or Not Judged
=======================

The drc check was still running when this record was written, so its
verdict is not part of it. Its window reports (the first 121 of about 238 windows) held
markers of rules outside the stock list: M4.S.2 (848), M4.W.5 (174),
GCUT.AUX.1 (140), M2.A.1 (24), V1.M2.EN.2 (14), M5.W.5 (10) and M3.A.1
(6). The M4.S.2 markers sit at the memory pin edges (one at 455.752,
136.03 um, the east edge of bank 6). These counts come from the window
reports, not from the check. The checks levels, goals, faults and
record had not printed either.

Flat timing across the partitions is not judged by sign-off, and the
project's flat check is recorded with the skew schedule. The memories
are black boxes at their LEF pins, and the partitions are traced to
their pins only.
