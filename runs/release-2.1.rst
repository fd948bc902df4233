=======================
Release 2.1 Record Runs
=======================

1 Hold Buffers of Release 2.0
=============================

Release 2.0's top signs off with 6,486 hold buffers, 545.1 um2 or 9.03%
of its 6,038.0 um2 of standard cells, against the 10% limit. Before any
change, ``make hold-split-aspidiske`` and ``make hold-split-tool_port``
(``scripts/hold_split.tcl``) read the release's final databases and
counted every buffer by the stage that added it, by the endpoints behind
it and by the sink groups of its worst hold path. The stage split is
taken from the instance names in the clock and global-route stage DEFs.

The top's buffers by stage and endpoint class are listed below. A scan
endpoint is a scan input (SI), timed in shift mode only.

========== ====== =========== ====== ====== ===========
Stage      Scan   Functional  Both   Total  Area (um2)
========== ====== =========== ====== ====== ===========
clock      678    3,334       16     4,028  346.5
groute     808    1,545       105    2,458  198.6
========== ====== =========== ====== ====== ===========

Another 82 buffers of the clock stage were taken out by the global-route
stage's setup repair. Every buffer was a BUFx2 (3,972) or BUFx4 (2,465)
but 49. The worst hold path through each buffer gave these launching and
capturing groups (a scheduled group, the top's other registers, a port):

================================= ====== ======= ======
Launch to capture (endpoint)      Clock  Groute  Total
================================= ====== ======= ======
top to links (functional)         1,487  501     1,988
top to top (scan)                 676    836     1,512
port to top (functional)          843    412     1,255
top to top (functional)           198    578     776
top to free lists (functional)    348    118     466
top to banks (functional)         462    0       462
others                            14     13      27
================================= ====== ======= ======

Each of the 990 repaired flop-to-flop scan endpoints crosses from one
clock leaf to another, and none lies within a leaf. Their capture clock
arrives from 30 ps before to 50 ps after the launch clock at FF, and
even hops with the capture 10 ps early were padded, because between
leaves the derates of both branches count and the common path is short.
The repaired endpoints are listed below by the hold buffers on the path
into each. Of the 2,520 functional endpoints, 1,081 took three or more
buffers in a chain, mostly on the link macros' inputs (scheduled 35 ps
late) and the input ports, where the repair had only BUFx2 and BUFx4 to
give delay.

=========== ====== ====== ====== ====== ====== ==========
Endpoints   1      2      3      4      5 to 8 Total
=========== ====== ====== ====== ====== ====== ==========
Scan        641    231    79     35     25     1,011
Functional  1,039  400    462    249    370    2,520
=========== ====== ====== ====== ====== ====== ==========

The global-route stage began 61.4 ps short on 225 endpoints. Its setup
repair changed 3,551 cells (1,575 in size only, 1,327 in flavour only,
649 in both), 1,242 of them to a faster flavour (L to SL 662, R to SL
379, R to L 201) against 734 to a slower one, and added 665 buffers; the
hold repair that followed added 2,458, 38% of the top's total.

The partition's 758 buffers (65.3 um2, 1.97%) split the same way: 526
at the clock stage and 232 at global route, 399 of them on scan hops
between leaves (200 at global route) and 296 behind input ports.

