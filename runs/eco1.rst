==============================
Release 1.1 ECO: MIN_FREE
==============================

1 Change
========

Release 1.1 adds the read-clear register ``MIN_FREE`` (0x018 of the top
block, interface section 3.4) to release 1.0's routed top as an ECO. The
RTL change is ``eco/rtl.patch`` (``asp_regs`` only); the bench change is
``eco/tb.patch``; make applies both to copies under
``build/aspidiske_eco1/src``. Release 1.0's RTL, models, bench, flow and
sign-off configuration are unchanged, and the partition is not touched.

2 Patch Method
==============

The netlist edit is written by hand (``flow/eco1/edit.tcl``) on release
1.0's final top database as make rebuilds it, and sign-off's ``equiv``
check proves the edited netlist equal to the synthesis of the patched RTL
(``build/aspidiske_eco1/synth/aspidiske.v``). Copying the changed
registers' fan-in cones from that synthesis was not chosen: gate names
differ between the two syntheses, so the cone of ``reg_rdata`` would have
brought in the whole top read-data mux and rerouted every net of it.

The edit reads release 1.0's registers by their RTL names and their QN
nets, which carry the complement of the RTL signal (synthesis keeps every
register's polarity), taps the synchronized core reset and ``scan_en``
through the repeaters nearest the register block, and checks the
polarity of each tap against its source. Its 116 cells are listed in the
specification, section 13.2.

The first trial used a ripple comparator of majority cells (85 cells):
it missed setup by 110.4 ps at SS on ``min_free`` through its 12-cell
carry chain, and the last flop's QN, which also drove the far
``scan_out[0]`` buffer, had a 359 ps slew. The built edit uses a tree
comparator and a buffer beside the last flop for the scan output. A
whole-design repair on that trial resized 300 cells and removed 40
buffers of release 1.0, so none runs now; the timing stage sizes hold
fixes for the edit's own endpoints instead.

3 Stages
========

``make final-aspidiske_eco1 THREADS=8`` runs four layout sessions on
``build/aspidiske/final/aspidiske.odb`` (``flow/eco1/eco1.tcl``):

========= ==================================================================
Stage     Work and result
========= ==================================================================
route     Edit; 12 flops at the end of chain 0; 4 flops on each of
          ``clknet_leaf_40``, ``_41`` and ``_50_core_clk``; 5,141 fill
          cells within 3 um of the seeds taken out; every start cell
          locked while the new cells are legalized (24 of them moved more
          than 12 rows from their seeds, at most 5.6 um); incremental
          global and detailed route: 0 markers after 4 rounds
timing    Setup and hold on extracted wires at the 37 endpoints that the
          edit made or changed: least setup +36.8 ps at SS
          (``reg_rdata[10]``), least hold +26.0 ps (``min_free[8]/SI``);
          no hold buffer asked for
hold      Nothing to add
final     Fill in the gaps (prefix ``ECO1_FILLER_``), routing check: 0
          markers, 0 wiring faults; hold buffers 5,530, 7.71% of
          standard-cell area; views and GDS
========= ==================================================================

The four stages take about 2 minutes. A clean clone at ``c49833d`` built
from an empty build folder (``make final-aspidiske_eco1
check-release-1.0 THREADS=8``, 7 min 21 s with release 1.0) reproduced
release 1.0's four recorded digests (``runs/release-1.0.sha256``) and the
working build's ECO views bit for bit:

::

    5b77a7599e3822483ea5b293182fb8d7d2b7d518d2a8fef7a074a9d86ac995d6  aspidiske_eco1/final/aspidiske.def
    1e2ef9bc86545c6e7214085c2a34b24e2393934db2624a9462ffaa91b8b1aadf  aspidiske_eco1/final/aspidiske.gds
    df9c2555e42c43395f906de84f1fd6a7787d074f29d8123f60e1c93326cb5488  aspidiske_eco1/synth/aspidiske.v

The project's own checks of the ECO were each seen to fail once on a bad
input: ``make check-release-1.0`` against a copy of the digest file with
two digests altered (``sha256sum: WARNING: 2 computed checksums did NOT
match``, exit 1), and the edit's search for the synchronized core reset
on release 1.0's database with that gate's ``scan_mode`` input moved to
the port's own net (``make check-eco-cases``, case
``tests/cases/eco_reset_tap.tcl``: ``eco: no NAND of the reset
synchronizer and scan_mode``). An earlier guard that traced each register
tap back to its register was dropped: it read the register's own QN net
and so could not fail; sign-off's ``equiv`` is what proves each tap's
polarity. The ECO rebuilt after that change gave the same DEF and GDS
digests as above.

4 Before and After
==================

Release 1.0's figures are those of ``runs/release-1.0.rst`` and
``runs/signoff.csv``; the ECO'd top's are from its record run (section 5)
and from ``make own-checks`` on its database.

