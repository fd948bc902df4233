=============================
Release 1.0 Sign-Off Run
=============================

1 Run
=====

Release 1.0 is commit ``812c668``. On a clean work tree at that commit,
one run of the sign-off target was made::

    make signoff THREADS=8 SIGNOFF_FLAGS=--record

It ran in the working build folder, so make redid only the stages whose
inputs had changed (none: both levels' final databases were already
built from the same files), and then ran both whole sign-off runs and
the project's own checks. It did not start from an empty build folder.
``--record`` wrote the run's figures to ``runs/signoff.csv``, because
the top's grid rebuild had moved them, so the ``record`` check was not
compared in this run. The target ended with status 0 after 9,106 s.

============= =================== ================ =========================
Step          Start (UTC)         Wall time        Result
============= =================== ================ =========================
``tool_port`` 06:51:47            23 min 40 s      SIGNOFF PASS, 28 checks
``aspidiske`` 07:15:32            2 h 0 min 38 s   SIGNOFF PASS, 29 checks
Own checks    09:16               7 min            10 checks, all pass
============= =================== ================ =========================

The command's summary lines were::

    SIGNOFF PASS tool_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS aspidiske: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's run noted that paths through the SRAMs are estimates, because
their timing views are typical only, and that one set of RC rules
serves the slow and the fast corner. Its DRC ran on 238 of the die's
1,188 windows, as the command draws them.

2 Figures
=========

The figures below are the command's own, from each level's
``report.json``.

================================== ================= =================
Figure                             ``tool_port``     ``aspidiske``
================================== ================= =================
Setup, func, SS                    +39.4 ps          +33.9 ps
Setup, shift, SS                   +6,665.1 ps       +4,232.6 ps
Hold, worst of both modes at FF    +4.6 ps           +9.4 ps
``core_clk`` port skew             27.6 ps          16.0 ps
IR drop (limit)                    0.323% (0.5%)     1.00% (1.5%)
Power, workload at TT              8.58 mW           207.9 mW
Die area (goal)                    6,987 um2 (7,300) 116,332 um2 (118,500)
Utilization                        57.4%             52.9%
Mutants, all and control           29/30, 17/20      29/30, 19/20
Coverage, lines and branches       100%, 100%        100%, 98.7%
Bench, write / read / slowest port 288 / 288 / 25    288 / 288 / 25
DRC beyond the stock rules         0                 0
Router markers                     0                 0
================================== ================= =================

The top's IR drop is 0.83% on VDD and 1.00% on VSS, with the partitions'
power included (``runs/top-ir-grid.rst`` has the grid).

3 Own Checks
============

The own checks ran in the same target, after both sign-off runs
(``make own-checks``). Their main lines are listed below.

================================= ================= ==================
Check                             ``tool_port``     ``aspidiske``
================================= ================= ==================
Scan shift, chains (flops)        2 (4,467 and 191) 10 (7,354 and 91 at
                                                    the top, and each
                                                    partition's two)
X after reset, RTL and netlist    pass              pass
Flat setup at SS, func / shift    +35.0 / +6,654.8  +26.3 / +4,219.5 ps
Flat hold at FF, func / shift     +4.4 / +4.4 ps    +7.5 / +7.5 ps
``core_clk`` insertion / skew     192.5 / 39.0 ps   389.9 / 62.7 ps flat
``tool_clk`` insertion / skew     --                127.5 / 13.9 ps at
                                                    most
Scheduled offsets                 --                within 8.8 ps
Port windows, SS / TT / FF        --                ingress mean 312.0 /
                                                    245.1 / 210.3 ps
Hold buffers, every corner, mode  2.6% (8%)         7.7% (10%)
SLVT share                        8.4%              13.8%
Utilization                       57.4%             52.9%
Channels between partitions       --                4.10 um
================================= ================= ==================

4 Agreement with the README
===========================

The README's targets table was written from the figures above and the
two reports, and carries commit ``812c668`` on every row that this run
made. CI (``.ci/run`` on a clean clone with an empty home folder) passed
at ``a113661`` in 34 minutes and again at ``b8690f8``, after the release
records, in 32 minutes. The commits between them change the sign-off
target's flags, run records and documents only.

5 Not Checked
=============

The run did not start from an empty build folder, and the ``record``
check was written, not compared. ``make handoff`` ran in the same build
folder after the top's rebuild (``runs/handoff.rst``). The top's setup
figure rests on the SRAMs' typical-only timing views.
