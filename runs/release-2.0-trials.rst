==========================================
Release 2.0 Layout Trials and Gate Enables
==========================================

1 Cause
=======

Release 2.0 puts a clock gate in front of every SRAM clock pin (32 at
the top, 2 in each partition) and behind the ingress data and bank
address registers. The clock scripts of release 1.1 took the macro pins
off the tree and hung them on branches of their own, so they were
changed to take the gate's clock pin off instead and land the macro at
its scheduled offset behind the gate. Both levels were rebuilt from RTL
several times with `make final-tool_port` and `make final-aspidiske` at
8 threads (6 for the partition) until every own target held, and the
enable slack of each gate group was read on the placed top (the clock
stage database, placement parasitics) with `make gate-enables-aspidiske`
before the layout went to sign-off.

2 Partition
===========

The FIFO's write gate hung on the nearest leaf put its macro pin about
110 ps behind its registers at SS, because an ICGx1 takes about 190 ps
into the macro's 25 fF clock pin. That cost 264 more hold buffers than
release 1.1, mostly on the macro's data and address pins, and the
partition's routed utilization rose to 57.9%, over its band. A search
over the tree nets within 60 um still left the macro 110 ps late, which
showed that the gate's drive, not the tap, was the cause. A BUFx8 beside
the macro now drives its clock pin, and the gate moves to the tree net
that lands the pin nearest the mean register arrival (-8.2 ps for the
write clock). The routed figures of the three runs are listed below.

=================================== ========= ======== ============= ===========
Run                                 WNS SS    Hold FF  Hold buffers  Utilization
                                    (ps)      (ps)     (share)       (routed)
=================================== ========= ======== ============= ===========
Release 1.1 (ungated, on a leaf)    +34.5     +4.4     1,069 (2.6%)  57.4%
Gate on the nearest leaf            +28.1     +5.4     1,333 (3.6%)  57.9%
Tree net search, gate drives pin    +24.9     +5.3     1,104 (2.8%)  57.6%
Buffer beside macro, tree net       +27.0     +2.2     783 (2.0%)    56.9%
=================================== ========= ======== ============= ===========

The core of the last row had been derived from the synthesized area,
and the two new gates' cells widened it by one step (die 106.380 um
against release 1.1's 106.056 um), which widened the top as well. Both
outlines are now set to release 1.1's (section 3), and the partition
was rebuilt on its old outline: +31.5 ps at SS, +4.0 ps at FF, 793 hold
buffers (1.9%), 57.0% routed. Its whole sign-off run failed one item of
``crossings``: the ``tool_clk`` scan chain ended on the first stage of
the write pointer's synchronizer (``u_fifo.u_write_sync.stage1[4]``),
which then fed ``scan_out[1]``. The stitching looked for a first stage
only where a flop of another clock drove its data directly, and here an
inverter stands between them, since the scan flops have only QN. The
walk now passes buffers and inverters, and the rebuilt partition's chain
ends on ``u_fifo.read_gray[5]``: +30.4 ps at SS, +6.0 ps at FF, 1.97%
hold buffers, 57.0% routed. That layout went to sign-off.

3 Top
=====

The first clock run left the bank gates where placement had put them,
near their enables, up to 200 um from the bank's clock pin. Their
branches then landed up to 149 ps late (bank 7 at +89 ps against -60).
Each memory gate now moves beside its memory's clock pin before the
tree is built, a BUFx8 after the gate drives the memory, and the branch
from the tree feeds the gate. Every placed offset then came within 8 ps
of its target.

The routed own target check of that run failed on the free-list offset
(74.0 ps against 50). Three of the four partitions had landed 10 to
13 ps late with branches of their own, which moved the flat mean that
the flow aims at away from the top's own sink mean that the check reads.
A partition pin already within 5 ps of its target now stays on its
leaf, and the next run passed every target.

The link read gates were then moved from the dequeue grant to each
macro's own read enable (section 4), and the top was rebuilt. The
figures of the runs are listed below, routed unless marked.

================================== ========= ======== ============= ================
Run                                WNS SS    Hold FF  Hold buffers  Offsets (check)
                                   (ps)      (ps)     (share)
