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

The design is **not signed off**. Both levels are routed to GDS from the
full-size RTL, and each has had one whole sign-off run at commit
`5e13c5d` (`runs/whole-signoff.rst`). The partition `tool_port` printed
SIGNOFF PASS. The top level `aspidiske` passed 28 checks, DRC, slack in
every mode and corner, and the levels check among them, and failed one:
static IR drop, 15.95% against 1.3%. Every open item stands in
[signoff/pending](signoff/pending) with its figure, the project's flat
timing miss of 11.4 ps inside one partition copy among them. RTL freeze
is declared from commit `2c8cf02`: later RTL changes need a reason from
a report, a review or a failing test.

## Targets and results

Each figure names the run that made it and the commit of the design it
was made from. Figures that rest on the partition abstract or on the
typical-only SRAM views are estimates.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| `tool_port` whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | `runs/whole-signoff.rst`, section 2 | `5e13c5d` |
| `aspidiske` whole sign-off | SIGNOFF PASS | 28 checks pass, `ir` failed (open) | `runs/whole-signoff.rst`, section 3 | `5e13c5d` |
| Cells written | 288 Gb/s | 288 Gb/s | whole sign-off, `goals` | `5e13c5d` |
| Cells read | 288 Gb/s | 288 Gb/s | whole sign-off, `goals` | `5e13c5d` |
| Slowest tool port | 25 Gb/s | 25 Gb/s | whole sign-off, `goals` | `5e13c5d` |
| Mutants caught, top / partition | 26 of 30, 14 of 20 control | 29/30, 18/20 and 29/30, 17/20 | whole sign-off, `mutants` | `5e13c5d` |
| Coverage, lines and branches | 90% | top 100% / 98.7%, partition 100% / 100% | whole sign-off, `coverage` | `5e13c5d` |
| `tool_port` placed setup WNS, SS | -45 ps or better | +24.2 ps | `runs/tool_port-placement.rst` | `9a721f2` |
| `aspidiske` placed setup WNS, SS | -45 ps or better | +15.6 ps (estimate) | `runs/top-placement.rst` | `0177f24` |
| `tool_port` setup at SS / hold at FF | met | +39.4 ps / +4.6 ps | `runs/whole-signoff.rst` | `5e13c5d` |
| `aspidiske` setup at SS / hold at FF | met | +27.2 ps (estimate: typical-only macro views) / +10.8 ps | `runs/whole-signoff.rst` | `5e13c5d` |
| `core_clk` insertion / skew, flat | 595 ps / 100 ps | 380.7 ps / 58.0 ps | `doc/skew_schedule.rst` | `828f91c` |
| Scheduled offsets against target | within 15 ps | all five within 6.6 ps | `doc/skew_schedule.rst` | `828f91c` |
| `tool_port` IR drop | 0.7% | 0.32% | `runs/whole-signoff.rst` | `5e13c5d` |
| `aspidiske` IR drop | 1.3% | 15.95% (open) | `runs/whole-signoff.rst`, section 4 | `5e13c5d` |
| `tool_port` `core_clk` insertion / skew | 595 ps / 100 ps | 192.5 ps / 39.0 ps | `make own-checks` | `828f91c` |
| `tool_clk` insertion / skew, flat | 350 ps / 80 ps | 125.8 ps / 13.9 ps | `doc/skew_schedule.rst` | `828f91c` |
| Hold buffers, partition / top | 8% / 10% | 2.6% / 8.4% | `runs/resize-rebuild.rst` | `828f91c` |
| SLVT share, partition / top | 28% | 8.4% / 15.5% | `runs/resize-rebuild.rst` | `828f91c` |
| Utilization, partition | 55% | 54.8% placed, 57.4% routed | `runs/resize-rebuild.rst` | `116fbb0` |
| Utilization, top | 52% | 52.9% routed | `runs/resize-rebuild.rst` | `828f91c` |
| Channel between partitions | at most 12 um | 4.104 um | `runs/resize-rebuild.rst` | `d20b350` |
| Flat timing, setup at SS / hold at FF | met | -11.4 ps (open) / +7.5 ps | `runs/resize-rebuild.rst`, section 4 | `828f91c` |

## Using the repository

The test command is `make ci`, which `.ci/run` calls on a clean clone.
It builds the partition through detailed placement with its failure
checks (unconstrained endpoints, constraints that match nothing, illegal
macros, unconnected supplies) and the floorplan and scan target check,
proves that netlist equal to the RTL, runs the early sign-off of both
levels, and runs the sign-off command's lock, design, bench, mutant and
coverage checks of both levels. It took 36 minutes on 4 threads on a clean clone.

The other entry points are listed below.

| Command | What it does |
|---|---|
| `make place-LEVEL` | synthesis, floorplan, global and detailed placement |
| `make final-LEVEL` | clock trees, routing, fill, final views and GDS |
| `make signoff` | both levels from a clean checkout to GDS, one whole sign-off run a level, then the project's own checks |
| `make own-checks` | scan shift through every chain, reset X check, clock and area targets, flat timing |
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
| [doc/integration.rst](doc/integration.rst) | pin order, port timing reference, resets, test, power |
| [doc/design_review.rst](doc/design_review.rst) | review findings and the test or run that covers each |
| [doc/model_checking.rst](doc/model_checking.rst) | the Murphi models and what they found |
| [doc/verification.rst](doc/verification.rst) | the test plan, mutant and coverage figures |
| [doc/skew_schedule.rst](doc/skew_schedule.rst) | every scheduled clock offset with its target and routed value |
| [runs/README.rst](runs/README.rst) | the run table and the run records |
