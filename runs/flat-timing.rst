================================
Flat Timing Across the Partitions
================================

1 Miss
======

The flat timing check (``make check-flat``) read the routed top of
``828f91c`` with every partition copy and missed setup at SS by 11.4 ps,
on a scheduler counter path inside ``u_port3`` only::

    PASS func/parasitics              every loaded net annotated
    FAIL func/ss/setup                worst slack -11.4 ps
    PASS func/ss/hold                 worst slack 21.5 ps
    PASS func/ff/setup                worst slack 209.2 ps
    PASS func/ff/hold                 worst slack 7.5 ps

The failing endpoint is
``u_port3/u_control.u_sched.g_pending[7].cells[10]$_SDFF_PP0_/D``, from
``u_control.enq_queue_q[2]``. The same endpoint reads +67.6 ps in
u_port0, +12.6 ps in u_port1 and u_port2, and -11.4 ps in u_port3. The
comparison below was made in one session of the router's timer holding
the flat design, with ``report_checks``, ``report_arrival``,
``report_dcalc`` and ``report_parasitic_annotation``.

2 Stage by Stage
================

The table compares the two copies on the failing path. Times are at SS,
early and late, in ps, from the failing path's report and
``report_arrival -scene ss``.

=====================================  ===================  ===================
Item                                   u_port0              u_port3
=====================================  ===================  ===================
Top clock branch to the partition pin  4 buffers            5 buffers
Last top clock buffer                  skew_partition15142  skew_partition15146
core_clk at the partition pin          145.4 / 166.8        142.6 / 163.1
Clock slew at the partition pin        24.2                 21.7
Launch clock, enq_queue_q[2]/CLK       267.3 / 310.8        264.0 / 306.5
Launch clock, u_inbuf.r6_valid/CLK     295.4 / 341.7        292.1 / 337.4
Capture clock, cells[10]/CLK           292.4 / 341.4        289.0 / 337.2
Clock reconvergence pessimism          25.8                 24.9
Launch less capture less CRPR          -7.3                 -7.4
_25317_/A window (carry in)            414.7 / 754.5        411.4 / 750.2
_25317_/CI window (arr_hit inverted)   433.1 / 570.5        429.8 / 566.2
_25317_/A input slew                   77.4                 77.4
Unannotated drivers, all unloaded      11                   11
Partly annotated drivers               0                    0
_25317_ A to CON                       36.6                 51.0 (13.7 charged)
_25320_ A to CON                       34.7                 44.0
_25324_ A to CON                       36.9                 45.8
_25326_ CI to CON                      29.3                 43.4
_25329_ CI to CON                      29.6                 45.4
_25332_ A to CON                       25.8                 40.7
Data path, launch to D                 768.1                847.1
Setup slack                            +67.6                -11.4
Setup slack, joint inputs uncharged    +67.6                +67.6
=====================================  ===================  ===================

The clock does not explain the miss. u_port3's top branch has one buffer
more, but its early to late window at the pin is narrower (20.5 ps
against 21.4 ps). u_port1 has the widest window once the fast corner's
early edge is counted (69.0 ps against 62.8 and 63.8 ps), and loses less
than u_port3. Launch less capture differs by 0.1 ps.
Every carry-chain input window in u_port3 is u_port0's moved 3.3 ps early
and 4.3 ps late, which is the clock difference alone, so the windows
overlap exactly as much in both copies. Input slews along the chain are
equal to 0.1 ps up to the first charged adder. Annotation is equal: each
copy has the same 11 unloaded drivers (spare CON outputs and a tie) left
bare, and no net is annotated in part. The nets on the path report the
same pin and wire capacitance in both copies.

The whole difference lies in six full adders, which take 77.4 ps more
(the switch-together charge and the slew it adds), and 1.6 ps of slew
carried into the inverters and the final AND between them. That is
79.0 ps, the difference of the two slacks.

3 Cause
=======

The router's timer charges a full adder for inputs that switch together
when its A and CI carry one signal. In the counter
``cells <= cells + enq_hit - arr_hit`` of ``tp_sched`` each adder bit gets
``arr_hit`` (inverted) on one input and a carry derived from it on the
other. Which adders are charged does not follow the timing of the copy:

