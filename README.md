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

**Release 2.0 is signed off** at commit `5409b04`. One `make signoff
THREADS=14` in a fresh clone beside the checkout, with `build/` linked to
an empty folder, rebuilt both levels from RTL (DEF and GDS digests equal
to the record runs' layouts, `runs/release-2.0.sha256`) and printed
SIGNOFF PASS for `tool_port` (29 checks) and `aspidiske` (30 checks),
each with `lock` passed and `record` compared, and the project's own
checks passed, in 1 h 17 min ([runs/release-2.0.rst](runs/release-2.0.rst)).
Release 2.0 gates every SRAM clock pin on the macro's own access and the
ingress data and bank address registers on their valid bits, folds
release 1.1's `MIN_FREE` into the RTL, and rebuilds both levels from RTL
on release 1.1's outlines, pin order and power grid
([doc/release.rst](doc/release.rst), specification sections 9 and 14).
Power on the workload fell from 208.0 mW to 99.4 mW at the top and from
8.58 mW to 5.85 mW in the partition. What stays open is listed in the
release notes, among it the top's hold-buffer share of 9.0% against 10%
and how closely the flat reading of the scheduled offsets follows the
placed estimate.

![Routed partition](doc/images/tool_port_routed.png)

Releases 1.0 (`812c668`) and 1.1 (`94a1251`) are signed off at their own
commits, where one `make signoff` rebuilds them and compares their
recorded DEF and GDS digests (release 1.1's ECO flow,
`make final-aspidiske_eco1`, and `make check-release-1.0` stand there).
Their sign-off records ([runs/release-1.0.rst](runs/release-1.0.rst),
[runs/release-1.1.rst](runs/release-1.1.rst)) stand at those commits,
since the lock beside a newer checkout holds release 1.1's patched
bench. Their figures are in the release notes.

## Targets and results

Each figure names the run that made it and the commit of the layout it
was made from. The sign-off figures come from the record runs of
[runs/release-2.0.rst](runs/release-2.0.rst), which the release run at
`5409b04` compared within 2% (`record`, 18 of 18 items a level) on the
same layouts, and the own-check figures from `make own-checks`, which
passed in both.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| `tool_port` whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | record run | `f68b33e` |
| `aspidiske` whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | record run | `3364eb8` |
| Release 2.0 release run: `tool_port` / `aspidiske` | SIGNOFF PASS, `lock` and `record` | SIGNOFF PASS, 29 / 30 checks | `make signoff` from a fresh clone | `5409b04` |
| Power, top / partition, workload at TT | goals 150 / 7.5 mW | 99.4 mW / 5.85 mW | record runs, `power`, `goals` | `3364eb8`, `f68b33e` |
| Cells written / read, slowest tool port | 288 / 25 Gb/s | 288 / 288 / 25 Gb/s | record runs, `bench` | both |
| Mutants caught, top / partition | 26 of 30, 14 of 20 control | 29/30, 19/20 and 29/30, 17/20 | record runs, `mutants` | both |
| Coverage, lines and branches | 90% | top 100% / 98.7%, partition 100% / 100% | record runs, `coverage` | both |
| `tool_port` setup at SS / hold at FF | met | +36.4 ps / +5.5 ps | record run, `slack` | `f68b33e` |
| `aspidiske` setup at SS / hold at FF | met | +27.7 ps / +8.5 ps | record run, `slack` | `3364eb8` |
| IR drop, top / partition | 1.5% / 0.5% | 0.42% (VSS; VDD 0.40%) / 0.18% | record runs, `ir` | both |
| Die area, top / partition | 118,500 / 7,300 um2 | 116,332 / 6,987 um2 (release 1.1's outlines) | record runs, `goals` | both |
| Memory clock pins behind a gate | every pin | 32 of 32 / 2 of 2 | `make own-checks` (targets) | both |
| Flops behind a clock gate, top / partition | 6,682 / 3,980 | 6,682 of 7,463 / 3,980 of 4,666 | `make own-checks` (targets) | both |
| `core_clk` insertion / skew, flat | 595 ps / 100 ps | 386.2 ps / 53.8 ps | `make own-checks` (flat) | `3364eb8` |
| Scheduled offsets against target | within 15 ps | within 7.9 ps flat, 9.6 ps against the top's own sinks | `make own-checks`, skew schedule document | `3364eb8` |
| Hold buffers, partition / top, every corner and mode | 8% / 10% | 1.97% / 9.03% | `make own-checks` (targets) | both |
| Utilization, partition / top (routed) | 55% / 52%, band 2.5 | 57.0% / 52.9% | `make own-checks` (targets) | both |
| Flat timing, setup at SS / hold at FF, top | met | +20.0 ps / +7.8 ps | `make own-checks` (flat) | `3364eb8` |
| Scan shift through every chain / X after reset | pass | pass, chain ends off the synchronizers | `make own-checks` | both |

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
it ends. On a clean clone with an empty home folder, `.ci/run` passed at
`6c54cc2` (release 2.0 and its records) in 6 min 51 s; the later commit
redraws the pictures only.

The other entry points are listed below.

| Command | What it does |
|---|---|
| `make place-LEVEL` | synthesis, floorplan, global and detailed placement |
| `make final-LEVEL` | clock trees, routing, fill, final views and GDS |
| `make signoff` | both levels from a clean checkout to GDS, the partition's whole sign-off, then the top's, then the own checks (`SIGNOFF_FLAGS=--record` after a change that moves the figures) |
| `make own-checks` | scan shift through every chain, reset X check, clock, port window, hold-buffer and area targets, flat timing |
| `make handoff` | the hand-off views of both levels under `build/handoff` (integration notes, section 7) |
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
| [doc/release.rst](doc/release.rst) | releases 2.0, 1.1 and 1.0: what each adds, what is signed off, what stays open |
| [doc/integration.rst](doc/integration.rst) | hand-off views, pin order, port timing reference, resets, scan, power |
| [runs/README.rst](runs/README.rst) | the run table and the run records |
