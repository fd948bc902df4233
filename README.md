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

Both levels are **signed off**, in releases 1.0 and 1.1. At commit `812c668` one `make signoff`
printed SIGNOFF PASS for the partition `tool_port` (28 checks) and for
the top level `aspidiske` (29 checks), and the project's own checks
passed: scan shift through every chain, X after reset, flat timing at SS
and FF in both modes, and the clock, hold-buffer, SLVT, utilization and
channel targets. The run was made in the working build folder, not from
an empty one. `signoff/pending` is empty. The weaknesses that stay open
(six surviving mutants, each with the reason that no port shows it,
ungated ingress pipeline registers, a +4.6 ps partition hold margin at
FF) are listed in the
release notes.

**Release 1.1 is signed off** at commit `94a1251`. It adds the register
`MIN_FREE` (0x018, the lowest free-cell count since the last read) as an
ECO on release 1.0's routed top: 116 cells placed with every other cell
locked, with their own sign-off configuration
`signoff/aspidiske_eco1.toml` and a `[frozen]` table whose start is
release 1.0's final layout. One `make signoff THREADS=8` in a fresh clone
beside the checkout, with `build/` linked to an empty folder, rebuilt
release 1.0 bit for bit (recorded DEF and GDS digests of both levels),
built the ECO, and printed SIGNOFF PASS for `tool_port` (29 checks),
`aspidiske` (30) and `aspidiske_eco1` (31), each with `lock` passed and
`record` compared; the own checks passed on both tops
([runs/release-1.1.rst](runs/release-1.1.rst), ECO record
[runs/eco1.rst](runs/eco1.rst)).

![Cells of the release 1.1 ECO, in red, around the register block](doc/images/aspidiske_eco1_cells.png)

**Release 2.0 is in progress.** Its first step folds release 1.1's
`MIN_FREE` change into `rtl/` and `tb/`, and the sign-off lock now holds
release 1.1's patched top-level bench and reference model. The ECO flow,
its configuration and release 1.0's digest check have left the head of
`main`, because they start from release 1.0's database. Releases 1.0 and
1.1 are rebuilt from their own commits (`812c668` and `94a1251`), where
`make check-release-1.0` and `make final-aspidiske_eco1` compare their
DEF and GDS digests. Their sign-off records stand at those commits, since
the lock beside a newer checkout holds the folded bench.

Release 1.0 is commit `812c668` ([doc/release.rst](doc/release.rst)).
Every figure below comes from its one `make signoff` run
(`runs/release-1.0.rst`) unless the row names another run. RTL freeze is
declared from commit `2c8cf02`: later RTL changes need a reason from a
report, a review or a failing test, and none was made.

## Targets and results

Each figure names the run that made it and the commit of the design it
was made from.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| `tool_port` whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | `runs/release-1.0.rst` | `812c668` |
| `aspidiske` whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | `runs/release-1.0.rst` | `812c668` |
| Cells written / read | 288 Gb/s | 288 / 288 Gb/s | whole sign-off, `goals` | `812c668` |
| Slowest tool port | 25 Gb/s | 25 Gb/s | whole sign-off, `goals` | `812c668` |
| Mutants caught, top / partition | 26 of 30, 14 of 20 control | 29/30, 19/20 and 29/30, 17/20 | whole sign-off, `mutants` | `812c668` |
| Coverage, lines and branches | 90% | top 100% / 98.7%, partition 100% / 100% | whole sign-off, `coverage` | `812c668` |
| `tool_port` setup at SS / hold at FF | met | +39.4 ps / +4.6 ps | whole sign-off, `slack` | `812c668` |
| `aspidiske` setup at SS / hold at FF | met | +33.9 ps (SRAM paths estimated on typical views) / +9.4 ps | whole sign-off, `slack` | `812c668` |
| `tool_port` IR drop | 0.5% | 0.323% | whole sign-off, `ir` | `812c668` |
| `aspidiske` IR drop | 1.5% | 1.00% (VSS; VDD 0.83%) | whole sign-off, `ir` | `812c668` |
| Power, workload at TT | none | 207.9 mW top, 8.58 mW partition | whole sign-off, `power` | `812c668` |
| `tool_port` die area | at most 7,300 um2 | 6,987 um2 | whole sign-off, `goals` | `812c668` |
| `aspidiske` die area | at most 118,500 um2 | 116,332 um2 | whole sign-off, `goals` | `812c668` |
| `core_clk` insertion / skew, flat | 595 ps / 100 ps | 389.9 ps / 62.7 ps | `make own-checks` (targets) | `812c668` |
| Scheduled offsets against target | within 15 ps | all five within 8.8 ps | `make own-checks` (targets) | `812c668` |
| `tool_clk` insertion / skew, flat | 350 ps / 80 ps | 127.5 ps / 13.9 ps at most | `make own-checks` (targets) | `812c668` |
| Port register clock windows, SS / TT / FF | integration notes, section 2.1 | ingress mean 312.0 / 245.1 / 210.3 ps, all in window | `make own-checks` (targets) | `812c668` |
| Hold buffers, partition / top, every corner and mode | 8% / 10% | 2.6% / 7.7% | `make own-checks` (targets) | `812c668` |
| SLVT share, partition / top | 28% | 8.4% / 13.8% | `make own-checks` (targets) | `812c668` |
| Utilization, partition / top (routed) | 55% / 52% | 57.4% / 52.9% | `make own-checks` (targets) | `812c668` |
| Channel between partitions | at most 12 um | 4.104 um | `make own-checks` (targets) | `812c668` |
| Flat timing, setup at SS / hold at FF, both modes | met | top +26.3 ps / +7.5 ps, partition +35.0 ps / +4.4 ps | `make own-checks` (flat) | `812c668` |
| Scan shift through every chain / X after reset | pass | 10 chains, 0 mismatches / pass | `make own-checks` | `812c668` |
| Release 1.1 release run: `tool_port` / `aspidiske` / `aspidiske_eco1` | SIGNOFF PASS, `lock` and `record` | SIGNOFF PASS, 29 / 30 / 31 checks | `runs/release-1.1.rst` | `94a1251` |
| Release 1.1 ECO'd top whole sign-off (`--record`) | SIGNOFF PASS | SIGNOFF PASS, 30 checks | `runs/eco1.rst` | `1721bed` |
| ECO frozen: cells added / removed / resized / moved | at most 128 / 0 / 0 / 0 | 116 / 0 / 0 / 0 (205 nets rerouted) | ECO whole sign-off, `frozen`, `goals` | `1721bed` |
| ECO'd top setup at SS / hold at FF | met | +33.7 ps / +9.4 ps | ECO whole sign-off, `slack` | `1721bed` |
| ECO'd top IR drop | 1.5% | 1.00% (VSS; VDD 0.83%) | ECO whole sign-off, `ir` | `1721bed` |
| ECO'd top mutants / coverage | as release 1.0 | 29/30, 19/20 / 100%, 98.7% | ECO whole sign-off | `1721bed` |
| ECO'd top scan chain 0 / hold-buffer share | 7,354 + 12 / 10% | 7,366 flops / 7.71% | `make own-checks` | `1721bed` |
| Release 1.0 rebuilt bit for bit | recorded digests | DEF and GDS of both levels equal | `make check-release-1.0` in the release run | `94a1251` |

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
it ends.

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
| [doc/release.rst](doc/release.rst) | releases 1.1 and 1.0: what each adds, what is signed off, what stays open |
| [doc/integration.rst](doc/integration.rst) | hand-off views, pin order, port timing reference, resets, scan, power |
| [runs/README.rst](runs/README.rst) | the run table and the run records |
