======================
Aspidiske-TM Release 1.0
======================

1 Release
=========

Release 1.0 of Aspidiske-TM is commit ``812c668``. At that commit
``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran once in the working
build folder, rebuilding by content what had changed since the last
build, and ``make handoff`` wrote every hand-off view from the same
databases. The run and its figures are recorded in
``runs/release-1.0.rst``. Later commits add run records, figures and
documents only.

2 Signed Off
============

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
========================================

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
============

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
