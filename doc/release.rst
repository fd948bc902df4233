=======================
Aspidiske-TM Releases
=======================

Release 3.1
===========

1 Changes
---------

Release 3.1 repairs six faults of release 3.0 in the reset handling, the
tool-reset flush and the DRR deficit, on release 3.0's outlines, pins and
pin order, macros and their placement, power grid, constraints and
limits. Both levels are implemented again from RTL, and no ECO or metal
patch is applied.

- A reset pulse that spans no clock edge lets no held beat, ingress cell
  or counter update through: ``txp_tvalid`` and ``ing_ready`` are also
  gated by their synchronized resets, and the crossing FIFO's frame
  events and ready are held until its report state has taken the reset
  (interface document, sections 4.4 and 6).
- Registers that take a reset as data read a copy that asserts on an
  edge (``reset_data``), in the crossing FIFO and in the APB bridge. The
  bridge has a sticky failure flag, releases its core side through a
  three-stage chain, and keeps its response error through a core reset
  (interface document, section 2.4).
- While ``tool_rst_np`` is held, the input buffer keeps the next packet
  start that it has not begun to write, instead of discarding the open
  requests' packets.
- A queue whose turn ends with no packet and no open request loses its
  DRR deficit, so a quantum of 0 stops it (interface document,
  section 4.3).
- The top's global-route stage runs electrical repair again after hold
  repair, with the delay cells free.
- Skew schedule: the ingress control registers and the ingress header
  registers run at -20 ps each, so that the ingress port registers stay
  within their windows (specification, section 8.2).
- The trim sizes each partition's tap and then its buffer, and passes
  over a size that leaves more than 60 ps of slew at the pins it drives
  (specification, section 8.3).
- The interface document states the flag clears, restart edges, bucket
  sizes, rates and quanta, and the edge up to which an access in flight
  at a core reset carries the core side's answer.

2 Signed Off
------------

Yes. The release commit is ``956d8e7``, which adds the record runs'
figures to ``runs/signoff.csv``; its design, constraints and flow are
those of ``4239231``. The sign-off command printed SIGNOFF PASS for all
four configurations in record runs (``runs/release-3.1.rst``, section
4): ``tool_port`` and ``tool_port_1200`` at ``21dafc1``, whose partition
files are those of ``4239231`` (28 checks each, power 5.952 / 6.100 mW,
setup at SS +80.6 / +25.1 ps, hold at FF +7.8 ps), and ``aspidiske`` and
``aspidiske_1200`` at ``4239231`` (29 checks each, power 99.759 /
100.693 mW against goals of 103.9 / 106.6 mW, setup at SS +72.2 / +16.7
ps, hold at FF +6.9 ps). The own checks pass on the same layouts: the
ingress port registers lie at 319.5 to 328.4 ps at SS and 214.8 to
226.4 ps at FF, inside their windows, and every partition within 2.4 ps
of the top's own sinks. The hand-off views read back +99.3 / +43.8 ps at
the top and +89.9 / +34.4 ps in the partition (setup at SS). The final
DEF and GDS hashes stand in ``runs/release-3.1.sha256``; a fresh clone
with an empty build folder rebuilt both levels to those hashes and, at
``956d8e7``, passed the partition's two sign-off runs against the
records and the own checks.

3 Open Items
------------

- The release run in the fresh clone did not make the top's two
  sign-off runs.
- The mutant survivors listed in the verification plan, section 13,
  have no directed cases yet.
- The top's flat ``core_clk`` tree reads 417.3 ps insertion and 75.1 ps
  skew, against release 3.0's 400.9 and 54.3 ps; the growth was not
  traced, and both stay within their limits.

Release 3.0
===========

1 Changes
---------

Release 3.0 adds a 1.2 GHz speed grade (833.3 ps, 307.2 Gb/s each way)
on release 2.1's outlines, pins and pin order, macros and their
placement, power grid and partition footprint (specification, section
16). One layout of each level is implemented against the 1.2 GHz
constraints and signed off at both grades.

