=====================================
Hand-off Views of Both Levels
=====================================

1 Run
=====

The hand-off views of ``tool_port`` and ``aspidiske`` were written with
``make handoff THREADS=4`` at commit ``d53cbe2``, from the final databases
of the layouts that were signed off whole at ``5e13c5d``
(``runs/whole-signoff.rst``). The GDS digests of both levels (``392c1e58``
and ``7683487d``) are those that the top's sign-off report lists as its
inputs. From an empty ``build/handoff`` the target took about one minute
for the partition and three for the top. A second call redid nothing.

After the top was rebuilt on its new power grid (``runs/top-ir-grid.rst``),
``make handoff THREADS=4`` redid the top's views from the rebuilt
database, and the figures of the top below are those of that run and of
the release sign-off at ``812c668`` (``runs/release-1.0.rst``). The
partition's views and figures did not change.

The views of each level are listed below, with the instance counts of
the two netlists.

=============== ============== ================ ============= ==============
Level           LEF            Models SS/TT/FF  Netlist       With physical
=============== ============== ================ ============= ==============
``tool_port``   15.5 MB        1.2 MB each      20,419        112,837
``aspidiske``   45.6 MB        1.8 to 1.9 MB    44,758        1,671,382
=============== ============== ================ ============= ==============

The physical-only cells are 861 taps and 91,557 fillers in the partition
and 10,543 taps and 1,616,081 fillers at the top. The kit's decap cells
are not used. The netlist without them has exactly the database's other
instances.

2 Abstracts
===========

The flow's own partition abstract blocks every layer up to M6 over the
whole partition. The LEF check (``flow/handoff/check_lef.py``) rejects it:

::

    layer M5        1 blockages   2210 tracks      0 open end to end,   0.0% of track length free
    FAIL M5 is blocked over 100.0% of its track length

The hand-off abstract grows each shape by one spacing unit before
merging. Three growths were tried on the partition by hand. The free
share of track length on each layer is listed below for each.

============================ ======= ======= ======= ======= =========
Partition abstract           M3      M4      M5      M6      LEF size
============================ ======= ======= ======= ======= =========
Flow, occupied layers closed 0.0%    0.0%    0.0%    0.0%    74 kB
Growth 10 (the default)      17.7%   22.7%   32.4%   33.4%   0.7 MB
Growth 1 (handed off)        69.1%   73.1%   72.3%   64.1%   15.5 MB
No growth (the shapes)       75.3%   78.3%   80.0%   71.7%   28.7 MB
============================ ======= ======= ======= ======= =========

At a growth of 10 only 2 of the 1,373 M4 tracks stayed open from end to
end, against 70 in the shapes themselves, so the growth of 1 was taken
(66 open). The top's abstract keeps 48.5% of M3, 41.9% of M4, 61.5% of M5,
49.0% of M6, 73.8% of M7 and 63.7% of M8 free. Its supply pins are 49
M9 shapes for VDD and 50 for VSS, and the partition's are 23 M6 straps for each
rail. Every signal pin of both levels has a shape. The check also
rejects the three faulty cases in ``tests/cases`` (``make
check-handoff-cases``).

3 Clock Arrival in the Constraints
==================================

The committed port budgets count from the register nearest the mean
clock arrival, which the sign-off procedure at_mean_arrival finds in the full layout. The
level above has no such register, so the arrival is written into the
handed-off constraints. The first version wrote the mean arrival of
``core_clk`` at SS (176.9 ps in the partition), and the read-back came
out 16.2 ps better than the full layout at the worst input:

::

    full layout, cell_valid to u_inbuf.u_r6_gate.u_icg
      0.5  192.7 ^ u_control.u_sched.g_pending[5].packets[7]$_SDFF_PP0_/CLK
    530.0  722.7 ^ input external delay
                   77.2   slack (MET)

A setup check takes the reference register's late arrival with the late
derate (192.7 ps), not the mean. The constraints now carry that
register's late arrival at SS for ``-max`` budgets and its early
arrival at FF for ``-min`` budgets (193.2 and 98.9 ps on ``core_clk`` in
the partition, 335.1 and 188.9 ps at the top). The top's ``tool_clkp``
has no register at the top, so its budgets count from the pin there, as
in the full layout.

4 Read-Back
===========

``flow/handoff/readback.tcl`` read each level's LEF, its three models
with the kit's libraries of the same corner, and both modes' constraints
into one fresh session, around one instance of the level. Everything
loaded: 460 and 711 signal pins in the LEF and in each model, all clocks
in both modes, and no unmatched name. ``check_setup`` reported nothing
in either mode. The
figures are compared below with the full layout, the top's from its rebuild. The port paths are
read with one corner loaded in the model's session on the full database
(``full_CORNER.txt``), and the whole level from the flow's final summary
and from the whole sign-off.

============= ===== ============= ========= ============ ========== =========
Level         Mode  Check         Flow,     Sign-off,    Full,      Read-back
                                  all paths all paths    port paths
