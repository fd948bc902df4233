=======================
Release 3.0 Record Runs
=======================

1 Release 2.1 at 833.3 ps
=========================

Before any change, release 2.1's routed layouts (``f88d320``) were timed
at SS on their own SPEF against the 1.2 GHz grade's functional
constraints by ``make slack-split-LEVEL`` (``scripts/slack_split.tcl``).
It counts every ``core_clk`` endpoint whose worst setup slack is under a
bound by the class of that path: into, out of and within each scheduled
group, the pointer chase (a link macro's read to a link macro), the
admission update (``u_ingress`` into the queue counts, ``adm_valid`` and
``packet_keep``), the memory clock gate enables, partition pins, ports,
and the other register paths by unit and by logic depth. A path is
classed by its endpoint's group before its startpoint's. The partition's
``core_clk`` ports are its pins, with 530 ps at the top and 303.3 ps
inside.

The failing endpoints of the top are listed below. Of 20,162
``core_clk`` endpoints, 83 fail.

========================================== ========= ========== ==========================================================
Class                                      Endpoints Worst (ps) Worst path
========================================== ========= ========== ==========================================================
Into free lists                            28        -30.8      free-list depth register to a free-list macro's
                                                                ``raddr_in``
Pointer chase                              44        -23.8      link macro read data to another link macro's
                                                                ``wmask_in``
Into bank choice                           3         -21.7      free-list depth register to ``best_bank``
``u_dequeue`` registers, depth 20 and more 5         -17.7      ``deq_meta`` to the port credits
Into links                                 1         -3.4       ``read_word`` to a link macro's ``wen_in``
Link write gate enables                    1         -2.8       link read data to ``u_write_clock_gate``
Out of links                               1         -1.7       link read data to a half-buffer gate
========================================== ========= ========== ==========================================================

The classes that the plan named and that did not fail kept this much:

================================================= ==========
Class                                             Worst (ps)
================================================= ==========
Link read gate enables (``read_here``)            +71.1
Admission update                                  +18.4
Partition pins, into / out of the partitions      +90.9 / +77.7
Ingress ports ``ing_valid`` / ``ing_queue``       +2.4 / +5.9
Ingress data / ``ing_ready``                      +36.3 / +85.9
Scan ports in functional mode, in / out           +34.1 / +3.1
Into / out of the banks                           +215.5 / +129.1
Into / out of the flow flag                       +105.1 / +580.5
Out of the free lists                             +62.5
================================================= ==========

The partition fails on 102 endpoints, every one a register path of its
own with 10 or more cells: the shapers' levels from the rate registers
(-22.7 ps), the queue counters from the FIFO's event registers
(-23.5 ps), the scheduler's pending counts and deficits (-18.1 ps), the
port shaper (-10.9 ps) and the input buffer's count (-15.2 ps). Its pins
kept +42.2 ps on ``reg_req`` and +46.1 ps on ``reg_addr`` inside, and
+47.0 ps on ``reg_rdata`` out.

The split decided the fixes. Every failing class is within 31 ps, so the
flow's repair at the new clock came first. Only the gate enables sit
where no repair helps, because a gate's enable is timed 65 to 90 ps
before the macro's pins and its launching macro is in the same group,
and the link read gates had 71 ps to spare.

2 Changes and Trial Builds
==========================

Each change below was made for a reading of the build before it, and
each build ran from RTL in a build folder of its own. WNS and hold are
the flow's final-stage figures at SS and at FF against the 1.2 GHz
constraints (for builds 3, 4 and 10 the worst setup after the trim,
read from the trim's report), area is the standard-cell area without
taps and fill, and utilization the routed share of the core; "n/r" is a
figure that was not read off that build. Builds 11 and 12 are the
release layouts.

=== ========= ==================================== ======== ========= ========== =====
Run Level     Change from the build before         WNS (ps) Hold (ps) Area (um2) Util.
=== ========= ==================================== ======== ========= ========== =====
1   tool_port grade constraints, new gate enables  +32.4    7.3       3,374.3    58.0%
1   aspidiske grade constraints, new gate enables  -5.2     8.6       6,007.6    n/r
2   tool_port no placement buffering kept          +27.2    11.6      3,320.4    57.2%
3   aspidiske on build 2's partition               -14.2    n/r       n/r        n/r
4   aspidiske the trim repairs setup               -10.7    n/r       n/r        n/r
5   tool_port scan pins 600 ps at the top          +26.0    8.2       3,307.6    n/r
5   aspidiske on build 5's partition               +1.5     11.3      5,950.4    n/r
6   tool_port no flow-only scan path               +24.1    5.1       3,344.1    57.5%
6   aspidiske free lists +60 ps, no flow-only path +15.3    8.1       5,877.2    n/r
7   tool_port leaner global-route repair           +26.8    4.4       3,346.4    57.6%
8   tool_port no setup margin beyond the repair's  +20.7    5.2       3,298.3    56.8%
9   aspidiske on build 8's partition               +3.1     10.4      6,038.7    n/r
10  aspidiske trim sizes kept in reserve           -8.9     n/r       n/r        n/r
11  tool_port scan_out[0] 650 ps at the top        +15.5    6.9       3,296.2    56.8%
12  aspidiske on build 11's partition              +12.6    10.2      5,894.0    52.8%
=== ========= ==================================== ======== ========= ========== =====

- Build 1. The partition came out at 58.0%, over its 55% +/- 2.5%
  band: at the new clock its timing-driven placement kept 136 um2 of
  buffering, 964 inverters more than release 2.1. The top's
  global-route repair stopped at -22.6 ps on ``u_port3/scan_in[0]``,
  since with ``scan_en`` free the flow timed the scan inputs at the core
  period. The flow then took the scan inputs as false paths for setup in
  its own constraints only, since sign-off's functional mode holds
  ``scan_en`` low and its shift mode times them at 100 MHz. The
  partition's global-route electrical repair judges ``scan_mode``'s nets
  with the pin free, as the top's does (the correction listed in the
  release plan), from build 2 on.
- Build 2. The partition's global placement keeps no buffers
  (``-keep_resize_below_overflow 0``), and the later repairs size the
  paths instead: 57.2%, with 5.2 ps less setup.
- Builds 3 and 4. The top on build 2's partition routed at +6.4 ps, but
  after the trim failed at -14.2 ps on ``scan_out[2]``, ``[4]`` and
  ``[8]`` (-9.3, -12.8 and -6.1 ps): moving a partition's clock moves
  its scan outputs, and the trim did not repair setup. With a setup
  repair in each trim pass the same ports still failed, at -10.7 ps.
- Build 5. The partition's scan pins are budgeted 600 ps at the top,
  since the top times them from the north edge, about 350 um from a
  partition. The top met +1.5 ps in the flow, but timed with the
  sign-off constraints ``scan_in[2]`` to ``u_port0`` failed by 9.6 ps,
  on the paths that the flow's own false path had kept from its repair.
- Build 6. The flow-only false path is gone at both levels: the flow
  times and repairs the scan inputs as sign-off's functional mode does.
  The free-list macros run at +60 ps, since in section 1 the paths into
  them were the worst class and the paths out kept 62.5 ps. The top met
  +15.3 ps, but ``u_port1`` stood 11.4 ps early against the top's own
  sinks with the slowest trim size.
- Builds 7 and 8. The partition's global-route stage repairs failing
  paths only, which left it at 57.6% with its 10 ps setup margin, and
  then it keeps no setup margin beyond the repair's own (which aims 8 to
  12 ps past it on placed wires): 56.8% at +20.7 ps.