- Constraints and sign-off configurations of the grade:
  ``constraints/LEVEL_1200.func.sdc``, ``constraints/aspidiske_1200.flat.sdc``
  and ``signoff/LEVEL_1200.toml``. The partition pins keep 530 ps at the
  top and 303.3 ps inside; the partition's scan pins keep 600 ps in and
  650 ps out at the top.
- RTL: the link write gates and the write-buffer half gates open on the
  write instead of the collision test (specification, section 3.4). No
  latency moved.
- Skew schedule: the free-list macros at +60 ps (was +50 ps).
- Layout flow: the partition keeps no buffering from timing-driven
  placement and no setup margin past its repair, and its global-route
  repair runs with ``scan_mode`` free; the trim repairs setup, and the
  clock stage leaves trim sizes both ways; the schedule reports read the
  nominal arrival, as the trim and the target check do.
- ``make signoff`` runs both grades of each level side by side, the
  partition's before the top's, then the own checks, which add flat
  timing at 833.3 ps. CI adds ``lock``, ``design`` and ``bench`` of the
  grade's configurations. ``make handoff`` writes
  ``LEVEL_1200.func.sdc`` and reads the views back at both grades.
  ``make slack-split-LEVEL`` reports setup endpoints by class.
- Documents: the rate registers' conversion to Gb/s per grade (interface
  document, section 3.3), the grades in the integration notes
  (section 9), review findings S1 to S5 (design review, section 7) and
  the skew schedule at 833.3 ps.

2 Signed Off
------------

The record runs (``runs/release-3.0.rst``, section 3), one ``make
signoff THREADS=14 SIGNOFF_FLAGS=--record`` at ``a923054`` from an
empty build folder, printed SIGNOFF PASS in all four configurations,
with ``lock`` passed, and the own checks passed.

==================== ================================ ======== ========= ===========
Configuration        Verdict                          Setup SS Hold FF   Power
==================== ================================ ======== ========= ===========
``tool_port``        SIGNOFF PASS, 28 checks          +82.5 ps +6.2 ps   5.805 mW
``tool_port_1200``   SIGNOFF PASS, 28 checks          +27.0 ps +6.2 ps   5.918 mW
``aspidiske``        SIGNOFF PASS, 29 checks          +80.2 ps +10.1 ps  98.970 mW
``aspidiske_1200``   SIGNOFF PASS, 29 checks          +24.7 ps +10.1 ps  99.839 mW
==================== ================================ ======== ========= ===========

Release 3.0 is commit ``2b16a05``. Its release run
(``runs/release-3.0.rst``, section 6), one ``make signoff THREADS=14``
in a fresh clone beside the working checkout with ``build/`` linked to
an empty folder, rebuilt both levels from RTL with DEF and GDS equal to
the record runs' (``runs/release-3.0.sha256``) and printed SIGNOFF PASS
in all four configurations (29, 29, 30 and 30 checks), each with
``lock`` passed and ``record`` compared, and the own checks passed, in
3 h 51 min. Every figure equalled the record's but one: the 1.125 GHz
top read 99.425 mW of power, because its configuration named no
partition run and the ``power`` check counted each partition with the
``tool_port_1200`` run's 5.918 mW.

3 Open Items
------------

- ``signoff/aspidiske.toml`` now names the partition run of its grade
  (``build/signoff/tool_port/report.json``). With it, ``levels`` and
  ``power`` alone passed on the release build and read 98.970 mW, equal
  to the record. A whole release run at the corrected configuration has
  not been made.
- The items listed in ``runs/release-3.0.rst``, section 7, and
  ``runs/handoff.rst``, section 9.

Release 2.1
===========

1 Changes
---------

Release 2.1 recovers the top's hold-buffer area at its causes, on a new
implementation of both levels with release 2.0's RTL, constraints and
benches (specification, section 15). It keeps release 2.0's function,
pins and pin order, floorplan and outlines, power grid, skew schedule
targets, limits and own targets.

