==============================
Top-Level Power Grid for IR Drop
==============================

1 Cause
=======

The whole sign-off run at ``5e13c5d`` read 15.95% static drop on VDD and
14.89% on VSS at the top, against the top's share of 1.5% (the
specification's split of the 2% per rail, 0.5% to the partition). The
drop follows the macros, not the cells. Sign-off's own instance power
for that run splits as follows.

========================================= ============ ==========
Load                                      Power (mW)   Share
========================================= ============ ==========
Four partitions (own run, 8.58 mW each)   34.3         16.5%
Eight cell buffer banks                   65.8         31.7%
Eight link register files                 61.5         29.6%
Four free-list register files             30.8         14.8%
Top-level standard cells                  15.3         7.4%
Total                                     207.8        100%
========================================= ============ ==========

Twelve register files of 7.7 mW each stand in one row at the centre of
the die (y = 82 to 116 um). Each one's current reached the mesh through
two M5 straps, a few M5-M6 crossings of single or double V5 cuts
(11.8 ohm each) and up to 10 um of 0.288 um M6 strap (1.3 ohm/um) to the
nearest M7 strap at a 21.6 um pitch. The M8 and M9 mesh at 43.2 um left
the north band at 2.4% as well. The standard cells draw 7% of the power,
so a lower cell density in the centre band would not move the worst
drop, and was not tried.

2 Trials
========

Each trial rebuilt the grid with ``pdngen -ripup`` on the routed
database of ``5e13c5d`` and ran the script that sign-off generated for
its ``ir`` check (``build/signoff/aspidiske/ir/VDD.tcl``) on the result,
with the same instance power and resistances and the new grid's M9
straps as the sources. Only VDD was run. The first trial, with the
committed grid, repeats sign-off's 15.95% exactly. Each later trial
changed what the map of the one before pointed at. Pitches are in um;
the register-file columns are straps of a macro grid over the link and
free-list macros alone.

======== ====== ====== ====== ============= ======= ======= ======= ==========
Trial    M5     M6     M7     M8/M9 (width) Banks   RF M6   RF M7   VDD drop
                                            M5
======== ====== ====== ====== ============= ======= ======= ======= ==========
t0       10.8   10.8   21.6   43.2 (1.6)    5.4     --      --      15.95%
t1       5.4    10.8   5.4    10.8 (1.6)    2.16    --      --      2.74%
t2       5.4    10.8   2.7    10.8 (1.6)    2.16    --      --      2.19%
t5       5.4    10.8   5.4    5.4 (1.6)     2.16    --      --      2.36%
t4       5.4    5.4    5.4    10.8 (1.6)    2.16    --      --      1.30%
t9       5.4    5.4 w  5.4    10.8 (1.6)    2.16    --      --      1.23%
t7       5.4    5.4    5.4    10.8 (1.6)    2.16    2.7     --      1.13%
tb       5.4    5.4    5.4    10.8 (1.6)    2.16    --      2.16    1.16%
t8       5.4    5.4    2.7    10.8 (1.6)    2.16    --      --      1.05%
tc       5.4    10.8   5.4    10.8 (1.6)    2.16    2.7     --      1.18%
td       5.4    10.8   5.4    10.8 (1.6)    2.16    2.7     2.16    1.17%
tg       5.4    10.8   2.7    10.8 (1.6)    2.16    2.7     2.16    1.13%
ti       5.4    10.8   5.4    5.4 (1.6)     2.16    2.7     2.16    1.14%
th       5.4    5.4    2.7    10.8 (1.6)    2.16    2.7     2.16    0.99%
tj       5.4    10.8   5.4    10.8 (2.0)    2.16    2.7     2.16    1.17%
tm       2.7    10.8   5.4    10.8 (2.0)    2.16    2.7     2.16    0.83%
tn       2.7    5.4    5.4    10.8 (2.0)    2.16    2.7     2.16    0.83%
to       2.7    10.8   5.4    10.8 (2.0)    2.16    --      2.16    2.37%
======== ====== ====== ====== ============= ======= ======= ======= ==========