These figures decided the three changes of section 2: the scan chains
are restitched by clock leaf (1,512 buffers at the top and 399 in the
partition serve shift hops, every one between leaves), hold repair may
use the kit's delay cells (functional endpoints took chains of buffers
for one delay), and the placement and clock stages repair on global
routes (the global-route stage's own repair cost 2,458 buffers).

The release 2.0 trials record gave the same 2,780 buffers to two
trials. The grant-gated build was rebuilt from its commit (``5a52073``,
the row "Partitions kept on their leaves", which reproduced its 6,777
buffers exactly). Its global-route stage began 155.2 ps short on 255
endpoints, changed 4,771 cells (2,800 to a faster flavour: L to SL
1,400, R to SL 1,014, R to L 386) and added 2,753 hold buffers, so the
record's first account (a setup repair swapping cells to faster flavours,
then some 2,780 hold buffers) holds in substance, though its figures of
132 ps, 2,590 cells and 2,780 buffers are not in any kept log. The
build with the partition delay chains 45 ps late (the stop at 10.05%)
kept no split of its global-route stage, so the 2,780 buffers given to
it were copied from the other account and are withdrawn. The trials
record is corrected accordingly. The commit after it (``5a6bd51``, link
reads on their own enables) was rebuilt too and reproduced its 4,280
buffers; its global-route stage began 54.6 ps short and added 1,464.

2 Changes and Trial Builds
==========================

All three changes were made. Each level was then built from the
committed synthesis netlists in a scratch build folder, and the top was
rebuilt after each change of its clock scripts; the flow is
deterministic, so a rebuild of an unchanged stage gives the same
database.

The partition's first build already met every target: 428 hold cells
(0.75%, 427 of them delay cells), setup +32.0 ps at SS and hold
+10.1 ps at FF in the flow, and ``tool_clk`` skew 21.3 ps (section 3). Its
restitched chains cross leaves 291 and 6 times, against 399 padded
shift hops before.