- Build 9. The top on build 8's partition met +3.1 ps, with ``u_port2``
  -14.2 ps against the top's own sinks: its buffer stood at the end of
  its size range after the clock stage, so the trim could not move it
  further.
- Build 10. The clock stage picks each partition buffer among trim
  sizes with four faster and four slower ones left. The partitions came
  within the window, but ``scan_out[2]`` failed by 8.9 ps after the trim,
  on a buffered route of 170 ps.
- Builds 11 and 12. ``scan_out[0]`` keeps 650 ps at the top and 183.3 ps
  inside the partition. The release layouts are these two, built at
  ``10bd3d4``. The make of the record runs (section 3), at ``a923054``
  on a new machine, rebuilt both with the same final-stage figures.

3 Record Runs
=============

The first passing whole sign-off runs after the change were made with
``--record``. The partition's two runs were first made on the layout
built from ``10bd3d4``, and their figures committed at ``a923054``; the
top's runs were started in the same build folder, which was lost with
its machine before they ended. On a new
machine ``make signoff THREADS=14 SIGNOFF_FLAGS=--record`` at
``a923054``, with ``build/`` linked to an empty folder, rebuilt both
levels from RTL, ran the four whole sign-offs, each grade on 7 threads
side by side and the partition's before the top's, and then the own
checks, from 14:20 to 15:58 UTC (98 min), with status 0. It wrote the
partition's 32 figures again unchanged, and the top's 34 new ones. The
last line of each run::

    SIGNOFF PASS tool_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tool_port_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS aspidiske: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS aspidiske_1200: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``lock`` is listed among the passed checks of each run. The goals
