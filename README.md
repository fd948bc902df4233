# Aspidiske-TM

Aspidiske-TM is the tool-port egress shaping buffer of one slice of a
network packet broker. It takes 256-bit cells from the fabric at one cell
per 888.8 ps core cycle (288 Gb/s), admits them into a shared buffer of
2,048 cells of 32 bytes by a dynamic per-queue threshold and a
flow-consistent drop table, and paces them out to four 25 Gb/s tool ports
through deficit round robin and token-bucket shapers. It is built in
ASAP7 at 1.125 GHz as a top level `aspidiske` with four copies of the
hardened partition `tool_port` and 24 SRAM macros.

![Routed top level](doc/images/aspidiske_routed.png)

## Status

**Release 2.1 is signed off** at commit `f88d320`. One `make signoff
THREADS=14` in a fresh clone beside the checkout, with `build/` linked to
an empty folder, rebuilt both levels from RTL with the record runs' DEF
and GDS (`runs/release-2.1.sha256`) and printed SIGNOFF PASS for
`tool_port` (29 checks) and `aspidiske` (30 checks), each with `lock`
passed and `record` compared (18 of 18), and the own checks passed, in
1 h 25 min ([runs/release-2.1.rst](runs/release-2.1.rst), section 7).

Release 2.1 recovers the top's hold-buffer area at its causes on a new
implementation of both levels, with release 2.0's RTL, constraints and
benches ([doc/release.rst](doc/release.rst), specification section 15):
the scan chains are stitched again by clock leaf after the tree is
built, hold repair may use the kit's delay cells, the placement and
clock stages repair on global routes, and a trim stage on the routed top
brings every partition within 5 ps of the top's own sinks. The top's
hold cells fell from 9.03% to 3.91% of its standard-cell area (goal
6.0%) and the partition's from 1.97% to 0.75%, with workload power at
98.9 mW and 5.82 mW (release 2.0: 99.4 and 5.85 mW). What stays open is
listed in the release notes; `signoff/pending` is empty.

![Routed partition](doc/images/tool_port_routed.png)

Earlier releases stay buildable at their own commits: release 1.0
(`812c668`), 1.1 (`94a1251`) and 2.0 (`5409b04`). To rebuild one, clone
the repository beside this checkout, check out the release commit, link
`build/` to an empty folder and run `make signoff THREADS=N`; the run
rebuilds both levels from RTL and compares the layout and figures with
that commit's records (release 1.1's ECO flow, `make final-aspidiske_eco1`,
and `make check-release-1.0` stand at `94a1251`). Sign-off's `lock`
compares the checkout with the lock that stands beside it, which now
holds release 2.0's RTL, constraints and benches. Release 2.0's commit
holds the same files, but at `812c668` and `94a1251` that one check
fails against the later lock; their records
([runs/release-1.0.rst](runs/release-1.0.rst),
[runs/release-1.1.rst](runs/release-1.1.rst),
[runs/release-2.0.rst](runs/release-2.0.rst)) stand at those commits, and
their figures are in the release notes.

## Targets and results

Each figure names the run that made it and the commit of the layout it
was made from. The sign-off figures come from the record runs of
[runs/release-2.1.rst](runs/release-2.1.rst) and the own-check figures
from `make own-checks` on the same layouts. The partition's layout was
made at `ca1f0af` and is unchanged, byte for byte, through the top's
release layout at `5346ba0`.

