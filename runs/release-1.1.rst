=============================
Release 1.1 Sign-Off Run
=============================

1 Run
=====

Release 1.1 is commit ``94a1251``. A fresh clone of the repository at
that commit was placed beside the working checkout, so that the locked
files it is compared with lie where ``lock`` looks for them, with
``build/`` linked to an empty folder. In it, one run of the sign-off
target was made::

    make signoff THREADS=8

make built every level from the checkout: both levels of release 1.0,
the ECO on release 1.0's final top, and the synthesis of the patched
RTL. It then compared release 1.0's final views with their recorded
digests, ran the partition's whole sign-off, both tops' whole sign-offs
side by side on 7 threads each, and the project's own checks on both
tops. No run used ``--record``, so ``record`` compared every figure with
``runs/signoff.csv``. The target ended with status 0 after
7,541 s (2 h 5 min 41 s).

================= ========== ============== ==========================================
Step              Start      Wall time      Result
================= ========== ============== ==========================================
Build to GDS      16:23      7 min          release 1.0, ECO and patched synthesis
Release 1.0       16:30      0 min          four digests equal (``runs/release-1.0.sha256``)
digests
``tool_port``     16:30      14 min         SIGNOFF PASS, 29 checks
``aspidiske``     16:44      1 h 25 min     SIGNOFF PASS, 30 checks
``aspidiske_eco1`` 16:44     1 h 27 min     SIGNOFF PASS, 31 checks
Own checks        18:11      18 min         15 checks, all pass
================= ========== ============== ==========================================

The two tops' runs shared the machine; memory in use on it, sampled
every 20 s, stayed under 27 GB of 47. The command's summary lines::

    SIGNOFF PASS tool_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS aspidiske: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS aspidiske_eco1: 31 passed; not applicable: antenna, rebuilt, faults

Each run's ``lock`` passed (``0 of 44 locked files are missing or
changed``; ``0 pending rows are not on the locked list``) and each
``record`` passed with every figure within 2% of its recorded value.

2 Release 1.0 Unchanged
=======================

The build reproduced release 1.0's recorded digests::

    tool_port/final/tool_port.def: OK
    tool_port/final/tool_port.gds: OK
    aspidiske/final/aspidiske.def: OK
    aspidiske/final/aspidiske.gds: OK

and the ECO's views equal those of its record run and of the clean-clone
build at ``c49833d`` (``runs/eco1.rst``)::

    5b77a7599e3822483ea5b293182fb8d7d2b7d518d2a8fef7a074a9d86ac995d6  aspidiske_eco1/final/aspidiske.def
    1e2ef9bc86545c6e7214085c2a34b24e2393934db2624a9462ffaa91b8b1aadf  aspidiske_eco1/final/aspidiske.gds
    df9c2555e42c43395f906de84f1fd6a7787d074f29d8123f60e1c93326cb5488  aspidiske_eco1/synth/aspidiske.v

Release 1.0's sign-off figures came out equal to those of
``runs/release-1.0.rst``, not only within the ``record`` check's 2%:
top setup +33.886 ps at SS, hold +9.351 ps at FF, IR drop 0.833% on VDD
and 1.002% on VSS, 207.946 mW; partition setup +39.389 ps, hold +4.605
ps, IR drop 0.323%, 8.580 mW.

3 Figures
=========

================================== ================= ================= =================
Figure                             ``tool_port``     ``aspidiske``     ``aspidiske_eco1``
================================== ================= ================= =================
Setup, func, SS                    +39.4 ps          +33.9 ps          +33.7 ps
Hold, worst of both modes at FF    +4.6 ps           +9.4 ps           +9.4 ps
IR drop (limit)                    0.323% (0.5%)     1.00% (1.5%)      1.00% (1.5%)
Power, workload at TT              8.58 mW           207.9 mW          208.0 mW
Die area (goal)                    6,987 um2         116,332 um2       116,332 um2
Mutants, all and control           29/30, 17/20      29/30, 19/20      29/30, 19/20
Frozen: added / removed / resized  --                --                116 / 0 / 0 / 0
/ moved
Nets rerouted                      --                --                205
================================== ================= ================= =================

4 Own Checks
============

``make own-checks`` ran 15 checks in the same target: reset X on RTL
(each level and the ECO's patched copies), scan shift and reset X on the
netlists, the target checks and flat timing, for ``tool_port``,
``aspidiske`` and ``aspidiske_eco1``. All passed. Release 1.0's lines
equal those of ``runs/release-1.0.rst``.

================================= ============== ============== ==============
Check                             ``tool_port``  ``aspidiske``  ECO'd top
================================= ============== ============== ==============
Scan chain 0, shift               4,467 flops    7,354 flops    7,366 flops
                                                                (7,354 + 12)
Scan shift, every chain           0 mismatches   0 mismatches   0 mismatches
Flat setup SS, func / shift (ps)  +35.0 /        +26.3 /        +22.7 /
                                  +6,654.8       +4,219.5       +4,217.9
Flat hold FF, func / shift (ps)   +4.4 / +4.4    +7.5 / +7.5    +7.5 / +7.5
Hold buffers, every corner, mode  2.57%          7.73%          7.71%
                                  (limit 8%)     (limit 10%)    (limit 10%)
SLVT share (limit 28%)            8.4%           13.8%          13.8%
Utilization, routed               57.4%          52.9%          52.9%
Ingress port clock mean, SS / TT  --             312.0 / 245.1  312.0 / 245.1
/ FF (ps)                                        / 210.3        / 210.4
================================= ============== ============== ==============

The ECO'd top's chain 0 keeps release 1.0's flops in their order with the
12 new flops last (``chain/0/order``), and its five scheduled offsets in
the database session are -63.1, 36.4, 49.0, -23.7 and 44.0 ps against
-60, 35, 50, -30 and 40 (release 1.0: -63.0, 36.5, 49.0, -23.7, 44.0).

5 Later Commits
===============

Commits after ``94a1251`` change no result of this run: ``0ff4352``
drops a guard of the ECO edit that could not fail and adds the edit's
bad case (``make check-eco-cases``); the ECO rebuilt after it gives the
same DEF and GDS digests. The others add this record and update the
documents.