- The scan chains are stitched again after the clock tree is built, by
  clock leaf, at both levels. Chain lengths, ports and ends stay within
  the rules, and the integration notes give the new order.
- Hold repair alone may use the kit's RVT delay cells ``HB1xp67`` to
  ``HB4xp67``; 3,472 of the top's 3,514 hold cells are delay cells.
- The placement and clock stages time their repairs on global routes,
  and the global-route stage repairs only failing paths (a hook of the
  layout tool).
- Every partition ``core_clk`` pin has a buffer of its own, fed by a tap
  buffer, and a new trim stage on the routed top resizes it until each
  partition lies within 5 ps of the top's own sinks, and resizes the
  skew buffers of any scheduled group more than 7.5 ps off. It is part
  of ``make signoff`` through ``make final-aspidiske``.
- The partition's FIFO read gate may hang on the ``tool_clk`` port's own
  net: ``tool_clk`` skew falls from 47.4 to 21.2 ps.
- The own target check counts hold cells by Liberty function, holds the
  goals of 6.0% (top) and 2.6% (partition) beside the limits and a hold
  floor at FF, and names the sinks that bound each clock's skew. The
  sign-off configurations hold the power goals (101.4 and 5.97 mW) and
  the hold goals at FF (+5 and +4.5 ps).
- ``make hold-split-LEVEL`` reports where a level's hold buffers come
  from.

2 Signed Off
------------

The first whole run of each level on the release 2.1 layouts was run
with ``--record`` in the working build folder, and each printed SIGNOFF
PASS. Their figures are in ``runs/signoff.csv`` and the record
``runs/release-2.1.rst``.

============= ================================ ====================== ==========
Level         Verdict                          Commit of the layout   Run time
============= ================================ ====================== ==========
``tool_port`` SIGNOFF PASS, 28 checks          ``ca1f0af``            22 min
``aspidiske`` SIGNOFF PASS, 29 checks          ``5346ba0``            1 h 5 min
============= ================================ ====================== ==========

The project's own checks (scan shift through every chain, X after reset,
clock, port-window, hold-cell, gated-flop and memory-gate targets, and
flat timing at SS and FF in both modes) passed on the same layouts
(``make own-checks``).

Release 2.1 is commit ``f88d320``. In a fresh clone at that commit,
beside the working checkout and with ``build/`` linked to an empty
folder, one ``make signoff THREADS=14`` (1 h 25 min) rebuilt both levels
from RTL with the same DEF and GDS as the record runs' layouts
(``runs/release-2.1.sha256``) and printed::

    SIGNOFF PASS tool_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS aspidiske: 30 passed; not applicable: frozen, antenna, rebuilt, faults

with ``lock`` passed and ``record`` compared (18 of 18 items) in each,
and the own checks passed on both levels (``runs/release-2.1.rst``,
section 7). Later commits change documents and run records only.

The figures of release 2.1 against release 2.0 are listed below.

================================== ================= =================
Figure                             Release 2.0       Release 2.1
================================== ================= =================
Hold cells, top / partition        9.03% / 1.97%     3.91% / 0.75%
Hold cells on scan inputs, top     1,486             85
Power, top, workload at TT         99.4 mW           98.9 mW
Power, partition                   5.85 mW           5.82 mW
Setup at SS, top / partition       +27.7 / +36.4 ps  +30.5 / +40.4 ps
Hold at FF, top / partition        +8.5 / +5.5 ps    +10.4 / +11.2 ps
Offsets, worst error, flat / own   7.9 / 9.6 ps      6.2 / 6.0 ps
``tool_clk`` skew                  47.4 ps           21.2 ps
SLVT share, top / partition        16.1% / 10.1%     21.9% / 10.9%
IR drop, top (limit 1.5%)          0.42%             0.36%
================================== ================= =================

3 Open Items
------------