passed in all four:

=============================== ============ ============ ============ ============
Figure                          tool_port    _1200        aspidiske    _1200
=============================== ============ ============ ============ ============
Power, workload at TT (mW)      5.805        5.918        98.970       99.839
Power goal (mW)                 6.11         6.42         103.9        106.6
Setup at SS (ps)                +82.5        +27.0        +80.2        +24.7
Hold at FF (ps), goal           +6.2, +4.5   +6.2, +4.5   +10.1, +5    +10.1, +5
Throughput each way (Gb/s)      288          288          288          288, 307.2
=============================== ============ ============ ============ ============

The bench counts cells per core cycle, so it reads 288 Gb/s at both
grades; the grade's formula goals read 307.2 Gb/s. The DEF and GDS
digests of the layouts are::

    81a766cb62c990e00a4e0d0c1dd919817ddf1ffb2583a0c1bb6131409adbd3ab  tool_port/final/tool_port.def
    5b734cccc31143e0a8c7ac6cdc09aef1df98128cc160c0134ebf231264212c54  tool_port/final/tool_port.gds
    9597167272c9ac9a826e2867b3547c7ba53f36fd139e3a015bb880e8a265a100  aspidiske/final/aspidiske.def
    a0614ab7a0b6f05e0ca209842f4aa8ffeade2045804b084784c7a0e6d14c8398  aspidiske/final/aspidiske.gds

4 Each Class Before and After
=============================

``make slack-split-LEVEL SPLIT_SLACK=600`` on the record runs' layouts
gives the worst setup slack of each class at SS against the 1.2 GHz
constraints, beside release 2.1's of section 1. Nothing fails.

========================================== ================ ================
Class, top                                 Release 2.1      Release 3.0
========================================== ================ ================
Into free lists                            -30.8            +28.2
Pointer chase                              -23.8            +30.6
Into bank choice                           -21.7            +38.0
``u_dequeue`` registers, depth 20 and more -17.7            +12.6
Into links                                 -3.4             +33.1
Link write gate enables                    -2.8             +128.9
Out of links                               -1.7             +43.4
Link read gate enables                     +71.1            +81.9
Admission update                           +18.4            +61.0
Partition pins, into / out of              +90.9 / +77.7    +135.1 / +144.4
``ing_valid``                              +2.4             +44.3
Ingress data / ``ing_ready``               +36.3 / +85.9    +94.5 / +117.6
Scan ports in functional mode, in / out    +34.1 / +3.1     +67.0 / +28.0
Into / out of the banks                    +215.5 / +129.1  +304.2 / +137.4
Into the flow flag                         +105.1           +53.8
Out of the free lists                      +62.5            +57.7
========================================== ================ ================

The worst path of the top is now ``u_llm.deq_meta[1]`` to
``u_dequeue.credits[0]`` (+12.6 ps, logic depth above 20), the flow's
own worst. The paths out of the free lists, whose clock is now 10 ps
later, lost 4.8 ps. The paths into the flow flag lost 51.3 ps (worst
from ``i0_hash[0]``), which was not traced. ``ing_queue`` (+5.9 ps in
release 2.1) has no row in the second reading and was not read.

========================================== ================ ================
Class, partition                           Release 2.1      Release 3.0
========================================== ================ ================
Shaper levels from the rate registers      -22.7            +15.5
Queue counters                             -23.5            +25.9
Scheduler pending counts and deficits      -18.1            +21.4
Port shaper                                -10.9            +24.1
Input buffer count                         -15.2            +34.3
Pin ``reg_req`` / ``reg_addr`` in          +42.2 / +46.1    +42.1 / +70.3
Pin ``reg_rdata`` out                      +47.0            +65.5
========================================== ================ ================

The split's own reading differs from sign-off's ``slack``, which reads
+24.7 ps at the top and +27.0 ps in the partition at 833.3 ps, and from
the flat timing of the own checks (+19.8 ps and +17.7 ps); the split
times each level on its own with the flow's settings.


5 Before and After
==================

