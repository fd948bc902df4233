# Aspidiske-TM

Aspidiske-TM is the tool-port egress shaping buffer of one slice of a
network packet broker. It takes 256-bit cells from the fabric at one cell
per core cycle (288 Gb/s at 888.8 ps, 307.2 Gb/s at 833.3 ps), admits them into a shared buffer of
2,048 cells of 32 bytes by a dynamic per-queue threshold and a
flow-consistent drop table, and paces them out to four 25 Gb/s tool ports
through deficit round robin and token-bucket shapers. It is built in
ASAP7 as a top level `aspidiske` with four copies of the hardened
partition `tool_port` and 24 SRAM macros, and one layout of each level
serves two speed grades, 1.125 GHz and 1.2 GHz.

![Routed top level](doc/images/aspidiske_routed.png)

## Status

**The reset repairs are implemented and not yet signed off.** Commits
`8002305` and `9804c4d` repair five faults of release 3.0 in the reset
handling, the tool-reset flush and the DRR deficit (interface document,
sections 2, 4.3 and 6). The repairs were taken through a new
implementation run of both levels from RTL, with no ECO or metal patch.
A trial build of that run from an empty folder at `717c642` passed every
sign-off check but the function checks in the partition's two
configurations, and every check that could run in the top's, with setup
at SS of +28.3 / +17.7 ps (partition / top, 1.2 GHz) and hold at FF of
+9.3 / +7.4 ps ([runs/reset-repairs.rst](runs/reset-repairs.rst)). No
whole sign-off, own checks or release run has been made at the repaired
RTL, so the layouts and figures below remain release 3.0's, and the
partition's workload power at 1.125 GHz on the trial layout, 6.108 mW,
is 0.002 mW under its goal.

**Release 3.0, a 1.2 GHz speed grade, is signed off** at commit
`2b16a05`. One layout of each level is implemented against the 1.2 GHz
constraints (833.3 ps, 307.2 Gb/s each way) and signed off at both
grades. One `make signoff THREADS=14` in a fresh clone beside the
checkout, with `build/` linked to an empty folder, rebuilt both levels
from RTL with the record runs' DEF and GDS (`runs/release-3.0.sha256`)
and printed SIGNOFF PASS for `tool_port`, `tool_port_1200` (29 checks
each), `aspidiske` and `aspidiske_1200` (30 checks each), each with
`lock` passed and `record` compared, and the own checks passed at both
grades, in 3 h 51 min ([runs/release-3.0.rst](runs/release-3.0.rst),
section 6). In that run the 1.125 GHz top counted each partition with
the 1.2 GHz partition run's power (99.425 mW against the record's
98.970 mW, within the record's 2% and under the goal), because its
configuration did not name the partition run that it reads; the
configuration now names it, and `signoff run signoff/aspidiske.toml
--only levels,power,goals` on the release build then read 98.970 mW,
equal to the record. A whole run at the corrected configuration has
not been made. What else stays open is
listed in the run record, section 7, and the release notes;
`signoff/pending` is empty.

Release 2.1 was signed off at commit `f88d320`, at 1.125 GHz only. One
`make signoff THREADS=14` in a fresh clone beside the checkout, with
`build/` linked to an empty folder, rebuilt both levels from RTL with the
record runs' DEF and GDS (`runs/release-2.1.sha256`) and printed SIGNOFF
PASS for `tool_port` (29 checks) and `aspidiske` (30 checks), each with
`lock` passed and `record` compared (18 of 18), and the own checks
passed, in 1 h 25 min ([runs/release-2.1.rst](runs/release-2.1.rst),
section 7).

![Routed partition](doc/images/tool_port_routed.png)

Each release stays buildable at its own commit: release 1.0
(`812c668`), 1.1 (`94a1251`), 2.0 (`5409b04`), 2.1 (`f88d320`) and 3.0
(`2b16a05`). To rebuild one, clone
the repository beside this checkout, check out the release commit, link
`build/` to an empty folder and run `make signoff THREADS=N`; the run
rebuilds both levels from RTL and compares the layout and figures with
that commit's records (release 1.1's ECO flow, `make final-aspidiske_eco1`,
and `make check-release-1.0` stand at `94a1251`). Sign-off's `lock`
compares the checkout with the lock that stands beside it, which now
holds release 2.1's constraints and benches and the 1.2 GHz grade's
limits, and no longer the RTL. At `812c668` and `94a1251` that one check
fails against the later lock, and at `5409b04` and `f88d320` it was not
run against the lock of release 3.0; their records
([runs/release-1.0.rst](runs/release-1.0.rst),
[runs/release-1.1.rst](runs/release-1.1.rst),
[runs/release-2.0.rst](runs/release-2.0.rst)) stand at those commits, and
their figures are in the release notes.

## Targets and results

Each figure names the run that made it and the commit of the layout it
was made from. Sign-off figures come from the record runs of
[runs/release-3.0.rst](runs/release-3.0.rst) (section 3), made by
`make signoff THREADS=14 SIGNOFF_FLAGS=--record` at `a923054`, whose
layouts the flow built from the files of `10bd3d4`; the own-check
figures come from the `make own-checks` of the same make. "1.125" and
"1.2" are the grades, with `core_clk` at 888.8 and 833.3 ps. The release run at
`2b16a05` ([runs/release-3.0.rst](runs/release-3.0.rst), section 6)
gave the same figures, except the 1.125 GHz top power named in the
status above.

