=============
Reset Repairs
=============

1 Faults and Repairs
====================

Port-level simulation of release 3.0 found five faults in the reset
handling, the tool-reset flush and the DRR deficit. Each was repaired in
the RTL (``8002305``, ``9804c4d``). The repair of fault 4 brought a sixth,
repaired at ``d7b4f05`` (section 5). The repairs were taken through a new
implementation run of both levels from RTL. No ECO or metal patch was
made, so none stays in the tree for this change.

===== ====================================== ==============================================
Fault Seen on release 3.0                    Repair
===== ====================================== ==============================================
1     After a reset pulse that spans no      ``txp_tvalid`` and ``ing_ready`` are also gated
      clock edge, ``txp_tvalid`` shows the   by their synchronized resets
      held beat of the cut frame and
      ``ing_ready`` takes a cell that is
      then lost
2     While ``tool_rst_np`` is held, the     The flush holds the next packet start that the
      input buffer discards whole packets    gearbox has not begun to write, with no pop and
      of the open requests                   no credit, until the reset is released
3     A lone queue that empties keeps its    The turn's deficit is cleared once its queue
      DRR credit, so quantum 0 still sends   has no packet and the port no open request
4     The partition's FIFO realignment and   Those registers read ``reset_data``, a copy of
      tool-side beat registers take the      the synchronized reset that asserts on an edge;
      asynchronously asserted core reset as  the realignment ends without a tool-reset term
      data, and can split on one edge
5     The APB bridge's start, done and       The same copies in the bridge, a sticky
      error take the resets as data, so an   failure flag, a three-stage release chain to
      access can be repeated, mixed, or end  the core side, and a response error that holds
      OKAY without an answer                 through a core reset
6     After a ``core_rst_n`` pulse that      The FIFO's frame events, its ready as the
      spans no ``core_clk`` edge, 0 to 3     scheduler, status register and gearbox see it,
      core cycles after a frame's last       and the hold on discards follow a second
      beat, the frame is counted in the      synchronizer behind the synchronized reset,
      cleared ``TX_PACKETS`` and             low until two edges after it rises
      ``TX_BYTES_LO``
===== ====================================== ==============================================

The unit benches' split-capture cases (``tool_port_tb``, ``asp_apb_tb``)
fail on ``701cf4e`` and pass at ``469f51c``. Their messages on the old
RTL were, for example, "tool side not ready 500 core cycles after the
reset", "beat ... of packet 281 accepted twice", "read of MAX_CELLS
requested 2 times" and "read not completed by the core ended with
pslverr 0". The case of a core reset between the core's answer and the
end of an access was found on the repaired bridge before the response
error held: all 13 unmapped reads ended OKAY, and they fail as they
should at ``9804c4d``.