Release 2.1's figures come from its record runs and release run
(``runs/release-2.1.rst``), release 3.0's from the record runs of
section 3, the flow's final stage and ``make own-checks`` in the same
make. Setup at 833.3 ps for release 2.1 is section 1's reading, not a
sign-off run.

=========================================== ================= =================
Figure                                      Release 2.1       Release 3.0
=========================================== ================= =================
Setup at SS, top, 888.8 / 833.3 ps          +30.5 / -30.8 ps  +80.2 / +24.7 ps
Setup at SS, partition, 888.8 / 833.3 ps    +40.4 / -23.5 ps  +82.5 / +27.0 ps
Hold at FF, top / partition (sign-off)      +10.4 / +11.2 ps  +10.1 / +6.2 ps
Flat setup at SS, top, 888.8 / 833.3 ps     +24.7 / not run   +75.3 / +19.8 ps
Flat setup at SS, partition, 888.8 / 833.3  +33.0 / not run   +76.9 / +17.7 ps
Flat hold at FF, top / partition            +10.8 / +10.1 ps  +10.2 / +6.9 ps
Power at 1.125 GHz, top / partition         98.92 / 5.82 mW   98.97 / 5.80 mW
Power at 1.2 GHz, top / partition           not run           99.84 / 5.92 mW
Hold cells, top                             3,514, 3.91%      3,366, 3.74%
Hold cells, partition                       428, 0.75%        487, 0.86%
SLVT share, top / partition                 21.9% / 10.9%     24.2% / 13.7%
Offsets, worst error, flat                  6.2 ps            4.2 ps
Offsets, worst error, against own sinks     6.0 ps            2.6 ps
Partitions against the top's own sinks      within 3.4 ps     within 2.9 ps
``core_clk`` insertion / skew, flat         388.5 / 51.4 ps   400.9 / 54.3 ps
``tool_clk`` insertion / skew, flat         143.0 / 21.2 ps   143.4 / 17.7 ps
Utilization, top / partition, routed        52.7% / 57.2%     52.8% / 56.8%
Standard-cell area, top / partition (um2)   5,822.6 / 3,323.4 5,894.0 / 3,296.2
Synthesized cells, top / partition          28,232 / 17,738   28,660 / 17,833
Placed cells, top / partition               not read          43,277 / 19,860
=========================================== ================= =================

The partition's sign-off hold at FF fell from +11.2 to +6.2 ps: its
global-route stage now repairs failing paths only, so it no longer adds
margin past the goal of +4.5 ps. The top's SLVT share rose to 24.2%,
within the 28% limit.

6 Release Run
=============

Release 3.0 is commit ``2b16a05``. It was cloned fresh beside the
working checkout, so that ``lock`` reads the lock, with ``build/``
linked to an empty folder, and ``make signoff THREADS=14`` ran once,
from 17:56 to 21:48 UTC on 2026-12-22 (13,883 s), with status 0. It
rebuilt both levels from RTL, and both levels' DEF and GDS equal those
of the record runs' layouts, byte for byte (``runs/release-3.0.sha256``).
The layouts were written within the first 26 minutes; the four sign-off
runs and the own checks took the rest, against 98 min for the whole
record make. Single-process timing audits inside the top's runs took
most of that time (the top's ``crossings`` ended at 3,364 s, its ``sdc``
at 9,462 s); why they ran so much longer than in the record runs was not
traced. The last lines of the four sign-off runs::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS tool_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  lock         3 of 3 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS tool_port_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  lock         3 of 3 items passed, 0 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS aspidiske: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  lock         3 of 3 items passed, 0 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS aspidiske_1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record runs counted one check fewer in each configuration, since a
``--record`` run writes the record instead of comparing it.

=================== ========== =========== ========== ==========
Configuration       Setup SS   Hold FF     Power      Record
=================== ========== =========== ========== ==========
``tool_port``       +82.5 ps   +6.2 ps     5.805 mW   equal
``tool_port_1200``  +27.0 ps   +6.2 ps     5.918 mW   equal
``aspidiske``       +80.2 ps   +10.1 ps    99.425 mW  see below
``aspidiske_1200``  +24.7 ps   +10.1 ps    99.839 mW  equal
=================== ========== =========== ========== ==========

