=====================
Release 3.1 Sign-Off
=====================

The first release 3.1 top (``runs/reset-repairs.rst``, sections 5 to 7)
missed two layout targets: the ingress port registers stood outside the
integration notes' windows at every corner, and the trim left ``u_port2``
6.5 ps early against the top's own sinks. This record traces both, gives
the two top layouts that mended them, and the sign-off of the second.
The RTL, the partition, the constraints and every limit, window and aim
are those of the first top.

1 Ingress Port Window
=====================

1.1 Trace
---------

The own target check's session (``scripts/check_targets.tcl``, functional
mode) was run once more on the first top's final databases in a probe
that listed each of the 282 ingress port registers with its arrival at
each corner and, for the latest, the tree buffers on its clock path.
Ten registers lay outside the windows, all the others inside:

========================================= ============ =========== ===========
Registers                                 SS (ps)      TT (ps)     FF (ps)
========================================= ============ =========== ===========
Window                                    285 to 340   220 to 270  185 to 230
``i0_data`` (256)                         322.4 to     252.8 to    217.1 to
                                          331.1        261.3       225.7
``i0_hash`` (10), ``i0_bytes`` (6)        330.7 to     262.8 to    227.5 to
                                          332.2        264.1       228.6
``i0_queue[4:0]``, ``i0_eop``,            344.4 to     271.5 to    234.7 to
``i0_valid``, ``expect_first``,           346.7        273.7       236.9
``ready_q``, ``u_core_reset.stage2``
========================================= ============ =========== ===========

The ten late registers hang on five leaves below
``clkbuf_7_6__f_core_clk``, at the end of a nine-buffer branch, and sat at
the mean of the top's own sinks (346.9 ps nominal at SS in the trim's
reading). The flow gave the port registers no aim of their own: they
stood wherever the balanced tree put them. The top's tree as a whole lay
9.6 ps deeper than release 3.0's (flat ``core_clk`` insertion 410.5
against 400.9 ps), which took its own sinks' mean past the windows'
ceilings. The ceilings lay 9 to 11 ps above the mean arrival of all
registers, partitions included (331.0, 259.1 and 221.3 ps flat), and the
top's own sinks sit later than the partitions'.

1.2 First Mend
--------------

``21dafc1`` schedules the ten late registers as a group, ``ingress_ctl``,
at -20 ps from the top's own sinks. Before repair on the clock stage the
group kept 29.5 ps of setup slack in (``expect_first``, at 1.2 GHz on the
first top) and 16.2 ps of hold out, both of which the clock stage's
repairs cover. Its top (``make signoff THREADS=14 SIGNOFF_FLAGS=--record``
from an empty build folder in a fresh clone, section 4) placed the group
at -22.1 ps and trimmed it to -0.8 ps from its target. The own target
check (``make check-targets-aspidiske``) then read:

======= ===================== ==================== =====================
Corner  Ingress registers     Window               Verdict
======= ===================== ==================== =====================
SS      321.2 to 334.2 ps     285 to 340           pass
TT      254.7 to 266.3 ps     220 to 270           pass
FF      219.1 to 231.0 ps     185 to 230           fail by 1.0 ps
======= ===================== ==================== =====================

The tree's mean had moved 2.7 ps later at FF (all registers 224.0 ps).
The latest registers at FF were now the ten ``i0_hash`` and six
``i0_bytes`` registers, 229.9 to 231.0 ps, on one leaf below
``clkbuf_8_0__f_core_clk``, another deep branch; the latest data
register read 227.3 ps.

1.3 Second Mend
---------------

``fd78587`` schedules the header registers as a second group,
``ingress_hdr``, at -20 ps, with a skew buffer of its own near them. The
clock stage placed it at -22.5 ps, and the trim left it at -1.0 ps from
its target and ``ingress_ctl`` at +0.4 ps. The own target check, run on
that top in its build folder and again by the own checks of section 5,
read every interface inside its window:

======= ===================== ==================== ==============================
Corner  Ingress registers     Window               Latest register
======= ===================== ==================== ==============================
SS      319.5 to 328.4 ps     285 to 340           ``i0_data[93]``
TT      250.3 to 258.9 ps     220 to 270           ``i0_data[93]``
FF      214.8 to 226.4 ps     185 to 230           ``i0_hash[7]``
======= ===================== ==================== ==============================

The check's log now names the three latest and earliest port registers
of each interface and corner (``4239231``). The margin at FF is 3.6 ps
on this top; on the first mend's top the data registers, which no group
moves, reached 227.3 ps at FF, 2.7 ps under the ceiling.

2 Trim Offset
=============