============= ===== ============= ========= ============ ========== =========
``tool_port`` func  setup, SS     +34.5     +39.4        +77.2      +77.1
``tool_port`` func  hold, FF      +4.4      +4.6         +4.9       +3.2
``tool_port`` shift setup, SS     --        --           --         +6659.5
``tool_port`` shift hold, FF      --        +4.6         --         +3.2
``aspidiske`` func  setup, SS     +25.9     +33.9        +42.4      +42.2
``aspidiske`` func  hold, FF      +9.8      +9.4         +21.3      +21.2
``aspidiske`` shift setup, SS     --        +4232.6      --         +4218.9
``aspidiske`` shift hold, FF      --        +9.4         --         +21.2
============= ===== ============= ========= ============ ========== =========

All figures are in ps. The flow and the model sessions time the
functional constraints with ``scan_en`` released, so they have no shift
figures of their own. The worst setup paths of both levels and the
top's worst hold path lie inside the level, which the models do not hold,
so the read-back can only be held to the port paths. There it agrees within 0.1 ps, but for partition hold,
which reads 1.7 ps worse than the full layout.

5 Release 1.1 and Corrected Figures
===================================

``make handoff THREADS=4`` at ``68e52c9`` wrote the views of a third set,
``aspidiske_eco1``: the ECO'd top of release 1.1, from
``build/aspidiske_eco1/final``, with the top's module, settings and
constraints, into ``build/handoff/aspidiske_eco1``. Release 1.0's views
of both levels came out byte-identical to those of the scripts before the
change (all 68 view and report files; only the digest files of the
changed scripts and the run times in the logs differ). From an empty
folder the three sets took 3 minutes; a second call redid nothing in 4 s.

The ECO'd top's views: LEF 45.6 MB with 711 signal pins, none without a
shape, and 49 VDD and 50 VSS shapes on M9, free track length 48.5%, 41.8%,
61.5%, 49.0%, 73.7% and 63.7% on M3 to M8; models 1.84, 1.85 and 1.87 MB;
netlists of 44,874 instances and 1,670,990 with the 1,626,116 taps and
fillers. Its constraints differ from release 1.0's only in the clock
arrivals written in (core_clk early 192.2 ps against 193.5, apb_clk late
94.9 against 94.1 and early 54.8 against 54.2). Its read-back:

============ ===== ============= ========= ========== =========
View set     Mode  Check         Flow,     Full,      Read-back
                                 all paths port paths
============ ===== ============= ========= ========== =========
ECO'd top    func  setup, SS     +22.6     +42.3      +42.2
ECO'd top    func  hold, FF      +9.8      +21.3      +21.3
ECO'd top    shift setup, SS     --        --         +4217.3
ECO'd top    shift hold, FF      --        --         +21.3
============ ===== ============= ========= ========== =========

The same run corrected the release 1.0 top's figures in sections 1 and 2:
the earlier record gave the LEF size, free tracks, supply shapes and
instance counts of the top before its grid was rebuilt. The figures above
are those of the databases that reproduce release 1.0's recorded DEF and
GDS digests (``runs/release-1.0.sha256``).

6 Release 2.0
=============

``make handoff THREADS=2`` wrote the views of both levels from the
release 2.0 databases (partition of ``f68b33e``, top of ``3364eb8``) and
read them back. The LEFs keep release 1.1's sizes (106.056 x 65.880 um
and 535.896 x 217.080 um) with 460 and 711 signal pins, none without a
shape. The top's LEF is 45.5 MB with 49 VDD and 50 VSS shapes on M9 and
48.7%, 42.0%, 61.5%, 49.4%, 73.6% and 63.7% of the track length free on
M3 to M8. The read-back is compared below with the port paths of the
full layout, in ps.

============= ===== ============= ============ ==========
Level         Mode  Check         Full, port   Read-back
                                  paths
============= ===== ============= ============ ==========
``tool_port`` func  setup, SS     +85.5        +85.8
``tool_port`` func  hold, FF      +5.8         +5.2
``tool_port`` shift setup, SS     --           +6700.5
``aspidiske`` func  setup, SS     +38.9        +56.9
``aspidiske`` func  hold, FF      +18.3        +18.2
``aspidiske`` shift setup, SS     --           +4208.2
============= ===== ============= ============ ==========