The top-level bench of ``010962f`` passes all 12 runs on the repaired
RTL. On the RTL of ``701cf4e`` it fails in ``core_reset`` ("ing_ready
rose at core edge 0 after core_rst_n rose"), ``tool_release`` ("tvalid
high at tool edge 1 after a 0.050 ns reset pulse in a frame") and
``tool_reset`` ("76 words of 5 frames lost to a held tool reset, less
the largest, exceed the FIFO's 64"), so faults 1 and 2 are caught there.
Fault 3 is not: ``drr_shaping`` passes on ``701cf4e``, and no check of
the bench yet drives a lone queue that empties with its quantum then set
to 0. The simulations of the repair did show it, but the bench does not.

2 Trial Layouts
===============

``make final-aspidiske handoff THREADS=6`` ran in a fresh clone at
``717c642`` with ``build/`` linked to an empty folder. The partition's
layout equals, byte for byte, the one that an earlier build at
``8002305`` wrote, since only a comment of its constraints differed.
The sign-off figures below come from the trial sign-off (section 3) and
the others from the flow's own final reports, against release 3.0's
record runs.

============================= ============= ============= =============== ============
Figure                        Partition 3.0 Partition     Top 3.0         Top
============================= ============= ============= =============== ============
Sign-off setup at SS, 1.2 GHz +27.0 ps      +28.3 ps      +24.7 ps        +17.7 ps
Sign-off setup at SS, 1.125   +82.5 ps      +83.8 ps      +80.2 ps        +73.2 ps
Sign-off hold at FF           +6.2 ps       +9.3 ps       +10.1 ps        +7.4 ps
Workload power, 1.125 / 1.2   5.805 / 5.918 6.108 / 6.267 98.970 / 99.839 not measured
Utilization (routed, flow)    56.8%         56.7%         52.8%           52.8%
SLVT share (flow)             13.7%         12.6%         24.2%           25.6%
Hold cells (flow)             0.86%         0.77%         3.74%           3.81%
============================= ============= ============= =============== ============

3 Trial Sign-Off
================

``signoff run`` of all four configurations, each with its own ``--out``,
ran every check but ``bench``, ``coverage``, ``mutants`` and ``gatesim``
on these layouts.

* ``tool_port`` and ``tool_port_1200``: 24 checks passed, among them
  ``slack``, ``drc``, ``lvs``, ``crossings``, ``power``, ``ir`` and
  ``goals``. ``record`` failed, as expected for a new layout: power
  6.108 mW against the recorded 5.805 mW, and 6.267 against 5.918.
* ``aspidiske`` and ``aspidiske_1200``: 21 checks passed, among them
  ``slack``, ``drc``, ``lvs``, ``crossings`` and ``electrical``.
  ``power``, ``ir`` and ``levels`` could not run, because the top's
  configuration reads the partition run's report under ``build/signoff``
  and the trial partition runs wrote theirs elsewhere; ``goals`` then
  lacked the bench and power figures. ``record`` failed on
  ``excepted_endpoints`` (1,264 against 1,316).
* ``crossings`` of the top first listed the bridge's release chain as
  unlisted, and the entries for ``u_core_alive.stage2`` and for the
  ingress queue and hash as matching nothing. The entries were mended at
  ``717c642``, and the checks above ran with them.

The partition's workload power at 1.125 GHz is 0.002 mW under its goal
of 6.11 mW. The same power check on release 3.0's partition, rebuilt
here at ``2b16a05``, gave its recorded 5.805 mW. Of the 0.30 mW, 0.24 mW
is in the ``core_clk`` tree's leaf buffers: the tree has 395 leaves for
4,474 sinks, against 356 for 4,471. Pinning the tree builder's leaf slew
aim at release 3.0's 37.5 ps (it took 33.1 ps) gave 413 leaves, so the
leaf count follows the placement, and that trial was dropped.

4 Frame Counted After a Short Core Reset
========================================

A bench run of the repaired RTL with tool traffic running applied a
750 ps ``core_rst_n`` pulse 0.18 ns after a frame's last beat and read
the frame in the counters after the reset ("queue 16 counters: tx 4
packets 361 bytes ... expected 3, 356"). With one 3-cell packet of 90
bytes to queue 22 and the port otherwise idle, ``TX_PACKETS`` read 1 and
``TX_BYTES_LO`` 26, the last cell's bytes, for falls up to about three
core cycles after the last beat.

Call the ``core_clk`` edges after the fall e1, e2 and e3. The
synchronized reset is low on e1 and e2, so ``txc_valid`` and the
counters run again from e3. ``report_ptr`` and ``tool_ready`` take the
reset through ``core_rst_data_n``, which is low on e3 and e4. On e3 the
FIFO still acts as a running port: the read pointer has crossed back
with the frame's last beat, and ``txc_valid`` reports the cell into the
cleared counters. Clearing the events with ``core_rst_data_n`` as well
closes e3 in zero-delay simulation. When the fall lies in the capture
window of e1, though, the copy's first flop can keep its 1, the copy is
then low on e4 alone, and e3 opens again.

The fix at ``d7b4f05`` adds ``u_core_reset_held``, a second synchronizer
behind ``core_rst_sync_n``. It is low from the pin's fall until two edges
after the synchronized reset rises, so it covers e1 to e4 whichever edge
the copy's first flop catches the fall on. It clears ``txc_valid`` and
``lost_valid``, gates the ready that the scheduler, ``PORT_STATUS`` and
the gearbox's ``wr_ready`` see, and holds ``lost_busy`` high, so no
register that leaves the core reset reads the report state from before
it. The tool side needs no change: the core reset clears none of its
registers, and its run enable and close read the tool-side copy only.
The new synchronizer adds two flops, and the crossings check of the
partition passed with it unchanged.

Both benches were given cases that fail before the fix:

* ``tool_port_tb`` drives nine pulses 8 to 2,376 ps after a frame's last
  beat, and three in the capture window of the first to third edge with
  the copy's first flop forced to its missed value, then reads
  ``TX_PACKETS`` and ``TX_BYTES_LO`` of the queue. On the RTL of
  ``376cbe3`` four cases fail ("core pulse 304 ps after the last beat,
  plain: TX_PACKETS of queue 4 is 1, expected 0"). With the events
  cleared by ``core_rst_data_n`` alone, the plain cases pass and the
  split case at the second edge fails ("core pulse 1095 ps after the last
  beat, core_rst_data_n first flop missed: TX_PACKETS of queue 6 is 1,
  expected 0"). All pass at ``d7b4f05``. A guard fails the bench if no
  pulse leaves the last report due after the synchronized reset (3 of 9
  plain and 1 of 3 split cases do).

5 Layouts at the Repaired RTL
=============================

``make final-tool_port final-aspidiske handoff THREADS=14`` ran in a
fresh clone at ``bec5ee5`` with ``build/`` linked to an empty folder, in
18 min 19 s. Partial sign-off runs, each with its own ``--out``, read the
results below.

* ``tool_port`` and ``tool_port_1200``, ``power``, ``slack`` and
  ``goals``: power 5.952 / 6.100 mW against goals of 6.11 / 6.42 mW,
  setup at SS +80.6 / +25.1 ps and hold at FF +7.8 ps. ``goals`` lacked
  only the die area, which ``--only`` leaves out. ``crossings``,
  ``structure`` and ``rtl`` of ``tool_port`` passed.
* ``aspidiske`` and ``aspidiske_1200``, ``slack``, ``electrical`` and
  ``clocks``: ``slack`` passed, and ``electrical`` failed at both grades
  on one pin::

      fail slew/func/SS: 1 pins over; worst hold22201/Y 0.353 ns (at most 0.32)

``hold22201`` is an HB1xp67 that hold repair on global routes put on a
net of three write-data pins of a free-list macro. The flow's own
reports showed it from global route on (363 ps, then 354.6 ps after
detailed routing), because electrical repair runs before hold repair
and hold repair sizes its cells for delay alone. The global-route stage
now runs ``repair_design`` once more after hold repair, with
``scan_mode`` free as in its first repair and the delay cells allowed
(``245bae6``). The rebuilt top's global-route, route and final reports
list no electrical violation. Its flow figures against release 3.0's
record layouts:

============================= ============= ============= =============== ============
Figure                        Partition 3.0 Partition     Top 3.0         Top
============================= ============= ============= =============== ============
Flow setup at SS, 1.2 GHz     +15.5 ps      +20.6 ps      +12.6 ps        +10.2 ps
Flow hold at FF               +6.9 ps       +8.6 ps       +10.2 ps        +8.7 ps
Utilization (routed, flow)    56.8%         56.8%         52.8%           52.9%
SLVT share (flow)             13.7%         18.6%         24.2%           22.0%
Hold cells (flow)             0.86%         0.83%         3.74%           5.63%
============================= ============= ============= =============== ============

The top's trim ended its three passes with ``u_port2`` 6.5 ps early
against the mean of the top's own sinks, outside the trim's 5 ps aim
(specification, section 8.3), on a BUFx2 that the trim found no better
size for. The other partitions lie within 2.3 ps. The flat own checks
judge the tree against its limits.

6 Record Runs
=============

The first ``make signoff THREADS=14 SIGNOFF_FLAGS=--record`` on these
layouts, at ``8e47b8e``, was stopped after the partition's runs.
``tool_port`` failed ``gatesim`` alone, in ``core_reset`` with seed 3 on
both netlists::

    BENCH FAIL: core reset 2.8 core cycles after a frame end did not fall and rise between two core edges (at 20643.8 ns)

The bench's own guard had caught a pulse that fell on a core edge. The
frame-end pulses now move a quarter cycle later when they would fall
within a tenth of a cycle of an edge (``c0aa6a7``), and the check still
fails on the crossing FIFO of ``376cbe3``.

``make signoff THREADS=14 SIGNOFF_FLAGS=--record`` then ran again at
``c0aa6a7`` in the same clone, from 21:23 UTC. make found both layouts
current, since no input of theirs had changed, and ran the four whole
sign-offs, each grade on 7 threads side by side and the partition's
before the top's, and then the own checks. The partition's runs ended in
43 min::

    SIGNOFF PASS tool_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tool_port_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The top's two runs had passed 24 checks each when this record was
committed, at 23:55 UTC, among them ``lock``, ``bench``, ``coverage``,
``gatesim``, ``mutants``, ``crossings``, ``drc``, ``lvs``,
``electrical``, ``slack`` and ``power``. ``ir``, ``routing``,
``clocks``, ``sdc``, ``constrained``, ``exceptions``, ``levels``,
``goals`` and ``record`` had not ended; their single-process timing
audits were still running, as they ran for hours in release 3.0's
release run. The work was landed before them, so the top has no verdict
at the repaired RTL, and its rows of ``runs/signoff.csv`` are still
release 3.0's. Top mutants, read from the runs' mutant tables, caught 29
of 30 over all modules and 18 of 20 in control logic at both grades
(survivors 26, 90 and 92, the first two of which section 7 of the
verification plan answers for release 1.0's draw).

The figures against release 3.0's record runs:

=============================== ============= ============= =============== ===============
Figure                          Partition 3.0 Partition 3.1 Top 3.0         Top 3.1
=============================== ============= ============= =============== ===============
Setup at SS, 1.125 / 1.2 (ps)   +82.5 / +27.0 +80.6 / +25.1 +80.2 / +24.7   passed
Hold at FF (ps)                 +6.2          +7.8          +10.1           passed
Power, workload at TT (mW)      5.805 / 5.918 5.952 / 6.100 98.970 / 99.839 passed
Power goal (mW)                 6.11 / 6.42   6.11 / 6.42   103.9 / 106.6   103.9 / 106.6
Mutants, all / control          n/r           27/30, 15/20  n/r             29/30, 18/20
Cell area (um2)                 n/r           3,295.3       5,894.0         n/r
=============================== ============= ============= =============== ===============

7 Own Checks
============

``make own-checks`` ran on the same layouts in the clone, beside the
top's record runs, with its own check folder, from 22:46 to 23:13 UTC.
Every check passed but ``check-targets-aspidiske``, whose port-window
items for the ingress failed at all three corners::

    FAIL ports/ingress/ss             280 in, 2 out, 322.4 to 346.7 ps, mean 326.6; all 25272 registers 331.0 (window 285 to 340)
    FAIL ports/ingress/tt             280 in, 2 out, 252.8 to 273.7 ps, mean 257.1; all 25272 registers 259.1 (window 220 to 270)
    FAIL ports/ingress/ff             280 in, 2 out, 217.1 to 236.9 ps, mean 221.5; all 25272 registers 221.3 (window 185 to 230)

Release 3.0's top had the ingress registers at 312.1 to 334.2 ps at SS.
The registers that moved late were not traced in the tree before
landing, so the cause is open, and the miss stands in
``signoff/pending`` as ``ports_ingress_window``. The partition offset
that the trim left at 6.5 ps (section 5) stands there as
``trim_partition_offset``; the flat ``core_clk`` skew over the top's
unscheduled sinks is 66.6 ps against 100, and every scheduled group lies
within 11.7 ps of its target flat. The other figures:

=================================== ============== ==============
Figure                              Partition      Top
=================================== ============== ==============
Flat setup at SS, 888.8 / 833.3 ps  +76.4 / +20.9  +66.2 / +10.7
Flat hold at FF, both modes         +8.6           +8.7
``core_clk`` insertion / skew, flat 180.5 / 36.6   410.5 / 66.6
Hold cells                          0.83%          5.63%
SLVT share                          18.6%          22.0%
Utilization (routed)                56.8%          52.9%
=================================== ============== ==============

The flat setup of the top at 833.3 ps, +10.7 ps, is 9.1 ps below
release 3.0's +19.8 ps.

8 Not Run
=========

No release run from a fresh clone has been made at the release 3.1
commit, so no byte-for-byte rebuild of these layouts is shown. The
top's hand-off views were written and read back on its first layout
(``make handoff``, setup at SS +83.4 / +27.9 ps) and not again after the
rebuild with the second electrical repair; the partition's views, whose
layout did not change, read back +89.9 / +34.4 ps. CI was not run on a
clean clone at the release 3.1 commit before landing. The partition's
mutant survivors of section 6 have no directed cases yet.