In t9 the M6 straps are 0.576 um wide. Three more trials stopped: an M6
macro grid without its M6-M7 connection (the bank pins were left
unconnected), an M5 strap of 0.24 um (not a legal M5 width) and M8 and
M9 straps of 3.2 um (above the 2.0 um maximum). A first M7 macro grid
without an M7-M8 connection read 9.91%, because it cut the core M7 over
the macros off from the mesh.

Denser M5, M6 and M7 and a denser mesh (t1) removed the north band's
drop and left the register-file row. There the M6 straps were the link
(t4): doubling them, or only over the register files (tc), took the
worst point from the macros to the short rows between them. Those rows
reach the M5 straps through one V2-V3-V4 stack (3, 2 and 2 cuts) at
each rail crossing, and halving the M5 pitch (tm) doubled the stacks and took the worst drop to
0.83%, on the free-list macros. The register files' M7 straps need
their own M6 straps to reach them (``to``). A denser core M6 gave
nothing more (tn), so it stays at 10.8 um, where it leaves the most M6
to signals. Before and after, by band (worst drop in 50 x 25 um tiles):

======================== =========== =========
Band                     t0          tm
======================== =========== =========
North, y >= 150 um       2.4%        0.32%
Centre, 75 to 125 um     16.0%       0.83%
South, below 75 um       3.6%        0.26%
======================== =========== =========

3 Built Grid
============

The top was rebuilt from the floorplan on the new grid
(``make final-aspidiske THREADS=8``, 8.5 minutes). The partition was
not changed. The global route kept its layer use: M5 6.9%, M6 28.8% and
M7 8.8% against 6.3%, 28.3% and 7.6% before, with 3 gcell edges over
the adjusted capacity and none short of real tracks. The router left no
marker, and the flow's last figures are +25.9 ps setup at SS and +9.8 ps
hold at FF, with hold buffers at 7.7% and the five scheduled offsets
within 6.3 ps of target.

The grid of tm is built by ``flow/aspidiske/pdn.tcl``, with the pitches
in ``flow/aspidiske/setup.tcl``. The supply vias of the routed database
were counted by ``scripts/grid_vias.tcl``. No supply via has a single
cut. The table below gives VDD (VSS differs by under 2%).

========== ===================== =====================
Via        5e13c5d, vias (cuts)  built grid, vias (cuts)
========== ===================== =====================
V2 to V4   8,932 stacks          36,466 stacks
V5         847 (1,694)           3,283 (6,614)
V6         797 (22,316)          3,547 (99,316)
V7         125 (18,375)          2,009 (365,638)
V8         65 (12,740)           980 (299,880)
========== ===================== =====================

4 Sign-off Check
================

The rebuilt top (commit ``7efd55c``) was judged by the sign-off's own
check alone, ``signoff run signoff/aspidiske.toml --only ir --out
build/check_ir -j 2`` (34 minutes). The partition's own report was not
in its folder at the time, so the partitions' 34.3 mW were left out of
this run's power (174 mW in place of 208 mW). Trial tm carried them and
read the same VDD figure. The run failed only because the row
``aspidiske:ir`` was still pending; the drop itself passed::

    FAIL  ir           2 of 3 items passed, 2061 s
            fail pending/*: nothing fails under the pending row aspidiske:ir: remove the row
            note: static, with ideal supplies: VDD over its 49 pin shapes on M9; VSS over its 50 pin shapes on M9

================ ============== ==============================================
Net              Drop           Worst point
================ ============== ==============================================
VDD              5.83 mV, 0.83% free-list macro 1 (x = 263 um, y = 96 um)
VSS              7.02 mV, 1.00% a link clock buffer in the row just above link
                                macro 6 (x = 342 um, y = 117.7 um)
================ ============== ==============================================

The VSS worst point is a row just outside the halo of a register file,
where the core M5 straps start and the next M6 strap is up to 10.8 um
away. The row was removed from ``signoff/pending``, and the whole run of
the release judges both nets with the partitions' power included.

The grid's DRC was judged the same way, ``signoff run
signoff/aspidiske.toml --only drc --out build/check_drc -j 6``
(48 minutes), and passed::

    PASS  drc          3 of 3 items passed, 2890 s
            note: the deck ran on 238 of the die's 1188 windows; --seed draws others
            note: 300676 markers lie in 16 rules that stock blocks break too, and are not judged