The partition agrees within 0.6 ps. The top's worst port path in the
full layout is ``scan_out[8]`` at +38.9 ps, a scan path out of partition
3 that the functional constraints time at the core period because they
leave ``scan_en`` free. The model read back gives its worst setup path
from the inputs (+56.9 ps, equal to the full layout's), so it is 18 ps
optimistic on that scan output or does not hold it. In shift mode, at
the 10 ns shift period, both have more than 4 ns. This was not traced
further.

7 Release 2.1
=============

``make handoff THREADS=2`` wrote the views of both levels from the
release 2.1 databases and read them back. The LEFs keep their sizes,
460 and 711 signal pins, none without a shape, and the top's LEF
(45.5 MB) has 49 VDD and 50 VSS shapes on M9 and 48.8%, 42.1%, 60.9%,
48.6%, 73.2% and 63.7% of the track length free on M3 to M8. The
read-back is compared below with the port paths of the full layout, in
ps.

============= ===== ============= ============ ==========
Level         Mode  Check         Full, port   Read-back
                                  paths
============= ===== ============= ============ ==========
``tool_port`` func  setup, SS     +84.9        +85.3
``tool_port`` func  hold, FF      +10.2        +9.4
``tool_port`` shift setup, SS     --           +6658.6
``aspidiske`` func  setup, SS     +57.9        +57.9
``aspidiske`` func  hold, FF      +13.2        +13.2
``aspidiske`` shift setup, SS     --           +4183.5
============= ===== ============= ============ ==========

The partition agrees within 0.8 ps, its model reading hold 0.8 ps
pessimistic, and the top's model gives the full layout's port figures.
Release 2.0's top model read ``scan_out[8]`` 18 ps optimistic; in
release 2.1 the worst output path (+58.6 ps) lies above the worst input
path (+57.9 ps), and whether the model still reads the output paths
optimistic was not traced.

8 Release 3.0
=============

Release 3.0's views were written by ``make handoff THREADS=2`` at
``ce60b26`` from the final databases of the record runs' make
(``runs/release-3.0.rst``, section 3), from an empty ``build/handoff``,
in 70 s for both levels. The target now writes the functional
constraints of the 1.2 GHz grade, ``LEVEL_1200.func.sdc``, beside
``LEVEL.func.sdc`` and ``LEVEL.shift.sdc``, and the read-back times the
views in all three modes. The two functional files differ in the
``core_clk`` period, the crossing and raw reset bounds and, in the
partition, the scan pin budgets (``scan_in[0]`` 600 ps and
``scan_out[0]`` 650 ps at the top). The LEF checks passed with 460 and
711 signal pins, none without a shape. The read-back, in ps, beside the
record runs' sign-off figures, which time the whole layout:

============= ========= ============= ========= ===============
Level         Mode      Check         Read-back Sign-off, whole
============= ========= ============= ========= ===============
``tool_port`` func      setup, SS     +83.2     +82.5
``tool_port`` func_1200 setup, SS     +27.7     +27.0
``tool_port`` all       hold, FF      +5.0      +6.2
``tool_port`` shift     setup, SS     +6717.9   --
``aspidiske`` func      setup, SS     +99.9     +80.2
``aspidiske`` func_1200 setup, SS     +44.4     +24.7
``aspidiske`` all       hold, FF      +11.5     +10.1
``aspidiske`` shift     setup, SS     +4293.7   --
============= ========= ============= ========= ===============

The models hold the port paths only, so the top's read-back lies above
its whole-layout setup, whose worst paths are internal. The partition's
read-back setup is 0.7 ps above and its hold 1.2 ps below the whole
layout's; the whole-layout worst paths were not matched one by one to
the model's. No constraint was left unconstrained in any mode.

9 Open Items
============

- The partition's read-back hold at FF is 0.8 ps pessimistic (release
  2.0: 1.7 ps) and was not traced.
- The handed-off constraints are exact for setup at SS and hold at FF
  only. Setup at FF and TT and hold at SS and TT were not compared.
- The SPEF files and the netlists were not read back. No timing of the
  full netlists with the handed-off constraints was run.
- The GDS copies were checked by digest only. DRC and LVS are those of
  the whole sign-off on the same files.
- The SPEF holds no via resistance, which sign-off's own extraction adds.
- The top's abstract blocks M1 to M6 over the partitions, as its flow
  view of the partition does.
- Release 2.0's top model was 18 ps optimistic on, or left out, the
  functional-mode timing of ``scan_out[8]`` (section 6). In release 2.1
  the worst port path is an input path, which the model reads exactly;
  the output paths were not compared one by one.
- The handed-off constraints write each clock's reference arrival as
  its late arrival at SS for every ``-max`` budget. The committed
  constraints time an output's setup from the reference register's
  early (capture) arrival, less the reconvergence credit of the path.
  On the release 3.0 partition, ``scan_out[0]`` reads +42.6 ps on the
  full netlist and +41.1 ps on the model with the handed-off
  constraints, and +17.4 ps with the committed ones
  (``runs/release-3.0.rst``, section 7). Output setup read with the
  handed-off constraints is therefore optimistic by up to the spread of
  early and late arrival at the reference register, 32.1 ps in the
  partition and 54.0 ps at the top at SS, less that credit.
- Release 3.0's models are written from the 1.125 GHz functional
  constraints and serve both grades; their arcs do not depend on the
  period, which the read-back at both grades agrees with but does not
  prove for every arc.