The top's builds are listed below, figures from the flow's final stage
(hold share of standard-cell area, offsets as the trim stage reads them
against the top's own sinks).

=== ============================================== ======== ======= ======= ============== ==========================
Run Change                                         Setup SS Hold FF Hold    Partitions     Worst group
                                                   (ps)     (ps)    cells   (ps)           (ps)
=== ============================================== ======== ======= ======= ============== ==========================
1   restitch, delay cells, global-route timing;    +27.9    +9.1    4.73%   +7.2 to +22.8  n/a
    partitions on branches aimed 5 ps early
2   aimed 10 ps early from 300 um, 33 trim sizes   n/a      n/a     3.25%   1 at +10.5     stopped in the final stage
3   groups aimed at the top's own sinks            +20.2    +10.6   3.92%   1 at +21.0     free lists +9.9 flat
4   no delay chain in front of a partition         +50.8    +9.2    3.80%   within 2.6     free lists +18.6 flat
5   trim sizes the groups' last buffers            +50.1    +9.2    3.80%   within 2.6     free lists +15.8
6   trim sizes every skew buffer of a unit         +50.1    +9.2    3.80%   within 2.6     free lists +8.9; ingress
                                                                                           port window missed
7   partition buffers fed from nets above the      +22.2    +10.6   4.43%   within 3.3     tree 55 ps later
    leaf, up to three levels
8   tap buffers on tree nets within 150 um         n/a      n/a     n/a     2 at 15 to 20  placed, not routed
9   tap buffers on any tree net, root buffer cell  +43.3    +10.6   3.93%   within 2.8     free lists +6.6
10  global-route setup repair on failing paths     +25.3    +10.8   3.91%   within 3.9     free lists +7.1
11  trim reads nominal arrivals                    +25.3    +10.8   3.91%   within 4.1     free lists +5.9
12  electrical repair with scan_mode free          +24.7    +10.8   3.91%   within 3.4     free lists +6.0
=== ============================================== ======== ======= ======= ============== ==========================

Run 1 met the 6.0% goal at its first attempt, so no further attempt at
the share was needed. Run 2 stopped in its final stage on a resized
buffer that the trim had left unplaced, since it had locked every cell
it had not changed before noting the resized ones. The later runs served the partition trim and the
scheduled offsets. In run 1 the trim could only slow the partitions'
fastest skew buffers, and they had landed late. In runs 3 to 6 the
routed groups drifted up to 18.6 ps from their placed offsets (the free
lists most), and the buffer after a memory's clock gate moved its
memory by 2 ps at most, so the trim sizes the branch in front of the
gate as well. Runs 2 to 6 hung each partition's branch on tree nets up
to 300 um away, and run 7 on nets up to three levels above its leaf:
the long branches on nets high in the tree made the whole tree 12 ps
(run 6) and 55 ps (run 7) later once routed, and run 6 missed the
ingress port window at SS by 2.9 ps (342.9 ps against 340). A tap
buffer beside the chosen net's load nearest the partition now feeds the
partition's own buffer, so the tree carries only its input pin, and the
trim routes no tree net again. Within 150 um or four levels no tree net
came early enough for the two end partitions (runs 8 and the trial
before it), so any tree net may be tapped, with the root buffer's cell
to drive the long wire (run 9).

Run 10's skew schedule document read every group 6.5 ps later flat
than the target check did against the top's own sinks, the free lists
at +62.4 ps, where a trimmed top should read both within about 3.5 ps.
A session on that layout showed why. The trim read each arrival as the
mean of early and late, and even with the derates lifted the top's own
sinks read 9.4 ps earlier so than nominal (304.6 and 323.3 ps early and
late on a sample of 200), the partition pins only 2.8 ps, so the
partitions trimmed to within 3.9 ps sat 6 to 12 ps ahead of the top's
own sinks read flat. The clock stage, the target check and the
document all read the nominal late arrival with the derates lifted, and
the trim now does too (run 11): it resized four partition buffers in
its first pass and nothing after, and the document then read every
group within 6.4 ps flat.

The first whole sign-off of run 11's top failed ``electrical`` on two
pins in both modes at SS and TT::

    fail slew/func/SS: 2 pins over; worst rebuffer6/A 0.5136 ns (at most 0.32), _36839_/Y 0.4661 ns (at most 0.32)

``_36839_`` is an INVx1 on ``scan_mode`` that drives 126 um of wire along
the partitions' north edge to a buffer for partition 1. The functional
constraints hold ``scan_mode`` low, and the flow's timer then gives the
nets behind it no slew (0 ps at ``_36839_/Y``), so no repair saw them.
With the case analysis lifted, the flow read 591.8 ps at ``rebuffer6/A``,
and these two pins were its only slew violations. The global-route
stage's electrical repair now runs with ``scan_mode`` free and holds it
low again after it; it found 8 slew violations, and in the rebuilt top
(run 12, the release layout) the pin reads 167.9 ps.

The global-route stage's work before and after is listed below. In
run 9 the repair still resized 4,363 cells for slack and area on a top
that started only 0.2 ps short, so run 10 lets it change the cells of
failing paths alone. Most of the hold buffers still added at this stage
(484 of 584) pad the bank macros' inputs, which the global routes of
this stage read a little faster than those of the clock stage.

=================================== ============= ============= ==============
Global-route stage                  Release 2.0   Run 9         Run 10
=================================== ============= ============= ==============
Setup at its start (ps, endpoints)  -61.4, 225    -0.2, 2       -0.2, 2
Cells with another master after it  3,551         2,693         158
Other buffers added                 665           139           139
Hold buffers added                  2,458         626           584
=================================== ============= ============= ==============

3 Partition tool_clk Skew
=========================

The target check now names the two sinks that bound each clock's skew.
On release 2.0's partition ``tool_clk`` ran from ``u_axis.tx_tdata[47]``
at 66.7 ps to the FIFO macro's ``rclk`` pin at 114.1 ps (47.4 ps; release
1.1, with the macro on an ungated leaf, read 13.9 ps). The clock script
had landed the read gate on the tree net that put the macro pin nearest
the mean register arrival, scoring a late landing three times an early
one, but from every net in reach, the tree's root net included, the
gate and its BUFx8 put the pin late: 51.5 ps after the mean at
placement. So the macro pin, not a register leaf, bound the skew.