| Target | Limit or goal | Measured | Run | Commit |
|---|---|---|---|---|
| Whole sign-off, 1.125 GHz: `tool_port` / `aspidiske` | SIGNOFF PASS | SIGNOFF PASS, 28 / 29 checks | record runs | `a923054` |
| Whole sign-off, 1.2 GHz: `tool_port_1200` / `aspidiske_1200` | SIGNOFF PASS | SIGNOFF PASS, 28 / 29 checks | record runs | `a923054` |
| Release run, all four, `lock` and `record` | SIGNOFF PASS | SIGNOFF PASS, 29 / 29 / 30 / 30 checks; DEF and GDS equal to the record runs' | `make signoff` from a fresh clone | `2b16a05` |
| Power, top, workload at TT, 1.125 / 1.2 | goals 103.9 / 106.6 mW | 98.97 / 99.84 mW | record runs, `power`, `goals` | `a923054` |
| Power, partition, workload at TT, 1.125 / 1.2 | goals 6.11 / 6.42 mW | 5.80 / 5.92 mW | record runs, `power`, `goals` | `a923054` |
| Throughput each way, bench / grade formula | 288 Gb/s / 307.2 Gb/s at 1.2 | 288 / 307.2 Gb/s; slowest tool port 25 Gb/s | record runs, `bench`, `goals` | `a923054` |
| `tool_port` setup at SS, 1.125 / 1.2 | met | +82.5 / +27.0 ps | record runs, `slack` | `a923054` |
| `aspidiske` setup at SS, 1.125 / 1.2 | met | +80.2 / +24.7 ps | record runs, `slack` | `a923054` |
| Hold at FF, partition / top, all four | goals +4.5 / +5 ps | +6.2 / +10.1 ps | record runs, `slack`, `goals` | `a923054` |
| Flat setup at SS, top, 888.8 / 833.3 ps | met | +75.3 / +19.8 ps | `make own-checks` (flat) | `a923054` |
| Flat setup at SS, partition, 888.8 / 833.3 ps | met | +76.9 / +17.7 ps | `make own-checks` (flat) | `a923054` |
| Flat hold at FF, partition / top, both modes | goals +4.5 / +5 ps | +6.9 / +10.2 ps | `make own-checks` (flat) | `a923054` |
| Die area, top / partition | 118,500 / 7,300 um2 | 116,332 / 6,987 um2 (release 1.1's outlines) | record runs, `goals` | `a923054` |
| Channel between partitions | at most 12 um | 4.10 um (both pairs) | `make own-checks` (targets) | `a923054` |
| Utilization, partition / top (routed) | 55% / 52%, band 2.5 | 56.8% / 52.8% | `make own-checks` (targets) | `a923054` |
| SLVT share, partition / top | at most 28% | 13.7% / 24.2% | `make own-checks` (targets) | `a923054` |
| Hold cells, partition / top, every corner and mode | limits 8% / 10%, goals 2.6% / 6.0% | 0.86% / 3.74% | `make own-checks` (targets) | `a923054` |
| `core_clk` insertion / skew, flat | 595 ps / 100 ps | 400.9 ps / 54.3 ps | `make own-checks` (flat) | `a923054` |
| `tool_clk` insertion / skew, flat | 350 ps / 80 ps | 143.4 ps / 17.7 ps (worst copy) | `make own-checks` (flat) | `a923054` |
| Scheduled offsets against their 833.3 ps targets | within 15 ps | within 4.2 ps flat, 2.6 ps against the top's own sinks | `make own-checks` | `a923054` |
| Partitions against the top's own sinks | within 5 ps | within 2.9 ps | trim stage report | `a923054` |
| Port register clock arrival, every interface and corner | windows of the integration notes | inside every window (ingress 312.1 to 334.2 ps at SS) | `make own-checks` (targets) | `a923054` |
| Memory clock pins behind a gate | every pin | 32 of 32 / 2 of 2 | `make own-checks` (targets) | `a923054` |
| Flops behind a clock gate, top / partition | 6,682 / 3,980 | 6,682 / 3,980 | `make own-checks` (targets) | `a923054` |
| Scan shift through every chain / X after reset | pass | pass, ten chains | `make own-checks` | `a923054` |
| Hand-off views read back, func 1.125 / 1.2, setup at SS | met | partition +83.2 / +27.7 ps, top +99.9 / +44.4 ps | `make handoff` | `ce60b26` |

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
it ends. The function part also runs `lock`, `design` and `bench` of
the 1.2 GHz configurations. On a clean clone with an empty home folder,
`.ci/run` passed on a clean clone at `010962f` in about 16 min.

The other entry points are listed below.

| Command | What it does |
|---|---|
| `make place-LEVEL` | synthesis, floorplan, global and detailed placement |
| `make final-LEVEL` | clock trees, routing, the top's clock trim, fill, final views and GDS |
| `make signoff` | both levels from a clean checkout to GDS, the partition's whole sign-off at both grades side by side, then the top's, then the own checks at both grades (`SIGNOFF_FLAGS=--record` after a change that moves the figures) |
| `make slack-split-LEVEL` | setup endpoints of a level's final layout by path class, at the grade given by `SPLIT_GRADE` |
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
| [doc/release.rst](doc/release.rst) | releases 3.0, 2.1, 2.0, 1.1 and 1.0: what each adds, what is signed off, what stays open |
| [doc/integration.rst](doc/integration.rst) | hand-off views, pin order, port timing reference, resets, scan, power |
| [runs/README.rst](runs/README.rst) | the run table and the run records |