Every figure equals the record's but the power of ``aspidiske``: 99.425
mW against 98.970 mW. Its ``power`` check noted that "each tool_port
counts with the 5.918 mW of its own run", which is the figure of the
``tool_port_1200`` run. ``signoff/aspidiske.toml`` at ``2b16a05`` named
no report for the partition's run, so the check took a run of the
partition from ``build/signoff``, and here it took the 1.2 GHz grade's
(in the record runs it had taken ``tool_port``'s 5.805 mW). Four copies
at 0.114 mW more give the 0.455 mW. The figure lies within the record's
2% and under the 103.9 mW goal, so the run passed, but it is the wrong
figure for the 1.125 GHz grade. The configuration now names
``build/signoff/tool_port/report.json``, as ``aspidiske_1200`` names
its own grade's run. With that line, ``signoff run signoff/aspidiske.toml
--only levels,power,goals -j 8`` at the corrected configuration on the
release run's build folder (its own ``--out``, 14 min 21 s) noted that
"each tool_port counts with the 5.805 mW of its own run" and read
98.970 mW, equal to the record. Its ``goals`` passed the power goal and
failed the six others for want of figures from checks that it did not
run, so that partial run prints SIGNOFF FAIL, as a run with ``--only``
is no sign-off.

The own checks that followed printed no failure, each figure equal to
the record runs' (section 3): scan shift through all ten chains of the
top and both of the partition (26,089 and 4,658 scan flops), no unknown
control output after reset on RTL and netlists, and flat timing at SS
of +75.3 ps at 888.8 ps and +19.8 ps at 833.3 ps at the top and +76.9
and +17.7 ps in the partition, with hold at FF of +10.2 and +6.9 ps.
The targets read 3.74% and 0.86% hold cells, 24.2% and 13.7% SLVT,
52.8% and 56.8% utilization, ``core_clk`` insertion of 400.9 ps with
54.3 ps of skew flat, offsets within 4.2 ps of their targets flat
(banks -55.8, links +36.3, free lists +64.2, bank choice -28.7 and flow
flag +40.8 ps), and the ingress port registers at 312.1 to 334.2 ps at
SS, inside their window of 285 to 340 ps.

7 Not Checked
=============

- The release run at ``2b16a05`` counted the 1.125 GHz top's partitions
  with the 1.2 GHz partition run's power (section 6). The configuration
  now names the run of its grade, and only ``levels``, ``power`` and
  ``goals`` were run again with it; no whole run has been made at the
  corrected configuration.
- The link read gates still open on ``read_here``, which follows the
  pointer chase; the locked unit benches drive the link store by its
  read valid and pointer and expect only the read bank's ``rclk``. They
  keep +81.9 ps at 833.3 ps.
- The partition's sign-off hold at FF is +6.2 ps, 1.7 ps over its goal.
- The top's SLVT share (24.2%) moved by up to 2 points between trial
  builds of the same flow with other partitions, so it stands near the
  28% limit.
- The partition's routed utilization (56.8%) is 0.7 points under the top
  of its band.
- The trim still costs setup where it moves a partition's clock: the
  partition scan ports needed 650 ps at the top.
- The free lists land 2.6 to 4.2 ps late against their +60 ps target.
- The split's reading (section 4) differs from sign-off's by up to 12 ps
  at the top; the cause was not traced.
- The scan output ``scan_out[0]`` of the partition reads +17.4 ps in the
  split at 833.3 ps and +41.1 ps in the read-back of its hand-off views
  (``make handoff`` on the release run's build, where +27.7 ps is the
  worst port path, an input). Traced on that build: the model is not
  the cause. The full routed netlist with its SPEF at SS, timed with the
  hand-off constraints ``tool_port_1200.func.sdc``, reads 308.1 ps of
  arrival and +42.6 ps, and the model 309.6 ps and +41.1 ps. The
  difference is in the constraints. The committed ones give the output
  budget ``-reference_pin`` at the register nearest the mean arrival,
  so sign-off and the split time its setup from that register's early
  (capture) clock arrival at SS, 160.3 ps, with 6.9 ps of reconvergence
  credit; the hand-off constraints write in its late arrival at SS,
  192.4 ps. So the hand-off constraints read ``scan_out[0]`` 25.2 ps
  more optimistic than sign-off, and any output of the partition up to
  32.1 ps less its path's credit (the early and late arrivals at the
  top's reference register are 299.9 and 353.9 ps).
  A fixed figure cannot carry the reconvergence credit of each path;
  the hand-off constraints are not changed in this release.
- Release 2.1's open items stand: the surviving mutants (top 25 and 90,
  partition 10, 94, 95 and 102), the typical-only SRAM views and SPEF
  without via resistance.