``signoff/pending`` is empty: the top's hold cells meet the 6.0% goal
at the first attempt, and every partition lies within 5 ps of the top's
own sinks after the trim.

- The partition's electrical repair still runs with ``scan_mode`` held
  low; its static test nets passed sign-off, but no flow step judges
  them.
- The stage schedule reports read the mean of early and late arrival,
  up to 9.4 ps from the nominal reading of the trim, the target check
  and the skew schedule document.
- Two free-list units land about 15 ps late at every trim size, with
  the group within 6.2 ps of its target.
- The top's SLVT share rose to 21.9% (limit 28%), from the placement
  stage's repair on global routes.
- ``tool_clk`` skew is still bound by the FIFO macro's read clock pin.
- Release 2.0's open items stand: surviving mutants (top 25 and 90,
  partition 10, 94, 95 and 102), typical-only SRAM timing views, and a
  hand-off SPEF without via resistance.

Release 2.0
===========

1 Changes
---------

Release 2.0 recovers the power that release 1.1 spent on memory clocks
and ungated registers, on a new implementation of both levels from RTL
(specification, sections 9 and 14). It keeps release 1.1's function,
pins and pin order, floorplan and outlines, power grid, limits and own
targets.

- ``MIN_FREE`` is folded into ``rtl/`` and ``tb/``. The sign-off lock
  holds release 1.1's patched top-level bench and reference model, and
  the register unit bench reads ``MIN_FREE`` and probes 0x01C for an
  unmapped read.
- Every SRAM clock pin is driven through a clock gate of its own (32 at
  the top and 2 in each partition), on the macro's own access:
  the bank's registered chip enable, each link and free-list macro's
  read and write enables, and the FIFO's write and read enables.
- The ingress data registers (``i0_data``, ``i1_data``, ``adm_data``) and
  the bank addresses load under their valid bits through 11 more clock
  gates.
- Both clock scripts take the gate, not the memory, off the tree, and
  land the memory behind its gate at its scheduled offset. Both
  outlines are fixed at release 1.1's.
- The own target check requires every memory clock pin behind a gate
  and at least 6,682 (top) and 3,980 (partition) gated flops. The
  sign-off configurations carry the power goals: at most 150 mW at the
  top and 7.5 mW in the partition.
- The ECO flow of release 1.1 and release 1.0's digest check leave
  ``make signoff`` and CI. Releases 1.0 and 1.1 are rebuilt at their own
  commits (``812c668`` and ``94a1251``), where their sign-off records
  stand.

2 Signed Off
------------

The first whole run of each level on the release 2.0 layouts was run
with ``--record`` in the working build folder, and each printed SIGNOFF
PASS. Their figures are in ``runs/signoff.csv`` and the record
``runs/release-2.0.rst``.

============= ================================ ====================== ==========
Level         Verdict                          Commit of the layout   Run time
============= ================================ ====================== ==========
``tool_port`` SIGNOFF PASS, 28 checks          ``f68b33e``            22 min
``aspidiske`` SIGNOFF PASS, 29 checks                  ``3364eb8``            1 h 8 min
============= ================================ ====================== ==========

The project's own checks (scan shift through every chain, X after reset,
clock, port-window, hold-buffer, gated-flop and memory-gate targets, and
flat timing at SS and FF in both modes) passed on the same layouts
(``make own-checks``).

Release 2.0 is commit ``5409b04``. In a fresh clone at that commit,
beside the working checkout and with ``build/`` linked to an empty
folder, one ``make signoff THREADS=14`` (1 h 17 min) rebuilt both levels
from RTL with the same DEF and GDS as the record runs' layouts
(``runs/release-2.0.sha256``) and printed::

    SIGNOFF PASS tool_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS aspidiske: 30 passed; not applicable: frozen, antenna, rebuilt, faults

with ``lock`` passed and ``record`` compared (18 of 18 items) in each,
and the own checks passed on both levels (``runs/release-2.0.rst``,
section 5). Later commits change documents and run records only.

The figures of release 2.0 against release 1.1 are listed below.