On the first top the trim's three passes left ``u_port2`` at -6.5 ps on
``BUFx2_ASAP7_75t_R``, the slowest buffer size at that pin (the
low-threshold ``BUFx2_ASAP7_75t_L`` read -16.7 ps), so no buffer size
could bring it later. A probe on the first
top's trim database, on its extracted parasitics at SS with derates
lifted, tried every trim size of the partition's tap
(``BUFx16f_ASAP7_75t_SL``, feeding the buffer over about 33 um) with the
buffer kept: the offset ran from -9.5 ps (``BUFx12f_ASAP7_75t_SL``) to
+39.9 ps (``BUFx2_ASAP7_75t_R``), with -0.5 ps on ``BUFx16f_ASAP7_75t_L``
and +0.6 ps on ``BUFx8_ASAP7_75t_SL``, and at most 62.8 ps of slew at the
buffer's input. The worst ``core_clk`` sink slew on that top was 58.4 ps
(``u_port1/core_clk``), against a mean of 24.5 ps over 7,396 sinks.

``21dafc1`` makes the trim size each partition's tap first and then its
buffer, as it already sized a group's chain, and pass over a size that
leaves more than 60 ps of slew at the pins it drives. One pass of the new
trim run on the first top's routed database, with the schedule of that
top, moved ``u_port2`` from -17.7 ps to +0.5 ps on the parasitics
extracted before the change, and the pass's own reading after routing
the changed nets again gave +6.6 ps; the rebuilt tops' second passes bring such a partition
back. Trim results after the third pass:

=========== ============ ============ ============
Partition   First top    First mend   Second mend
=========== ============ ============ ============
``u_port0`` +1.9 ps      -4.6 ps      +1.3 ps
``u_port1`` -2.3 ps      +0.4 ps      +0.1 ps
``u_port2`` -6.5 ps      +2.0 ps      +1.8 ps
``u_port3`` +0.1 ps      -4.9 ps      -2.4 ps
=========== ============ ============ ============

3 Layouts
=========

Both mended tops stand on the first top's partition, which the fresh
clone of section 4 rebuilt from RTL byte for byte (DEF and GDS equal).
The first mend's top was built in that clone from an empty folder on 14
threads, from 01:04 to 01:20 UTC with the partition. The second mend's
top was built by ``make final-aspidiske THREADS=6`` in a copy of that
folder, from the checkout's files as committed at ``fd78587``, from
01:40 to 01:59 UTC: make redid the floorplan, which wrote the same DEF
so that placement stood, and every stage from the clock stage on. Flow
figures of the final stage, as in the run table:

=============================== ============ ============ ============
Figure                          First top    First mend   Second mend
=============================== ============ ============ ============
Flow setup at SS, 1.2 GHz       +10.2 ps     +10.8 ps     +10.0 ps
Flow hold at FF                 +8.7 ps      +6.3 ps      +7.8 ps
Standard-cell area (um2)        6,096.4      6,089.5      6,106.7
Hold cells                      5.63%        5.76%        5.72%
SLVT share                      22.0%        23.2%        22.2%
Utilization                     52.9%        52.9%        53.0%
Overflow after repair           8 (adjusted) 6 (adjusted) 6 (adjusted)
Router DRC markers              0            0            0
=============================== ============ ============ ============

``runs/release-3.1.sha256`` gives the SHA-256 of both levels' final DEF
and GDS as signed off (``sha256sum`` in the build folder).

4 Record Runs
=============

The mended flow was first committed at ``21dafc1``, which was cloned fresh
beside the checkout with ``build/`` linked to an empty folder, and
``make signoff THREADS=14 SIGNOFF_FLAGS=--record`` started at 01:04 UTC
on 2026-12-24. It built both levels from RTL by 01:20, and the
partition's two runs, each on 7 threads side by side, ended at 02:03::

    SIGNOFF PASS tool_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tool_port_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

They wrote the partition's figures to ``runs/signoff.csv`` unchanged. The
first mend's FF miss (section 1.2) was known by then, so the make was
stopped before the top's runs began, and the second mend (``fd78587``)
and the check's notes (``4239231``) were pulled into the clone. make
found both layouts current with the second mend's top in the clone's
build folder, and the top's two runs were started there as make starts
them, ``signoff run signoff/aspidiske.toml -j 7 --record`` and the same
for ``aspidiske_1200``, side by side, at 02:11 UTC.

Both ended with status 0, the 1.125 GHz run at 04:50 UTC (2 h 39 min)
and the 1.2 GHz run at 04:52 (2 h 42 min)::

    SIGNOFF PASS aspidiske: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS aspidiske_1200: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

As in release 3.0's release run, single-process timing audits took most
of the time: ``sdc`` ended at 8,388 and 7,680 s, ``macros`` at 8,725
and 9,245 s, and ``routing`` at 9,673 s at 1.2 GHz. They wrote the top's
34 figures to ``runs/signoff.csv``. The figures against release 3.0's
record runs:

=============================== ============= =============== ===============
Figure                          Partition 3.1 Top 3.0         Top 3.1
=============================== ============= =============== ===============
Setup at SS, 1.125 / 1.2 (ps)   +80.6 / +25.1 +80.2 / +24.7   +72.2 / +16.7
Hold at FF (ps), goal           +7.8, +4.5    +10.1, +5       +6.9, +5
Power, workload at TT (mW)      5.952 / 6.100 98.970 / 99.839 99.759 / 100.693
Power goal (mW)                 6.11 / 6.42   103.9 / 106.6   103.9 / 106.6
Mutants, all / control          27/30, 15/20  n/r             29/30, 18/20
Cell area (um2)                 3,295.3       5,894.0         6,106.7
Wire length (um)                n/r           1,007,440       1,017,630
=============================== ============= =============== ===============

Top mutants, read from the runs' mutant tables, caught 29 of 30 over all
modules and 18 of 20 in control logic at both grades, with the same
survivors as on the first top (26, 90 and 92; verification plan,
section 13).

A release run of the commit was then begun: ``4239231`` was cloned
fresh beside the checkout with ``build/`` linked to an empty folder, and
``make final-tool_port final-aspidiske THREADS=14`` rebuilt both levels
from RTL in 1,190 s, from 04:07 to 04:27 UTC. Both levels' final DEF and
GDS equal the signed-off layouts byte for byte
(``runs/release-3.1.sha256``), although the signed-off top was built on
6 threads and this one on 14. Once the records were committed, the clone
was moved to the release commit ``956d8e7``, where make found both
layouts current, and the partition's two runs were made there as
``make signoff`` makes them, without ``--record``, from 05:05 to 05:54
UTC, beside CI and the clone's own checks::

    SIGNOFF PASS tool_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tool_port_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Their ``record`` check compared the figures with the committed records
and passed (18 of 18 items at each grade). ``make own-checks THREADS=14``
in the same clone, from 05:33 to 05:59 UTC, passed all 497 items with
the same lines as in section 5. The top's two runs of the release run were
not made (section 7).

5 Own Checks
============

``make own-checks THREADS=14`` ran in the clone at ``4239231`` on the
signed-off layouts, beside the top's runs, from 02:11 to 02:38 UTC, with
status 0: all 497 items passed. Its port windows are those of section
1.3. The other figures, against the first top's:

=================================== ============== ============== ==============
Figure                              Partition      First top      Top
=================================== ============== ============== ==============
Flat setup at SS, 888.8 / 833.3 ps  +76.4 / +20.9  +66.2 / +10.7  +71.1 / +15.6
Flat hold at FF, both modes         +8.6           +8.7           +7.8
``core_clk`` insertion / skew, flat 180.5 / 36.6   410.5 / 66.6   417.3 / 75.1
Offsets, worst error, own sinks     n/a            5.7 ps         5.5 ps
Offsets, worst error, flat          n/a            11.7 ps        11.7 ps
Hold cells                          0.83%          5.63%          5.72%
SLVT share                          18.6%          22.0%          22.2%
Utilization (routed)                56.8%          52.9%          53.0%
=================================== ============== ============== ==============

The flat ``core_clk`` skew over the top's unscheduled sinks rose from
66.6 to 75.1 ps (limit 100); the two ingress groups no longer count in
it, and the cause of the rise was not traced further. ``make
skew-schedule-doc`` at ``600ffde`` wrote ``doc/skew_schedule.rst`` from
the same layouts.

6 Hand-off Views
================

``make handoff THREADS=1``, in the build folder where the signed-off top
was built, wrote both levels' views from the signed-off layouts and read
them back in a fresh session. The LEF check passed at both levels, every
view carried its level's pins (460 and 711), and no endpoint was
unconstrained in any mode:

========================== ============== ==============
Figure                     Partition      Top
========================== ============== ==============
Setup at SS, func 1.125    +89.9 ps       +99.3 ps
Setup at SS, func 1.2      +34.4 ps       +43.8 ps
Hold at FF, func           +7.9 ps        +7.6 ps
========================== ============== ==============

The first mend's top read back +78.3 / +22.8 ps and +6.1 ps at the
top; it was not signed off.

7 Not Run
=========

- The release run in the fresh clone made its layouts, the partition's
  two runs and the own checks (section 4), but not the top's two runs,
  which take about 2 h 40 min; the record runs above ran those on a top
  layout equal to the clone's byte for byte.
- The partition's mutant survivors (10, 21, 26, 94, 95, 96, 103 and
  107) and the top's survivor 92 have no directed cases yet
  (verification plan, section 13).
- The growth of the top's tree from release 3.0's 400.9 ps flat
  insertion to 417.3 ps, and of its flat skew from 54.3 to 75.1 ps, was
  not traced; both stay within their limits (595 and 100 ps). The
  ingress port window at FF keeps 3.6 ps.
- The first mend's top was not signed off; its figures stand in
  sections 1 to 3 and 6 only.
