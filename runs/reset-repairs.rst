=========================
Reset Repairs: Trial Runs
=========================

1 Faults and Repairs
====================

Port-level simulation of release 3.0 found five faults in the reset
handling, the tool-reset flush and the DRR deficit. Each was repaired in
the RTL (``8002305``, ``9804c4d``), and the repairs were taken through a
new implementation run of both levels from RTL. No ECO or metal patch was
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

4 Not Run
=========

No whole sign-off has been made at the repaired RTL. ``make signoff``
(layouts, four whole runs with ``--record``, own checks) and a release
run from a fresh clone remain to be made, and until then release 3.0
stays the signed-off release. The own checks (``make own-checks``:
flat timing, targets, scan shift, four-state reset) were not run on the
trial layouts, and neither were ``bench``, ``gatesim``, ``mutants`` and
``coverage`` of the sign-off command on them. ``mutants`` and
``coverage`` of both levels passed in CI on a clean clone at
``010962f``, with survivors in the new logic of the partition
(verification plan, section 13).

5 Found After Landing
=====================

The finished bench work on the branch ``bench-tests`` (``b0b8cbc``, not
merged) adds a ``drr_shaping`` check that fails on ``701cf4e`` ("queue
22 sent 6 of six packets with a quantum of 0") and passes on the
repaired RTL. It also found a possible fault of the repaired partition:
with tool traffic running, a 750 ps ``core_rst_n`` pulse 0.18 ns after a
frame's last beat made the frame count after the reset ("queue 16
counters: tx 4 packets 361 bytes ... expected 3, 356"). In ``tp_fifo``,
``txc_valid`` leaves reset on the synchronized core reset while
``report_ptr`` still follows the edge-asserting copy, so on the edge
between the two a report can fire while the pointer jumps. This is not
mended, and the bench of ``010962f`` applies its short core pulses with
the ports idle, so the case is unchecked there.