The gate may now also take the ``tool_clk`` port's own net, and its drive
buffer takes the size (BUFx8, BUFx12f or BUFx16f) that lands best. In
the release 2.1 partition the gate hangs on the port net with a BUFx8,
the macro pin lands 24.2 ps after the mean at placement, and routed the
skew is 21.3 ps, from ``u_fifo.skid_data[54]`` at 80.6 ps to the macro's
``rclk`` at 101.9 ps::

    PASS tool_clk/insertion           101.9 ps over 196 sinks (limit 350.0)
    PASS tool_clk/skew                21.3 ps over 196 unscheduled sinks (limit 80.0)
    NOTE tool_clk/sinks               earliest u_fifo.skid_data[54]$_DFFE_PP_/CLK 80.6 ps, latest u_fifo.u_ram.u_macro/rclk 101.9 ps

The macro pin still binds, by the delay of the gate and its buffer over
the shallow ``tool_clk`` tree.

4 Where the Trim Runs
=====================

The trim was to run on global-route parasitics where those showed the
partitions' drift within about 2 ps of the routed reading. Release 2.0's
schedule reports put each partition's registers against the top's own
sinks as below (pin arrival plus 167 ps, mean of early and late at SS),
after the global-route stage's repair and once routed.

================ ============= =========== ===========
Partition        Global route  Routed      Drift
================ ============= =========== ===========
``u_port0``      +6.2 ps       +5.9 ps     -0.3 ps
``u_port1``      +1.3 ps       +12.5 ps    +11.2 ps
``u_port2``      -10.1 ps      +4.2 ps     +14.3 ps
``u_port3``      +19.0 ps      +20.8 ps    +1.8 ps
================ ============= =========== ===========

Two of four drifted by 11 and 14 ps, so the trim runs on the routed
database: each pass reads the extracted parasitics, resizes, legalizes
the changed cells with every other cell locked, routes the touched nets
again globally and in detail, and extracts anew. A pass whose figures
need no change only saves the database again. In the release layout the
first pass resized four partition buffers and routed eight nets again,
and the later passes changed nothing.

5 Record Runs
=============

The first passing whole sign-off run of each level after the change was
made with ``--record`` in the working build folder, the partition first,
since the top's ``levels`` check reads its verdict.

=============== ======================================================= =============== ==========
Level           Command                                                 Layout commit   Run time
=============== ======================================================= =============== ==========
``tool_port``   ``signoff run signoff/tool_port.toml -j 5 --record``    ``ca1f0af``     22 min
``aspidiske``   ``signoff run signoff/aspidiske.toml -j 12 --record``   ``5346ba0``     1 h 5 min
=============== ======================================================= =============== ==========

Their last lines::

    SIGNOFF PASS tool_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS aspidiske: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The partition's layout is the same, byte for byte, in every later build
of this release (its flow files did not change after ``ca1f0af``). One
earlier whole run of the top, on run 11's layout, failed ``electrical``
(section 2); its figures were not recorded. Each run wrote its 16 figures
to ``runs/signoff.csv``, and the goals passed: power 5.82 and 98.92 mW
against 5.97 and 101.4 mW, and hold at FF in both modes +11.2 and
+10.4 ps against +4.5 and +5 ps.

6 Before and After
==================

The figures of release 2.0's record runs and of these runs are listed
below. Sign-off figures come from the record runs, the others from the
flow and ``make own-checks`` on the same layouts.