================================== ================= =================
Figure                             Release 1.1       Release 2.0
================================== ================= =================
Power, top, workload at TT         208.0 mW          99.4 mW
Power, partition                   8.58 mW           5.85 mW
Setup at SS, top / partition       +33.7 / +39.4 ps  +27.7 / +36.4 ps
Hold at FF, top / partition        +9.4 / +4.6 ps    +8.5 / +5.5 ps
IR drop, top (limit 1.5%)          1.00%             0.42% (VSS; VDD 0.40%)
Hold buffers, top / partition      7.7% / 2.6%       9.0% / 2.0%
Gated flops, top / partition       5,850 / 3,980     6,682 / 3,980
Memory clock pins behind a gate    0 / 0             32 of 32 / 2 of 2
Mutants, top / partition           29/30, 19/20 /    29/30, 19/20 /
                                   29/30, 17/20      29/30, 17/20
================================== ================= =================

3 Open Items
------------

``signoff/pending`` is empty.

- The top's hold buffers stand at 9.0% against the 10% target. The
  setup repair after global routing sped up paths that the hold repair
  then padded, and the share moved between 6.2% and 9.4% across the
  trial builds (``runs/release-2.0-trials.rst``), which differed in the
  placement of the memory clock gates, the link read enables, the
  outline and the aim of the partition pins.
- The flat reading of the scheduled offsets depends on where the routed
  partition pins land against the top's own registers, which the placed
  estimate follows only loosely. On the signed-off layout every group
  lies within 7.9 ps read flat and 9.6 ps read against the top's own
  sinks, but an earlier build of the same settings missed by 24 ps read
  flat.
- Release 1.1's open items stand, but for the ingress registers, which
  are now gated: surviving mutants (top 25 and 90, partition 10, 94, 95
  and 102), typical-only SRAM timing views, and a hand-off SPEF without
  via resistance.

Release 1.1
===========

Release 1.1 adds one top-level register, ``MIN_FREE`` at offset 0x018
(type RC, interface section 3.4): the lowest free-cell count since the
last read, so that software polling at millisecond intervals sees a
microburst that reached the admission reserve between two polls. On
release 1.0 the offset is unmapped and answers with ``pslverr``, so
software can tell the releases apart. Nothing else changes: no pin, no
other register, no release 1.0 function, and not the partition.

It is made as an ECO on release 1.0's routed top (specification, section
13): patches to copies of the RTL and bench (``eco/``), a hand-written
netlist edit of 116 cells on release 1.0's final database, placed with
every other cell locked and routed incrementally
(``flow/eco1``), and its own sign-off configuration,
``signoff/aspidiske_eco1.toml``, on the same locked limits, with a
``[frozen]`` table whose start is release 1.0's final layout.

Release 1.1 is commit ``94a1251``. In a fresh clone at that commit,
beside the working checkout and with ``build/`` linked to an empty
folder, one ``make signoff THREADS=8`` (2 h 5 min) rebuilt release 1.0's
final DEF and GDS of both levels equal to their recorded digests
(``runs/release-1.0.sha256``), built the ECO, and printed::

    SIGNOFF PASS tool_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS aspidiske: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS aspidiske_eco1: 31 passed; not applicable: antenna, rebuilt, faults

with ``lock`` passed and ``record`` compared in each, and the own checks
passed on both tops with release 1.0's figures unchanged
(``runs/release-1.1.rst``). The ECO configuration's first whole run,
with ``--record``, is in ``runs/eco1.rst``; ``make handoff`` writes the
ECO'd top's views beside release 1.0's (``runs/handoff.rst``, section 5).
Later commits drop a guard of the edit that could not fail, add the
edit's bad case, and add records and documents; the ECO rebuilt after
them gives the same DEF and GDS.

Figures of both releases' tops:

================================== ================= =================
Figure                             Release 1.0       Release 1.1 (ECO)
================================== ================= =================
Whole sign-off                     PASS, 29 checks   PASS, 30 checks
Setup, func, SS                    +33.9 ps          +33.7 ps
Hold, worst of both modes at FF    +9.4 ps           +9.4 ps
IR drop VDD / VSS (limit 1.5%)     0.83% / 1.00%     0.83% / 1.00%
Power, workload at TT              207.9 mW          208.0 mW
Standard-cell area                 6,022.1 um2       6,036.9 um2
Scan chain 0                       7,354 flops       7,366 flops
Mutants, all and control           29/30, 19/20      29/30, 19/20
Coverage, lines and branches       100%, 98.7%       100%, 98.7%
Bench runs                         11                12
================================== ================= =================

Open in release 1.1, besides release 1.0's items below: the admission
loop's path from ``free_count`` is 3.3 ps slower in the
flow's timing with the edit's loads on it (+22.6 ps, review finding E4);
the bench cannot see a read's core-side cycle and bounds the reads after
an APB reset by ``STATUS`` reads rather than checking them exactly
(verification plan, section 9); ``designs/aspidiske_eco1.json`` names the
patched copies under ``build/`` literally, so a build folder elsewhere
than ``build`` is not supported for the ECO.

Release 1.0
===========

1 Release
---------

Release 1.0 of Aspidiske-TM is commit ``812c668``. At that commit
``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran once in the working
build folder, rebuilding by content what had changed since the last
build, and ``make handoff`` wrote every hand-off view from the same
databases. The run and its figures are recorded in
``runs/release-1.0.rst``. Later commits add run records, figures and
documents only.

2 Signed Off
------------

The sign-off command's verdict for each level is listed below.

============= ===================================================== ==========
Level         Verdict                                               Run time
============= ===================================================== ==========
``tool_port`` SIGNOFF PASS, 28 checks                               24 min
``aspidiske`` SIGNOFF PASS, 29 checks                               2 h 1 min
============= ===================================================== ==========

The project's own checks (scan shift through every chain, X after
reset, clock and area targets with the port windows and hold-buffer
shares, flat timing at SS and FF in both modes) all passed in the same run.

3 Changes Since the First Whole Sign-Off
----------------------------------------

The following changes were made after the whole sign-off at ``5e13c5d``.

- The top's power grid was sized from the current map, with a macro grid
  over the register files (``runs/top-ir-grid.rst``). The static drop
  fell from 15.95% to 1.00% (VSS, 0.83% on VDD) against the top's 1.5% share.
- The IR-drop split changed to 1.5% at the top and 0.5% in the
  partition, and each level's die area became a goal (118,500 um2 and
  7,300 um2).
- The flat timing check times without the router's delay for inputs
  that switch together, which it assigned by instance name
  (``runs/flat-timing.rst``).
- The integration notes publish the clock arrival at the port registers
  per corner, and the target check holds the tree to that window.
- The target check reports the hold-buffer share with each corner's
  and mode's worst hold slack.
- A bench run (``tool_release``) checks the first beat after a tool
  reset, and catches top mutant 108.
- ``make handoff`` writes the hand-off views of both levels.

4 Open Items
------------

``signoff/pending`` is empty. The weaknesses below are known and
listed in the documents named.

- Top mutants 25 and 90 and partition mutants 10, 94, 95 and 102
  survive, above the bars (29 of 30 at each level). No port shows them
  in a run of practical length, for the reasons given in the
  verification plan, section 7. Top 90 was tried with fills to the
  admission reserve and 30,000 packets held there, which lost 253 cells
  of bank 3 without a failed allocation.
- The three 256-bit ingress pipeline registers load on every cycle and
  are not clock-gated (specification, section 9).
- The partition's hold margin at FF is +4.6 ps, and +4.4 ps in flat timing.
- The top's setup figure rests on the SRAMs' typical-only timing views.
- ``make signoff`` and ``make handoff`` of this release ran in the
  working build folder, not from an empty one. CI ran on a clean clone
  with an empty home folder.
