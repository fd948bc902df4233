=================================
Partition Routing and Final Views
=================================

1 Result
========

The partition routes clean on M2 to M6, with the clock trees on M4 to M6.
Global routing uses 26% of the tracks, with M3 and M4 the fullest at 32%,
and ends with no overflow after one extra round. Detailed routing leaves
no router marker, and the wiring check after fill finds no open. ASAP7's
technology LEF has no antenna rules, so the antenna check finds nothing
by construction. It is run only to show that.

The stage figures of the last run are given below. Slack is in ps, from
the flow's own timing: ideal clocks on placement estimates at ``detail``,
propagated clocks from ``clock`` on, on placement estimates, global
routes and extracted wires in turn.

=========== ======= ======= ======= ======= ======== ===== ========== ======
Stage       WNS SS  TNS SS  WNS FF  Hold SS Hold FF  DRC   Cell area  Util.
=========== ======= ======= ======= ======= ======== ===== ========== ======
detail      14.3    0.0     n/a     7.5     n/a      n/a   n/a        57.0%
clock       15.8    0.0     196.6   18.5    6.1      n/a   3,293.3    58.9%
groute (1)  12.2    0.0     194.4   16.7    2.6      n/a   3,293.3    58.9%
groute      20.5    0.0     190.3   20.4    6.4      n/a   3,313.9    59.3%
route       21.6    0.0     200.3   16.3    3.9      0     3,313.9    59.3%
final       21.6    0.0     200.5   16.3    3.5      0     3,313.9    59.3%
=========== ======= ======= ======= ======= ======== ===== ========== ======

Row (1) is the global route before its repair. Cell area is
standard-cell area in um2, without taps and fill. Utilization counts
taps, buffers and the macro over the core area (6,028 um2), so it rises
from the placement target of 55% by the clock trees and the repairs.
Sign-off read the final layout at +28.8 ps of setup (SS) and +3.9 ps of
hold (FF).

2 Failed Runs
=============

2.1 Macro pins off their tracks
-------------------------------

The first detailed route stopped at once: the router found no access to
any of the macro's 208 signal pins (``tools/logs.rst``, section 1.1). The
macro sat flush with the south core edge at 1.08 um. Its M4 pins lie on a
0.048 um grid from the macro origin, and the M4 tracks run at
0.012 + k x 0.048 um from the die origin, so every pin fell half a pitch
off a track.

The core margin was raised to 2.16 um, the least common multiple of the
0.27 um row height and the 0.048 um M4 pitch, so that the macro stays
flush with the core edge and on the row grid with its pins on tracks.
Moving the macro up by whole rows instead would have left a 1.08 um strip
below it, which the floorplan rule forbids (flush, or 14 um of rows). The
die grew from 102.276 x 62.370 um to 104.436 x 64.530 um, and the core
is unchanged. The floorplan now checks every macro pin against its
layer's tracks and stops if one is off. That check failed on the old
floorplan with all 208 pins before the fix.

2.2 Fill of one flavour
-----------------------

The first finish placed only RVT filler cells, and the placer refused
the gaps beside LVT and SLVT cells (``tools/logs.rst``, section 1.2). The
fill list now holds the two filler widths of every flavour.

3 GDS
=====

The GDS is merged by ``scripts/merge_gds.py`` in KLayout, from the final
DEF with the platform's layer map and the three cell libraries. The
``fakeregfile_64x64`` macro has no layout in the kit, so its cell stays
empty under its own name, and sign-off takes it as a black box at its
LEF pins. Every other placed cell must find its layout, or the merge
stops. That stop was seen once, with the SLVT cell library left out.

4 Not Done
==========

No timing repair on extracted wires was run after detailed routing,
because setup and hold were met at both corners. The global route is
judged only by its own overflow count and the stage's timing. The route
stage starts from it without a separate gate.
