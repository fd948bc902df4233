==========================================
Top-Level Clock Tree, Routing and Finish
==========================================

1 Result
========

The top level was taken from its placement to a routed, filled and
streamed database in four runs, each from the same netlist. The fourth
run reads the views of the partition's second routed database (M5 and
M6 straps at 2.7 um, port buffers) and buffers its own ports. It routes
with no router marker and meets hold at SS and FF on its own extracted
wires, with the partitions read from their timing views. Setup misses
by 15.9 ps at SS on the three free-list bank choice registers (section
3). The skew schedule and the tree figures are given in the skew
schedule document.

The stage figures of the fourth run are given below. Slack is in ps and
comes from the flow's own timing: ideal clocks at ``detail``,
propagated clocks from ``clock`` on, on placement estimates, global
routes and extracted wires in turn. Overflow is the global router's
count of gcell edges over the adjusted capacity, DRC the router's
markers, and area the standard-cell area in um2 without taps and fill.

=============== ====== ======== ====== ======= ======== ======== ===== ======= ===== ======
Stage           WNS SS TNS SS   WNS FF Hold SS Hold FF  Overflow DRC   Area    Hold  SLVT
                                                                               share
=============== ====== ======== ====== ======= ======== ======== ===== ======= ===== ======
detail          -7.4   -7.4     n/a    18.8    n/a      n/a      n/a   n/a     n/a   n/a
clock           -14.1  -19.8    -14.4  17.8    6.4      n/a      n/a   5,723.6 5.07% 11.7%
groute, before  -72.9  -1,100.8 -61.9  0.1     -13.4    2        n/a   5,723.6 5.07% 11.7%
groute          -42.3  -125.3   -38.9  27.2    10.6     1        n/a   5,946.5 7.51% 14.0%
route           -15.9  -17.9    36.8   25.2    9.4      n/a      0     5,946.5 7.51% 14.0%
final           -15.9  -17.9    38.2   25.1    9.3      n/a      0     5,946.5 7.51% 14.0%
=============== ====== ======== ====== ======= ======== ======== ===== ======= ===== ======

Utilization is 52.9% at the end (52.4% placed). The 5,278 hold buffers
are 7.51% of the standard-cell area, under the 10% limit. SLVT cells are
14.0% of the 43,757 cells. Global routing used 13.2% of the tracks, with
M6 the fullest at 28%, and 1.07 m of wire. The run took 6 minutes with
four threads from the partition views to the GDS, 1.2 of them in
detailed routing.

2 Runs
======

2.1 First run: memories on the leaf nets
----------------------------------------

The first run, a trial of the clock stage alone, hung every memory clock pin on the nearest leaf net of
the register tree, as the partition does with its FIFO. Five memories
then shared one BUFx4 leaf over 58 um of wire, which gave 842 ps of slew
and memory arrivals up to 863 ps against a register mean near 330 ps.
Hold repair stopped at its cap with 10,012 buffers (RSZ-0060). Each
memory now gets a buffer of its own, fed from the tree net that lands
it nearest its target. With every target at 0, the memories then came
within 31 ps of the register mean.

2.2 Second run: first routing
-----------------------------

With a global-route adjustment of 0.25 on every layer, 387 gcell edges
ended over capacity, most on M6 at the top of the bank channels. At
0.15, 12 edges were one track over after repair, and the run went on.
Detailed routing stopped after five rounds with 611 markers:

::

    [WARNING DRT-9910] 611 violations are left after 5 rounds; this layout does not close.

Of these, 551 lay on M4 at the west pin edges of link macros 3 and 7
(end-of-line keep-out, spacing and shorts to the macro's own M4 supply
bars). The list macros stood on the site grid alone, 34.776 um a pair,
which is half an M5 pitch off from one pair to the next. In every
second pair the R0 macro's pin edge then lay 12 nm short of an M5
track, the router put its via in the pin and its M4 patch ran into the
macro. The pairs now repeat on the common grid of sites and M5 tracks
(0.432 um), and the first pair is shifted until an M5 track lies 12 nm
outside the pin edge. A route with only this change left 10 markers,
still at links 3 and 7, and the third run, with the changes below as
well, none.

The flat timing check of this run put every offset about 22 ps below
the flow's own figures (banks -87.3 ps against -60), because the
partition registers ran 32 ps after the top's: the partition pins had
been set for a 150 ps delay inside the partition, and the flat check
read 167 ps. The partition pins now get branches of their own, aimed
at 167 ps before the mean, and the flow counts the partition registers
into the mean it sets the offsets against. M6 keeps back 0.05 of its
tracks instead of 0.15.

The main figures of the routed runs are listed below. The targets are
-60, +35, +50, -30 and +40 ps.

=================================== ============ ============ ============
Figure                              Second run   Third run    Fourth run
=================================== ============ ============ ============
Overflow after repair (edges)       12           7            1
Router markers                      611          0            0
WNS SS / hold FF, final (ps)        8.6 / 3.9    16.4 / 5.2   -15.9 / 9.3
Hold buffer share                   7.17%        7.41%        7.51%
Flat insertion / skew (ps)          379.5 / 59.7 365.4 / 58.1 389.2 / 50.6
Banks offset, flat (ps)             -87.3        -64.0        -61.5
Links offset, flat (ps)             16.8         25.2         24.5
Free lists offset, flat (ps)        27.5         47.8         53.3
Bank choice offset, flat (ps)       -44.8        -35.1        -35.9
Flow flag offset, flat (ps)         19.0         30.2         46.7
=================================== ============ ============ ============

2.3 Third and fourth runs
-------------------------

The third run routed clean and met setup (+16.4 ps) and hold (+5.2 ps)
in the flow. Sign-off's timing of it, ``--only slack,electrical``,
passed all 42 slack items (+26.1 ps setup, +6.4 ps hold) and failed one
electrical item:

::

    FAIL  electrical   12 of 13 items passed, 2258 s
            fail port_buffers: 363 ports meet logic with no buffer or pad between: apb_paddr[10], ...

The detailed placement now buffers every input and output port (342
and 345 buffers). The partition had meanwhile been routed again with
denser straps and its own port buffers, so its views changed (about
4 ps more clock tree delay in the model) and the fourth run was made
from the floorplan on. Its figures are those of section 1.

3 Open Points
=============

The fourth run misses setup at SS by 15.9 ps (TNS -17.9 ps) on the
three ``u_llm.u_free_lists.best_bank`` registers, whose input is the
21 to 23 gate comparison of the eight free-list depths. The group runs
30 ps early to ease its output paths, and it routed about 10 ps earlier
still. In the third run the same offset met by 12.7 ps at global route.
A smaller offset (about -15 ps) or the RTL change that the placement
record asks for (compare the depths a cycle ahead) is the next step.

Global routing ends with one gcell edge one track over the adjusted
capacity, and none over its real track count. Detailed routing closed
it.

Scheduled offsets drift 7 to 14 ps earlier between the clock stage and
the extracted routes, because the top tree speeds up more than the
partition branches once routed. The flat check still put every offset
of the third and fourth runs within 15 ps of its target, the links at
10.5 ps the closest to the limit.

The flat check passes the schedule and the tree limits, but fails its
setup and hold items on crossing paths inside the partitions, which it
times without the partition's exceptions. It also reports each
scheduled group as missing under every ``tool_clk``, because it checks
the ``core_clk`` schedule against every clock.

The kit's memories have no layout, so they stay empty cells in the GDS.