=============================== ======================= =======================
Figure                          Release 1.0 top         ECO'd top
=============================== ======================= =======================
Cells added / removed           --                      116 / 0
Cells resized / moved           --                      0 / 0
Nets rerouted                   --                      205
Placed cells                    44,734 (44,850 less     44,850
                                116 added)
Standard-cell area              6,022.1 um2             6,036.9 um2
Wire length                     997,709 um              999,250 um
Scan chain 0 (``core_clk``)     7,354 flops             7,366 flops
Setup, func, SS                 +33.9 ps                +33.7 ps
Hold, worst of both modes, FF   +9.4 ps (9.351)         +9.4 ps (9.351)
Flat setup SS / hold FF, func   +26.3 / +7.5 ps         +22.7 / +7.5 ps
``core_clk`` flat insertion     389.9 / 62.7 ps         390.0 / 62.7 ps
and skew
Scheduled offsets               within 8.8 ps           within 8.9 ps
Hold-buffer share               7.7% (5,530)            7.71% (5,530)
IR drop VDD / VSS (limit 1.5%)  0.83% / 1.00%           0.83% / 1.00%
Power, workload at TT           207.9 mW                208.0 mW
Timed / excepted endpoints      40,703 / 1,268          40,751 / 1,316
=============================== ======================= =======================

The frozen lines of the record run's report::

    PASS  frozen       9 of 9 items passed
    ports 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes,
    placement 0 changes, clock_tree 0 changes (12 allowed by except),
    layer/M8 0 changes, layer/M9 0 changes
    cells_added=116 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=205

The 48 more timed and excepted endpoints are the new flops' data and scan
inputs, which the apb_clk to core_clk bound reaches through the address
decode.

5 Record Run
============

At commit ``1721bed``, in the working build folder, with release 1.0's
and the ECO's databases built by make from that commit and the
partition's whole run of the same build passed (``SIGNOFF PASS
tool_port: 29 passed``, ``record`` compared), one whole run of the ECO
configuration was made with ``--record``::

    signoff run signoff/aspidiske_eco1.toml -j 8 --record

It started at 14:51 UTC and took 5,473 s (1 h 31 min) beside other work
on the machine. Its summary line::

    SIGNOFF PASS aspidiske_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

``--record`` wrote the configuration's 16 figures to ``runs/signoff.csv``
in place of comparing them, as this was the configuration's first whole
run. Lines of its report::

    PASS  frozen       9 of 9 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  bench        20 of 20 items passed
    PASS  mutants      2 of 2 items passed       (29 of 30, 19 of 20)
    PASS  coverage     3 of 3 items passed       (888 of 888 lines, 384 of 389 branches)
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  slack        42 of 42 items passed     (setup +33.7 ps SS, hold +9.4 ps FF)
    PASS  ir           2 of 2 items passed
        drop/VDD 0.83343 % (at most 1.5), 5.83 mV at u_llm.u_free_lists.g_macro[1].u_free_ram.u_macro
        drop/VSS 1.0021 % (at most 1.5), 7.02 mV at skew_links15129 (341.766, 117.72)
    PASS  power                                  208 mW on the run test=workload, mode func, corner TT
    PASS  levels       1 of 1 items passed       build/signoff/tool_port/report.json says PASS
    PASS  goals        8 of 8 items passed
        cells_added 116 (at most 128), cells_removed 0, cells_resized 0, cells_moved 0 (at most 0)

The bench patch of that commit is the first of two: ``3fde316`` adds the
three APB reset cases of the review's findings E3 and E5 to the
``min_free`` run (verification plan, section 9). The run's bench,
mutant, coverage, gatesim and power checks used the first patch; the
layout, netlist and synthesis are the same at both commits.

The own checks on the ECO'd top (``make own-checks`` with the ECO's
targets, on the same database) all passed: scan shift through all 10
chains with chain 0 at 7,366 flops and the new flops last; X after reset
on the patched RTL and the ECO netlist; flat timing +22.7 ps setup at SS
and +7.5 ps hold at FF in func (+4,217.9 ps and +7.5 ps in shift); the
five scheduled offsets -60.5, 39.0, 51.6, -21.1 and 46.6 ps against
targets of -60, 35, 50, -30 and 40; port windows (ingress mean 312.0,
245.1 and 210.4 ps at SS, TT and FF); hold buffers 7.71% at every corner
and mode; SLVT 13.8%; utilization 52.9%.

6 Open
=======

- The release run came after this record: ``runs/release-1.1.rst``.
- The flow's and the flat check's worst setup path at SS moved to the
  admission loop, ``free_count[1]`` to ``u_ingress.i1_threshold_less[4]``
  (flow +22.6 ps against release 1.0's +25.9 ps on another path; flat
  +22.7 against +26.3): the edit's comparator and next-state inputs load
  every ``free_count`` bit, as review finding E4 foresaw. Sign-off's worst
  setup moved by 0.2 ps, to +33.7 ps. Taking ``free_count`` through one
  buffer at the register block would shield the loop; it was not tried.
- The offset of one scheduled group moved to 8.9 ps from its target
  (within the 15 ps bound), with the new sinks on three leaves.