=========================================== ================= =================
Figure                                      Release 2.0       Release 2.1
=========================================== ================= =================
Hold cells, top, share of standard cells    6,486, 9.03%      3,514, 3.91%
Hold cells, top, added at the clock stage   4,028             2,930
Hold cells, top, added at global route      2,458             584
Hold cells, top, on scan inputs             1,486             85
Hold cells, top, delay cells                0                 3,472
Hold cells, partition                       758, 1.97%        428, 0.75%
Hold cells, partition, on scan inputs       400               59
Cells changed at the top's global route     3,551             160
Setup at SS, top / partition (sign-off)     +27.7 / +36.4 ps  +30.5 / +40.4 ps
Hold at FF, top / partition (sign-off)      +8.5 / +5.5 ps    +10.4 / +11.2 ps
Power, top / partition, workload at TT      99.41 / 5.85 mW   98.92 / 5.82 mW
IR drop, top, VDD / VSS                     0.40% / 0.42%     0.36% / 0.32%
IR drop, partition                          0.18%             0.18%
Offsets, worst error, flat                  7.9 ps            6.2 ps
Offsets, worst error, against own sinks     9.6 ps            6.0 ps
Partitions against the top's own sinks      not read          within 3.4 ps
``core_clk`` insertion / skew, flat         386.2 / 53.8 ps   388.5 / 51.4 ps
``tool_clk`` insertion / skew, flat         159.9 / 47.4 ps   143.0 / 21.2 ps
SLVT share, top / partition                 16.1% / 10.1%     21.9% / 10.9%
Utilization, top / partition, routed        52.9% / 57.0%     52.7% / 57.2%
Standard-cell area, top / partition (um2)   6,038.0 / 3,312.3 5,822.6 / 3,323.4
Mutants, top / partition                    29/30, 19/20;     29/30, 19/20;
                                            29/30, 17/20      29/30, 17/20
Coverage, top / partition, lines, branches  100%, 98.7% /     100%, 98.7% /
                                            100%, 100%        100%, 100%
=========================================== ================= =================

The top's SLVT share rose from 16.1% to 21.9% of its cells, because its
placement stage now repairs setup on global routes, where it started
88 ps short on 865 endpoints and swapped 1,897 cells to another flavour.
It stays under the 28% limit, and the workload power fell by 0.5 mW.

7 Release Run
=============

Release 2.1 is commit ``f88d320``. It was cloned fresh beside the
working checkout, so that ``lock`` reads the lock, with ``build/``
linked to an empty folder, and ``make signoff THREADS=14`` ran once,
from 04:05 to 05:30 UTC (5,072 s), with status 0. It rebuilt both levels
from RTL, and both levels' DEF and GDS equal those of the record runs'
layouts, byte for byte (``runs/release-2.1.sha256``). CI ran beside it
for nine minutes. The last lines of the two sign-off runs::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS tool_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS aspidiske: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Each level's figures equal its record's (power 5.818 and 98.919 mW,
setup +40.4 and +30.5 ps, hold +11.2 and +10.4 ps). The own checks that
followed printed no failure: scan shift through all ten chains, X after
reset on RTL and netlists, the targets of both levels and flat timing
in both modes (top +24.7 ps setup at SS and +10.8 ps hold at FF,
partition +33.0 ps and +10.1 ps).

8 Not Checked
=============

- The partition's electrical repair still runs with ``scan_mode`` held
  by case analysis. Its static nets passed sign-off's ``electrical``, but
  no flow step judges them.
- The schedule reports of the clock, route and final stages read the
  mean of early and late arrival, which lies up to 9.4 ps from the
  nominal reading that the trim, the target check and the document use.
- Two free-list units land about 15 ps late with every trim size. The
  group's mean stays within 6.2 ps of its target.
- The restitched top chain 0 starts at the south band, while
  ``scan_in[0]`` stands on the north edge, so its first hop is long; the
  clock stage's repair closes its setup, but the order was not chosen
  for wire length.
- The trim routes the input net of a resized group buffer again, a tree
  net whose other sinks can move by a few ps; in the release layout it
  resized partition buffers only.
- The global-route stage still adds 584 hold cells, 484 of them on the
  bank macros' inputs, which that stage's global routes read a little
  faster than the clock stage's did.
- ``tool_clk`` skew is still bound by the FIFO macro's ``rclk`` pin,
  21 ps after the earliest register.
