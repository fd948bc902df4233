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

**Release 3.1 is signed off.** It repairs release 3.0's
reset handling, tool-reset flush and DRR deficit (interface document,
sections 2.4, 4.3, 4.4 and 6) on the same outlines, pins, macros, power
grid, constraints and limits, with both levels implemented again from
RTL and no ECO. The sign-off command printed SIGNOFF PASS for all four
configurations in record runs: `tool_port` and `tool_port_1200` at
`21dafc1` (28 checks each), whose partition files are those of
`4239231`, and `aspidiske` and `aspidiske_1200` at `4239231` (29 checks
each). The own checks pass on the same layouts, the ingress port
registers inside their windows and every partition within 2.4 ps of the
top's own sinks. A fresh clone with an empty build folder rebuilt both
levels from RTL byte for byte (`runs/release-3.1.sha256`) and, at the
release commit, passed the partition's two sign-off runs against the
records and the own checks; the top's two runs of that release run
were not made ([runs/release-3.1.rst](runs/release-3.1.rst), sections 4
to 7). The
release commit is `956d8e7`, which adds these runs' figures to
`runs/signoff.csv`, since `make signoff` compares with the records of
its commit; its design, constraints and flow files are those of
`4239231`.

![Routed partition](doc/images/tool_port_routed.png)

Each earlier release stays buildable at its own commit: release 1.0
(`812c668`), 1.1 (`94a1251`), 2.0 (`5409b04`), 2.1 (`f88d320`), 3.0
(`2b16a05`) and 3.1 (`956d8e7`). To rebuild one, clone the repository beside this checkout,
check out the release commit, link `build/` to an empty folder and run
`make signoff THREADS=N`; the run rebuilds both levels from RTL and
compares the layout and figures with that commit's records (release
1.1's ECO flow, `make final-aspidiske_eco1`, and `make
check-release-1.0` stand at `94a1251`). Sign-off's `lock` compares the
checkout with the lock that stands beside it, so at the older commits
that one check can fail against a later lock. The release notes
([doc/release.rst](doc/release.rst)) give each release's figures.

## Targets and results

Each figure names the run that made it. Sign-off figures come from the
record runs of [runs/release-3.1.rst](runs/release-3.1.rst) (section 4):
the partition's at `21dafc1` and the top's at `4239231`, each by
`signoff run ... --record` as `make signoff THREADS=14
SIGNOFF_FLAGS=--record` runs them, on the layouts whose hashes stand in
`runs/release-3.1.sha256`. The own-check figures come from `make
own-checks` on the same layouts at `4239231`. "1.125" and "1.2" are the
grades, with `core_clk` at 888.8 and 833.3 ps. Misses are in bold and
stand in `signoff/pending`.

| Target | Limit or goal | Measured | Run |
|---|---|---|---|
| Whole sign-off, 1.125 GHz: `tool_port` / `aspidiske` | SIGNOFF PASS | SIGNOFF PASS, 28 / 29 checks | record runs |
| Whole sign-off, 1.2 GHz: `tool_port_1200` / `aspidiske_1200` | SIGNOFF PASS | SIGNOFF PASS, 28 / 29 checks | record runs |
| Power, top, workload at TT, 1.125 / 1.2 | goals 103.9 / 106.6 mW | 99.76 / 100.69 mW | record runs, `power`, `goals` |
| Power, partition, workload at TT, 1.125 / 1.2 | goals 6.11 / 6.42 mW | 5.95 / 6.10 mW | record runs, `power`, `goals` |
| Throughput each way, bench / grade formula | 288 Gb/s / 307.2 Gb/s at 1.2 | 288 / 307.2 Gb/s; slowest tool port 25 Gb/s | record runs, `bench`, `goals` |
| `tool_port` setup at SS, 1.125 / 1.2 | met | +80.6 / +25.1 ps | record runs, `slack` |
| `aspidiske` setup at SS, 1.125 / 1.2 | met | +72.2 / +16.7 ps | record runs, `slack` |
| Hold at FF, partition / top, all four | goals +4.5 / +5 ps | +7.8 / +6.9 ps | record runs, `slack`, `goals` |
| Mutants, partition, all / control | at least 85% / 70% | 90% (27 of 30) / 75% (15 of 20) | record runs, `mutants` |
| Mutants, top, all / control | at least 85% / 70% | 97% (29 of 30) / 90% (18 of 20), at both grades | record runs, `mutants` |
| Die area, top / partition | 118,500 / 7,300 um2 | 116,332 / 6,987 um2 (release 1.1's outlines) | record runs, `goals` |
| Flat setup at SS, top, 888.8 / 833.3 ps | met | +71.1 / +15.6 ps | `make own-checks` (flat) |
| Flat setup at SS, partition, 888.8 / 833.3 ps | met | +76.4 / +20.9 ps | `make own-checks` (flat) |
| Flat hold at FF, partition / top, both modes | goals +4.5 / +5 ps | +8.6 / +7.8 ps | `make own-checks` (flat) |
| Channel between partitions | at most 12 um | 4.10 um (both pairs) | `make own-checks` (targets) |
| Utilization, partition / top (routed) | 55% / 52%, band 2.5 | 56.8% / 53.0% | `make own-checks` (targets) |
| SLVT share, partition / top | at most 28% | 18.6% / 22.2% | `make own-checks` (targets) |
| Hold cells, partition / top, every corner and mode | limits 8% / 10%, goals 2.6% / 6.0% | 0.83% / 5.72% | `make own-checks` (targets) |
| `core_clk` insertion / skew, flat | 595 ps / 100 ps | 417.3 ps / 75.1 ps | `make own-checks` (flat) |
| `tool_clk` insertion / skew, flat | 350 ps / 80 ps | 144.6 ps / 24.7 ps (worst copy) | `make own-checks` (flat) |
| Scheduled offsets against their targets | within 15 ps | within 11.7 ps flat, 5.5 ps against the top's own sinks | `make own-checks` |
| Partitions against the top's own sinks | within 5 ps | within 2.4 ps | trim stage report |
| Port register clock arrival, every interface and corner | windows of the integration notes | inside every window; ingress 319.5 to 328.4 ps at SS (285 to 340) and 214.8 to 226.4 ps at FF (185 to 230) | `make own-checks` (targets) |
| Memory clock pins behind a gate | every pin | 32 of 32 / 2 of 2 | `make own-checks` (targets) |
| Flops behind a clock gate, top / partition | 6,682 / 3,980 | 6,682 / 3,980 | `make own-checks` (targets) |
| Scan shift through every chain / X after reset | pass | pass, ten chains | `make own-checks` |
| Hand-off views read back, func 1.125 / 1.2, setup at SS, top / partition | met | +99.3 / +43.8 ps / +89.9 / +34.4 ps, hold at FF +7.6 / +7.9 ps | `make handoff` |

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
`.ci/run` passed on a clean clone at `c0e71fd` in 25 min 36 s, beside two sign-off runs.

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
| [doc/release.rst](doc/release.rst) | releases 3.1, 3.0, 2.1, 2.0, 1.1 and 1.0: what each adds, what is signed off, what stays open |
| [doc/integration.rst](doc/integration.rst) | hand-off views, pin order, port timing reference, resets, scan, power |
| [runs/README.rst](runs/README.rst) | the run table and the run records |