* Disabling every start point of ``_25317_/CI`` in u_port3
  (``set_disable_timing`` on ``u_inbuf.r6_valid`` and ``r6_cell*``) left
  CI with no arrival at all, and the 13.7 ps charge on A to CON stayed.
* Moving u_port0's clock by an assigned delay on its top buffer (5, 26.2
  and 100 ps), shifting core_clk by 1 to 10 ps of source latency, and
  setting u_port3's pin slew to 20.0 to 24.2 ps changed no charge.
* Reading the partition SPEFs in reverse order, with one thread or four,
  or with the charge switched on only after loading, gave the same charges.
* With the names u_port0 and u_port3 swapped in copies of the top netlist
  and SPEF (so the physical copy with u_port0's clock branch is called
  u_port3), the charges followed the name: u_port3 again -11.4 ps, u_port0
  +67.6 ps. Renaming u_port3 to u_port7 alone moved its charged set from
  27 adders to 35.

The charge therefore depends on the instance's name, not on its clock,
slews, windows or parasitics. Over the 602 adders of a copy it lands on
19 (u_port0), 26 (u_port1), 23 (u_port2), 27 (u_port3) and 16 (the
partition timed alone), every one of them in the eight
``g_pending[i].cells`` counters, and it runs on to the end of a chain once
it starts. The worst ``g_pending*.cells*`` slack per copy is 27.6, 12.6,
12.6 and -11.4 ps with the charge, and 66.6 ps in all four without it.
The partition timed alone does not charge this chain (endpoint +67.7 ps),
so its own closure never saw it. The sign-off's timing runs in OpenROAD,
which has no such charge, and the partition's +39.4 ps comes from there.

4 Fix
=====

Three fixes were weighed against this.

* Matched top clock branches (flow/aspidiske/clock.tcl, schedule) change
  nothing. Clock moves of up to 100 ps on u_port0 left its charges as
  they were, and with the charge off all four copies read +67.6 ps.
* A setup margin on the counter paths in flow/tool_port would have to
  cover a charge that the name places anywhere on the 12-bit chain,
  79 ps as seen here and about 12 times 13 ps for a whole chain, on paths
  that have 66.6 ps. It would pay for an artefact in every copy.
* An RTL change does not remove it. A trial ``tp_sched.sv`` that counts
  with one step up or down (``unique case ({enq_hit[i], arr_hit[i]})``,
  cells + 1 or cells - 1) was synthesized in a scratch folder and
  timed unplaced, four copies under the same names. Synthesis still
  builds adders (587 against 602), the charge still costs 34 to 46 ps,
  and the uncharged slack of the counters falls from 174.2 to 146.8 ps.

The fix at the cause is to have the flat check time the way the
sign-off does, without the switch-together charge. The router has an
option for that, which stands in the hook ``flat_timing_options`` of
``tools/layout_hooks.tcl``; ``scripts/flat_timing.tcl`` sources the hook
file from ``FLOW_HOOKS`` and applies it after ``link_design`` (commits
``f04fdeb`` and ``385c277``). Nothing in the partition, the top's clock
or the RTL changes for this miss.

5 Trial of the Fix
=================

A copy of ``scripts/flat_timing.tcl`` with the option applied after
``link_design`` was run on the same inputs as in section 1. Only the SS setup
line moves, and every other line is as before::

    PASS func/parasitics              every loaded net annotated
    PASS func/ss/setup                worst slack 16.8 ps
    PASS func/ss/hold                 worst slack 21.5 ps
    PASS func/ff/setup                worst slack 209.2 ps
    PASS func/ff/hold                 worst slack 7.5 ps
    checks failed: 0

The following table gives the counter endpoint before and after.

==================================  =======  =======  =======  =======
Setup slack at SS (ps)              u_port0  u_port1  u_port2  u_port3
==================================  =======  =======  =======  =======
g_pending[7].cells[10], charged     +67.6    +12.6    +12.6    -11.4
g_pending[7].cells[10], uncharged   +67.6    +67.6    +67.6    +67.6
Worst g_pending*.cells*, charged    +27.6    +12.6    +12.6    -11.4
Worst g_pending*.cells*, uncharged  +66.6    +66.6    +66.6    +66.6
==================================  =======  =======  =======  =======