| Target | Limit or goal | Measured | Run | Commit |
|---|---|---|---|---|
| `tool_port` whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | record run | `ca1f0af` |
| `aspidiske` whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | record run | `5346ba0` |
| Release 2.1 release run: `tool_port` / `aspidiske` | SIGNOFF PASS, `lock` and `record` | SIGNOFF PASS, 29 / 30 checks, `record` 18 of 18 each | `make signoff` from a fresh clone | `f88d320` |
| Power, top / partition, workload at TT | goals 101.4 / 5.97 mW | 98.9 mW / 5.82 mW | record runs, `power`, `goals` | `5346ba0`, `ca1f0af` |
| Cells written / read, slowest tool port | 288 / 25 Gb/s | 288 / 288 / 25 Gb/s | record runs, `bench` | both |
| Mutants caught, top / partition | 26 of 30, 14 of 20 control | 29/30, 19/20 and 29/30, 17/20 | record runs, `mutants` | both |
| Coverage, lines and branches | 90% | top 100% / 98.7%, partition 100% / 100% | record runs, `coverage` | both |
| `tool_port` setup at SS / hold at FF | met; hold goal +4.5 ps | +40.4 ps / +11.2 ps | record run, `slack`, `goals` | `ca1f0af` |
| `aspidiske` setup at SS / hold at FF | met; hold goal +5 ps | +30.5 ps / +10.4 ps | record run, `slack`, `goals` | `5346ba0` |
| IR drop, top / partition | 1.5% / 0.5% | 0.36% (VDD; VSS 0.32%) / 0.18% | record runs, `ir` | both |
| Die area, top / partition | 118,500 / 7,300 um2 | 116,332 / 6,987 um2 (release 1.1's outlines) | record runs, `goals` | both |
| Channel between partitions | at most 12 um | 4.10 um (both pairs) | `make own-checks` (targets) | `5346ba0` |
| Utilization, partition / top (routed) | 55% / 52%, band 2.5 | 57.2% / 52.7% | `make own-checks` (targets) | both |
| SLVT share, partition / top | at most 28% | 10.9% / 21.9% | `make own-checks` (targets) | both |
| Hold cells, partition / top, every corner and mode | limits 8% / 10%, goals 2.6% / 6.0% | 0.75% / 3.91% | `make own-checks` (targets) | both |
| Hold at FF, partition / top, flat, both modes | goals +4.5 / +5 ps | +10.1 / +10.8 ps | `make own-checks` (targets, flat) | both |
| `core_clk` insertion / skew, flat | 595 ps / 100 ps | 388.5 ps / 51.4 ps | `make own-checks` (flat) | `5346ba0` |
| `tool_clk` insertion / skew, flat | 350 ps / 80 ps | 143.0 ps / 21.2 ps (worst copy) | `make own-checks` (flat) | `5346ba0` |
| Scheduled offsets against target | within 15 ps | within 6.2 ps flat, 6.0 ps against the top's own sinks | `make own-checks`, skew schedule document | `5346ba0` |
| Partitions against the top's own sinks | within 5 ps | within 3.4 ps | trim stage report | `5346ba0` |
| Port register clock arrival, every interface and corner | windows of the integration notes | inside every window (ingress 299.5 to 314.3 ps at SS) | `make own-checks` (targets) | `5346ba0` |
| Memory clock pins behind a gate | every pin | 32 of 32 / 2 of 2 | `make own-checks` (targets) | both |
| Flops behind a clock gate, top / partition | 6,682 / 3,980 | 6,682 of 7,463 / 3,980 of 4,666 | `make own-checks` (targets) | both |
| Flat timing, setup at SS / hold at FF, top | met | +24.7 ps / +10.8 ps | `make own-checks` (flat) | `5346ba0` |
| Scan shift through every chain / X after reset | pass | pass, ten chains in clock leaf order, ends off the synchronizers | `make own-checks` | both |

## Using the repository

The test command is `make ci`, which `.ci/run` calls on a clean clone
after installing the packages it needs. It builds the partition through
detailed placement with its failure checks (unconstrained endpoints,
constraints that match nothing, illegal macros, unconnected supplies) and
the floorplan and scan target check, proves that netlist equal to the RTL
(`make ci-equivalence`), and runs the early sign-off of both levels.
Beside these layout checks it runs the sign-off command's lock, design,
bench, mutant and coverage checks of both levels. The three parts run
side by side on 15 threads, and each prints its output in one piece when
it ends. On a clean clone with an empty home folder, `.ci/run` passed at `469d20f` in 8 min 51 s, beside the release run; the later commits change documents and run records only.

The other entry points are listed below.

| Command | What it does |
|---|---|
| `make place-LEVEL` | synthesis, floorplan, global and detailed placement |
| `make final-LEVEL` | clock trees, routing, the top's clock trim, fill, final views and GDS |
| `make signoff` | both levels from a clean checkout to GDS, the partition's whole sign-off, then the top's, then the own checks (`SIGNOFF_FLAGS=--record` after a change that moves the figures) |
| `make own-checks` | scan shift through every chain, reset X check, clock, port window, hold-cell and area targets, flat timing |
| `make check-own-cases` | the bad cases under `tests/cases`, each of which an own check must reject |
| `make hold-split-LEVEL` | where a level's hold buffers come from: stage, endpoint class, sink groups |
| `make handoff` | the hand-off views of both levels under `build/handoff` (integration notes, section 7) |
| `make skew-schedule-doc` | rewrites the skew schedule document from the final databases |
| `make unit-benches` | the unit benches under `tb/unit` |
| `make model` | the Murphi models, outside CI (needs the `rumur` package) |

`build/` is a link to a folder outside the checkout, made by hand; every
result is rebuilt from committed files, and a stage is redone when the
content of its inputs changes.

## Tools

The sign-off command `signoff` is a required tool: only its SIGNOFF PASS
signs the design off. The synthesis, layout, simulation and equivalence
tools, their versions and the step each one runs are described in
[tools/README.rst](tools/README.rst). The open tools used besides them
are OpenROAD (pictures), KLayout (GDS merge), Verilator, Yosys and rumur.

## Documents

| Document | Contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | the block: units, pipelines, memories, clocks, floorplan, timing, power, size |
| [doc/interface.rst](doc/interface.rst) | ports, registers, collisions and resets |
| [doc/design_review.rst](doc/design_review.rst) | review findings and the test or run that covers each |
| [doc/model_checking.rst](doc/model_checking.rst) | the Murphi models and what they found |
| [doc/verification.rst](doc/verification.rst) | the test plan, mutant and coverage figures |
| [doc/skew_schedule.rst](doc/skew_schedule.rst) | every scheduled clock offset with its target and routed value |
| [doc/release.rst](doc/release.rst) | releases 2.1, 2.0, 1.1 and 1.0: what each adds, what is signed off, what stays open |
| [doc/integration.rst](doc/integration.rst) | hand-off views, pin order, port timing reference, resets, scan, power |
| [runs/README.rst](runs/README.rst) | the run table and the run records |