================================== ========= ======== ============= ================
Release 1.1 (ECO'd top)            +25.9     +9.8     5,530 (7.7%)  within 8.8 ps
Gates by their enables, placed     -12.4     +7.4     6,175 (9.0%)  up to 149 ps off
Gates beside the memories          +10.9     +9.7     6,973 (9.4%)  free lists 24 off
Partitions kept on their leaves    +15.1     +10.5    6,777 (9.1%)  within 8.6 ps
Link reads on their own enables    +32.9     +9.2     4,280 (6.2%)  within 12.0 ps
================================== ========= ======== ============= ================

The last row's hold buffers fell with the setup repair that the groute
stage needed. Rebuilt from its commit (``5a52073``) for release 2.1, the
grant-gated build of the row "Partitions kept on their leaves" started
global routing 155.2 ps short, its repair moved 2,800 cells to faster
flavors, and the hold repair then added 2,753 buffers, 900 of them on
scan shift paths (``runs/release-2.1.rst``, section 1). This record first
gave 132 ps, 2,590 cells and 2,780 buffers, which no kept log holds. Global routing left 4 gcell edges
over the adjusted capacity, all with free tracks, and detailed routing
0 markers.

The skew schedule document reads the offsets flat, against the mean of
every unscheduled sink with the partition registers counted, while the
own target check reads them against the top's own unscheduled sinks. On
that layout the flat reading put every group 14.8 ps later than the
top's own, and the free lists at +65.2 ps, 15.2 ps off. A flat session
showed why: each partition's tree took 164 to 167 ps from its pin to the
mean of its registers, as the flow assumes, but the partition registers
sat 20.9 ps ahead of the top's own registers. Aimed at the flat mean,
which they weigh 70% of, the partitions had read on target while early
against the top.

The outlines were then fixed at release 1.1's (the partition core at
101.736 x 61.560 um and the top's at 9,844 sites by 788 rows), and three
aims of the partition pins were tried on them, listed below with the
two readings of the worst group. The last row is the same aim on the
partition rebuilt for its scan chain end (section 2).

================================== ========= ======== ============= ============== ==============
Partition pins aimed at            WNS SS    Hold FF  Hold buffers  Own check,     Flat, worst
                                   (ps)      (ps)     (share)       worst (ps)     (ps)
================================== ========= ======== ============= ============== ==============
Top's own sinks, 10 ps late        groute    n/a      10.05%        n/a            n/a
Flat mean (as before)              +25.9     +8.8     5,980 (8.1%)  banks 13.8     free lists 18.5
Top's own sinks                    +29.3     +9.5     5,330 (7.4%)  banks 7.6      flow flag 24.0
Top's own sinks, new partition     +20.0     +8.9     6,486 (9.0%)  flow flag 9.6  flow flag 7.9
================================== ========= ======== ============= ============== ==============

The first stopped in its global-route stage on the hold-buffer limit
with 7,604 buffers: delay chains in front of two partitions drifted some
45 ps late once globally routed. No split of that stage's buffers was
kept, and the 2,780 that this record first gave it belong to the
grant-gated build above.
The second failed the own check on the ingress port window at SS
(341.0 ps against 340) and missed the flat reading for the free lists
(+68.5 ps). The third passed every own target, with every offset
within 7.6 ps of its target against the top's own sinks. Read flat, its
free lists (+73.1 ps) and flow flag (+64.0 ps)
still missed by more than 15 ps, because its partition registers sat
about 24 ps ahead of the top's own once routed.

The partition rebuilt for its scan chain end changed the views, and the
top was rebuilt on them with the same settings. That layout went to
sign-off: +20.0 ps at SS, +8.9 ps at FF, 6,486 hold buffers (9.0%), and
every offset within 7.9 ps of its target read flat and within 9.6 ps
read against the top's own sinks. The flat reading of a given build
depends on where the routed partition pins land against the top's own
registers, which the placed estimate does not follow closely (section
5).

4 Gate Enables on the Placed Top
================================

The worst enable slack of each memory gate group on the placed top is
listed below, in functional mode, with the grant-gated and the
read-enable-gated link read clocks. Setup is at SS and FF, hold at SS
and FF, in ps. The whole table, every register gate included and the
shift mode beside it, is printed by `make gate-enables-aspidiske`.

================================ ============= ======= ======= ======= =======
Group                            Link reads on Setup   Setup   Hold    Hold
                                               SS      FF      SS      FF
================================ ============= ======= ======= ======= =======
Bank clocks (8)                  grant         283.4   565.1   269.0   137.5
Link read clocks (8)             grant         184.3   555.8   234.7   108.9
Link write clocks (8)            grant         8.4     260.9   160.4   82.0
Free-list read clocks (4)        grant         144.2   505.3   179.2   70.9
Free-list write clocks (4)       grant         263.7   576.8   178.9   70.9
Bank address gates (8)           grant         58.9    416.0   217.2   103.0
``i0_data`` gate                 grant         208.6   321.9   127.5   65.8
``i1_data`` gate                 grant         463.2   656.8   275.9   143.1
``adm_data`` gate                grant         466.3   656.1   280.5   144.1
Bank clocks (8)                  read enable   67.1    484.0   299.6   151.0
Link read clocks (8)             read enable   51.0    303.4   260.6   123.6
Link write clocks (8)            read enable   32.5    279.3   166.9   88.9
Free-list read clocks (4)        read enable   105.6   486.2   176.1   69.0
Free-list write clocks (4)       read enable   233.3   545.2   193.5   83.9
Bank address gates (8)           read enable   72.2    421.1   159.9   86.9
``i0_data`` gate                 read enable   178.5   308.1   146.8   75.7
``i1_data`` gate                 read enable   477.8   669.6   261.8   134.3
``adm_data`` gate                read enable   478.7   668.8   285.1   145.1
================================ ============= ======= ======= ======= =======

Each link macro's own read enable (``read_here``) follows the previous
read's data, so its gate closes the pointer chase. On the grant-gated
placement the worst slack at a link macro's ``ren_in`` was 148.3 ps, and
the gate's clock pin leads the macro's by 65 to 87 ps, with about 27 ps
more setup in the gate than in the macro. That left about 34 ps, so a
second trial was placed with the gates on ``read_here``, and it kept
51.0 ps at SS. The link read clocks were therefore moved to the read
enable, which cuts their duty from the grant's 27.7% to about 3.5%.

In the shift mode every gate's test enable is held high, the enables
decide nothing, and their setup slack is that of the 10 ns shift clock
(over 9 ns). The partition's two FIFO gates had 474.9 ps (write) and
1,026.8 ps (read, on ``tool_clk``) of setup slack at SS, with 134.5 and
85.2 ps of hold at FF.

5 Not Checked
=============

The trials were judged by the flow's own timing and the project's target
check, and the flat reading of the offsets by ``make skew-schedule-doc``.
Sign-off judged the last layout of each level; a partition layout
before it failed ``crossings`` in its whole run (section 2). No setting
lands the routed partition registers level with the top's by
construction: the flow aims them on placement estimates, and across
these builds the routed flat reading put them 7 to 24 ps ahead.
