=====================================
Partition Clock Trees and Hold Repair
=====================================

1 Result
========

The partition's ``core_clk`` and ``tool_clk`` trees are built from the
detailed placement with clock wires estimated on M5. The FIFO macro's
write and read clock pins are taken off the nets before the tree is built
and joined to the nearest ungated leaf net of their own clock afterwards.
The constraints are then read again on the built tree, and setup and hold
are repaired at the slow (SS) and fast (FF) corners together.

The tree figures of the routed partition are given below. Insertion is
the mean over the registers of the midpoint between early and late
arrival, and skew is the spread of that midpoint, as sign-off measures
them. Clock gates and the macro are not counted as sinks.

============ ====== ============== ============ ==========
Clock        Corner Insertion (ps) Latest (ps)  Skew (ps)
============ ====== ============== ============ ==========
core_clk     SS     173.7          190.5        43.5
core_clk     FF     106.7          121.2        30.6
tool_clk     SS     71.9           81.6         11.8
tool_clk     FF     44.6           50.3         7.3
============ ====== ============== ============ ==========

The skew of ``core_clk`` holds the intended 25 ps early clock of the
input port registers (section 3). Sign-off read the same layout at
173.0 ps (SS) and 106.6 ps (FF) of ``core_clk`` insertion, 44.1 ps of
skew, 26.7 ps of port skew against its bar of 44.4 ps, and 49.8 ps of
clock slew at TT against 60 ps.

2 First Attempt
===============

The first tree used RVT buffers with the SDC read again straight after
the tree was built. Setup repair closed (+26 ps at SS), but hold repair
stopped at its cap of 1,573 buffers with 720 ends missing and the
worst end still at -76 ps (SS), down from -82 ps. The worst paths ran
from ``cell_data`` pins into ``u_inbuf.r6_cell``, and three causes were
found in them.

- ``scan_en`` is left free in the layout flow so that the shift paths get
  hold repair. Its port budgets were then timed as well, on about 4,700 SE
  pins, although sign-off holds ``scan_en`` constant in both modes.
- The port delays count from the register nearest the mean clock
  arrival, chosen when the SDC is read. Read before the stage's
  parasitics were set, the choice fell on a register about 45 ps early at
  SS, which moved every input hold check by that much.
- Each input port has 0 ps of hold outside. The 5% early and late derates
  on a 258 ps tree already cost about 26 ps at every port register.

3 Fixes
=======

The constraints are now read once the parasitics of the stage are set,
and ``scan_en`` gets a bound of one shift period (10 ns) with no hold
check in the layout sessions. This changes nothing at sign-off, where
both modes hold the pin constant.

The tree is built from SLVT buffers, which brings the insertion down and
the derate spread with it. The 311 registers whose D input comes straight
from an input port are clocked 25 ps early, which the tree builder takes
from a set latency on their clock pins. Sign-off allows port registers to
sit up to 44.4 ps (5% of the period) from the mean, so 25 ps leaves room
for routing.

The three trials below were run from the same placement, with the repair
settings of the clock stage.

============================ ============== ========= ============ ==========
Tree                         Insertion SS   Skew SS   Hold buffers Hold area
============================ ============== ========= ============ ==========
RVT buffers                  257.7 ps       37.5 ps   2,499        5.50%
SLVT buffers                 164.2 ps       37.1 ps   1,526        3.81%
SLVT, port registers early   178.0 ps       39.7 ps   1,102        2.54%
============================ ============== ========= ============ ==========

The last row was taken. A later change put a buffer on every port
(``portback_signoff.rst``), which cut the hold buffers of the clock stage
from 934 to 636, since each port buffer does the work of one of them.
After global route the repair added 218 more, most of them as padding of
ends that met hold narrowly (see ``tools/logs.rst``). The routed
partition holds 854 hold buffers of 71.6 um2, 2.16% of the standard-cell
area of 3,313.9 um2, in both modes, since the shift paths are repaired in
the same run. SLVT cells make up 9.51% of all cells.

4 Open Points
=============

The ``core_clk`` insertion of 174 ps at SS is below the 200 to 250 ps
that the top level's budget was planned around. It leaves the top more
room under its 445 ps for the unscheduled tree, but the top's tree must
be balanced to the routed partition's figures, not to the plan's.

Fast-corner hold ends at +3.9 ps at sign-off. The flow repairs to a
5 ps margin on its own estimates, and extraction takes a little of it
back.
