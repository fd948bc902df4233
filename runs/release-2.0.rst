=======================
Release 2.0 Record Runs
=======================

1 Runs
======

Both levels were rebuilt from RTL with the memory clock gates
(``runs/release-2.0-trials.rst``), and the first whole sign-off run of
each, with ``--record``, was made in the working build folder, the
partition first since the top's ``levels`` check reads its verdict.

=============== ======================================================= ================ ==========
Level           Command                                                 Layout commit    Run time
=============== ======================================================= ================ ==========
``tool_port``   ``signoff run signoff/tool_port.toml -j 5 --record``    ``f68b33e``      22 min
``aspidiske``   ``signoff run signoff/aspidiske.toml -j 10 --record``   ``3364eb8``      1 h 8 min
=============== ======================================================= ================ ==========

Their last lines::

    SIGNOFF PASS tool_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS aspidiske: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Each wrote its 16 figures to ``runs/signoff.csv``. Earlier whole runs
left no record: the partition's first passed on a layout whose outline
had grown by one step and was set aside, its second failed ``crossings``
(its ``tool_clk`` chain ended on the write pointer's first synchronizer
stage), and three runs of the top were stopped when its layout was
rebuilt under them. The release run that compared both levels with these
figures is in section 5.

2 Before and After
==================

The figures of release 1.1's record runs and of these runs are listed
below. Release 1.1's top is the ECO'd top of ``runs/eco1.rst``, and its
partition is release 1.0's.

=================================== =============== ===============
Figure                              Release 1.1     Release 2.0
=================================== =============== ===============
Top power, workload at TT (mW)      207.97          99.41
Partition power (mW)                8.58            5.85
Top memory clock pins (mW)          96.93           4.77
Fixed macro figures, top (mW)       58.00           58.00
Partitions in the top (mW)          34.32           23.41
Top standard cells (mW)             15.54           10.32
Top clock network (mW)              3.14            2.56
Setup at SS, top / partition (ps)   +33.7 / +39.4   +27.7 / +36.4
Hold at FF, top / partition (ps)    +9.4 / +4.6     +8.5 / +5.5
IR drop, top, VSS / VDD             1.00% / 0.83%   0.42% / 0.40%
IR drop, partition, VDD             0.323%          0.179%
Hold buffers, top / partition       7.7% / 2.6%     9.0% / 2.0%
Offsets, worst error, own check     8.9 ps          9.6 ps
Standard-cell area, top (um2)       6,036.9         6,038.0
Synthesis cells, top / partition    29,172 / 17,617 28,232 / 17,738
Gated flops, top / partition        5,850 / 3,980   6,682 / 3,980
Mutants, top / partition            29/30, 19/20;   29/30, 19/20;
                                    29/30, 17/20    29/30, 17/20
=================================== =============== ===============

The top's power by group, from ``python3 scripts/power_split.py
build/signoff/aspidiske signoff/aspidiske.toml`` on this run, is listed
below. The groups add up to sign-off's total, and the standard-cell
split equals sign-off's own clock, sequential and combinational figures.

============================================ ======= ========= =========
Group                                          Count        mW Share (%)
============================================ ======= ========= =========
Fixed figure, banks (5 mW each)                    8     40.00      40.2
Fixed figure, links (1.5 mW each)                  8     12.00      12.1
Fixed figure, free lists (1.5 mW each)             4      6.00       6.0
Macro clock pins, banks                            8      1.68       1.7
Macro clock pins, links                           16      1.65       1.7
Macro clock pins, free lists                       8      1.44       1.5
Macro data pins, output switching, leakage        20      2.90       2.9
Partitions, ``tool_port`` (5.85 mW each)           4     23.41      23.5
Standard cells, clock network                    717      2.56       2.6
Standard cells, registers                      7,463      2.49       2.5
Standard cells, other logic                   36,395      5.27       5.3
Total                                                    99.41     100.0
============================================ ======= ========= =========

The memory clock pins fell from 96.9 to 4.8 mW, close to the 4.8 mW that
the duties of release 1.1 predicted (specification, section 9.3). The
partition's FIFO clock pins fell from 4.08 to 1.53 mW, and the ingress
and address gating took the top's registers from 4.18 to 2.49 mW. The
top came in 6 mW under the 105.4 mW estimate, mostly in the partitions
(5.85 mW against 6.32 each) and the top's own standard cells.

3 Report Lines
==============

Lines from the two runs' reports::

    PASS  crossings    10 of 10 items passed        (aspidiske)
    PASS  crossings    6 of 6 items passed          (tool_port)
    PASS  slack        42 of 42 items passed        (both)
    PASS  goals        5 of 5 items passed          (aspidiske: power_mw 99.407, at most 150)
    PASS  goals        2 of 2 items passed          (tool_port: power_mw 5.852, at most 7.5)
    ir drop/VSS 0.41957 % (at most 1.5), 2.94 mV at clkbuf_4_0__f_core_clk
    ir drop/VDD 0.17914 % (at most 0.5), 1.25 mV at u_fifo.u_ram.u_macro
    mutants all 96.667 % (at least 85), 29 of 30 caught      (both levels)
    coverage branches 98.715 % (at least 90), 384 of 389 covered   (aspidiske)

The top's ``crossings`` check found no crossing without an entry, which
covers the raw core reset: it reaches no clock gate, since ``i0_data``
is gated on ``ing_valid`` alone.

4 Not Checked
=============

- Both record runs were made in the working build folder, whose top layout was
  built in a second checkout with the same files and copied in; a later
  ``make`` rebuilt its last stages at another thread count and gave the
  same DEF digest.
- Power rests on the memories' Liberty views and sign-off's fixed macro
  figures, and leaves out glitch power.

5 Release Run
=============

Release 2.0 is commit ``5409b04``. It was cloned fresh beside the
working checkout, so that ``lock`` reads the lock, with
``build/`` linked to an empty folder, and ``make signoff THREADS=14`` ran
once, from 22:16 to 23:33 UTC (4,650 s), with status 0. It rebuilt both
levels from RTL: the partition's sign-off started 12 minutes in, the
top's ended 71 minutes in, and the own checks followed. Both levels' DEF
and GDS equal those of the record runs' layouts, byte for byte
(``runs/release-2.0.sha256``, the digests of
``build/LEVEL/final/LEVEL.def`` and ``.gds``). The last lines of the two
sign-off runs::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS tool_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS aspidiske: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Each level's figures equal its record's (power 5.852 and 99.407 mW, setup
+36.4 and +27.7 ps, hold +5.5 and +8.5 ps). The own checks that followed
printed no failure: scan shift through all ten chains, X after reset on
RTL and netlists, the targets of both levels and flat timing in both
modes (top +20.0 ps setup at SS, +7.8 ps hold at FF; partition shift
hold +6.0 ps at FF). The SLVT share, which no other record gives, was
16.1% of the top's 44,575 cells (7,175) and 10.1% of the partition's
20,153 (2,035), as the release run's own target check printed it.

