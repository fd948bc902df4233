=============================
Aspidiske-TM Design Review
=============================

1 Method
========

The plan was read against the requirements alone by readers who had no
part in it. They worked concrete cases through it (area and pin counts
against the floorplan, timing budgets across boundaries and corners, clock
and power plans, and the design's own hazards), recomputed its budgets, and
reported only faults they could show with a failing case. The plan was
fixed before design work started. A second reading of the fixed plan added
cases S1 to S4.

2 Findings
==========

Each finding is listed below with its failing case, its severity, the fix
that was made, and the test or run that covers it. Test names are runs of
the top-level testbench (``+test=NAME``), unit benches under ``tb/unit``,
models under ``model/``, or flow and sign-off runs recorded in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 4 22 8 30 36

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - A one-cell queue is dequeued (link read of X at R1) while an
       enqueue links Y behind X (link write of X at I4). The read returns
       the old entry, Y is lost and a foreign cell is freed twice.
     - High
     - The enqueue's pointer and metadata are forwarded into the next head
       when the dequeued cell is the old tail, emptiness is judged after
       the same-cycle enqueue, and no same-word read and write is relied
       on.
     - Pipeline model (``model/llm_pipeline.m``); ``+test=collisions``;
       ``tb/unit/asp_llm_tb.sv`` sweeps the I4 to R1 offset
   * - 2
     - The write at the end of I3 was checked against the read at R1 of
       the first stage table, not the read on its own edge, so about one
       cycle in seven a write and a read met on one single-port bank.
     - High
     - Every stage ends at a stated edge. The bank read is at the end of
       R3 from a bank-row register, and the write's bank is chosen in I3
       against the R1 registers, which hold the read that shares its edge.
     - ``+test=collisions`` (back-to-back dequeues under full ingress load)
       with a bank-conflict assertion in ``asp_cell_buffer``
   * - 3
     - Per-queue cell counts cannot show where a packet ends, so
       cell-by-cell requests wait about seven cycles per end of packet and
       cap reads near 165 Gb/s.
     - High
     - Whole-packet requests: the port names a queue, the top serves its
       head packet to the end-of-packet flag held at R1, two requests may
       be open, and the top holds the input-buffer credits.
     - ``+test=workload`` (``read_gbps``); ``+test=drr_shaping`` with
       mixed packet lengths
   * - 4
     - At threshold equilibrium about 120 cells are free, and a kept
       9,000-byte packet (282 cells) runs out near cell 185. A cell
       already sent cannot be marked as the end afterwards.
     - High
     - Admission requires free cells of at least the maximum packet length
       plus 256. Only over-length packets are cut, at their own write.
     - Pipeline model (reserve); ``+test=admission``
   * - 5
     - A core reset cuts a frame on the tool port mid-beat, drops
       ``tvalid`` without ``tlast``, and the next frame merges with the
       fragment.
     - High
     - The tool side is outside the core reset, completes the presented
       beat, closes the frame with ``tlast`` and ``tuser``, and waits for
       a pointer realignment handshake.
     - ``+test=core_reset`` with the AXI4-Stream assertions
   * - 6
     - A synchronously reset ready flop still shows 1 on the reset's first
       edge while the stage behind it is cleared, so a transfer completes
       into logic in reset.
     - Medium
     - ``ing_ready``, ``txp_tvalid`` and ``apb_pready`` are gated by their
       raw reset pin.
     - ``+test=core_reset``, ``+test=apb_reset``, ``+test=tool_reset``,
       each with the no-transfer-in-reset assertion
   * - 7
     - A tool reset clears frames already counted as sent, and a cell in
       the input buffer enters the new FIFO without its packet start.
     - Medium
     - Transmit is counted at the tool port's last beat, frames lost to a
       reset are counted as dropped, and the input buffer and gearbox are
       flushed to the next packet start.
     - ``+test=tool_reset`` on every port, with counter and framing checks
   * - 8
     - An early bank clock was assumed, although the read path has slack
       and the I3 write address path to the far pair is the tight one.
     - High
     - The skew schedule is derived from placed timing. No early bank
       offset is assumed, and the bank pairs face their pins to the middle
       band.
     - Placed timing at SS (``runs/top-placement.rst``) and the skew
       schedule with its routed values (``doc/skew_schedule.rst``)
   * - 9
     - One decision stage with lookups, shift, compare and write-back to
       32 lengths and 1,024 flags needs about 990 ps. Moving the flag write
       later without a bypass keeps the second packet of a just-dropped
       flow.
     - High
     - Lookups in I1, the decision and length loop in I2, the flag write
       in I3 with a same-hash bypass into I1 and I2.
     - Placed timing of the admission loop (``runs/``); ``+test=admission``
       (two back-to-back packets of one flow, the first dropped)
   * - 10
     - ``tool_rst_n0`` on the north edge cannot reach partition 0's south
       pin, because the top crosses partitions only on M7.
     - Medium
     - ``tool_clkp`` and ``tool_rst_np`` are on the south edge with tool
       port p.
     - Floorplan check in CI (pin sides); the routed top's routing check
       in its sign-off run (``runs/topback_route.rst``)
   * - 11
     - Scalar scan ports cannot carry one chain per clock domain.
     - Medium
     - ``scan_in`` and ``scan_out`` are vectors with one chain per domain
       at each level.
     - ``make check-scan-aspidiske``: ten chains shifted, one per domain
       at each level, none ending on a synchronizer's first stage
   * - 12
     - A Gray pointer bound of one tool period lets the write pointer step
       twice in the skew window, so a tool edge can sample a code two
       words ahead.
     - Medium
     - Both pointer buses are bounded by one core period (888.8 ps).
     - ``set_max_delay`` checked by sign-off; ``+test=workload`` drives
       bursts that stop at packet ends
   * - 13
     - With 16 requests open, round robin serves the last one about 17
       cycles later, beyond the 8-cycle budget counted from the request.
     - Low
     - The budget is counted from the grant (6 of 8 cycles used), and the
       wait for a grant is bounded separately.
     - ``+test=latency`` (ingress to the first beat of a lone cell, 12
       core cycles to 40 ns); grant to port input is fixed by the RTL
       pipeline and not visible at the ports
   * - S1
     - Cells 2k and 2k+1 of one bank share a link word. One queue's link
       read and another's link write can fall on one edge, and a model
       that returns old data hides it.
     - High
     - One-word write buffer per link and free-list macro, with merging
       and read forwarding. The macro models flag every same-word read and
       write as an error.
     - ``tb/unit/asp_llm_tb.sv`` (forced word sharing);
       ``+test=collisions``; model assertion in every run
   * - S2
     - A port requests a second packet of a queue that holds one packet,
       the request waits for a cell that never comes, and other queues of
       that port stall behind it.
     - High
     - The enqueue notification carries the packet start, and a queue is
       requested only while it has a packet started and not yet
       requested.
     - ``+test=drr_shaping`` (queue A one 3-cell packet, queue B ten
       packets); ``tb/unit/tp_control_tb.sv``
   * - S3
     - ``MAX_CELLS`` is raised during a packet that passed the reserve at
       the old value, truncation follows the new value, and the free
       lists run dry with the tool ports held.
     - High
     - ``MAX_CELLS`` is sampled with the first cell's decision and used
       for that packet's reserve check and truncation.
     - ``+test=admission``; ``tb/unit/asp_ingress_tb.sv``
   * - S4
     - The ingress delays state no clock-latency reference. Counted from
       the clock port, a 445 ps tree leaves ``ing_ready`` no time, and
       from a neighbour at the alignment limit a short path fails hold.
     - Medium
     - The ingress and egress budgets count from the mean clock arrival
       at the port registers (``at_mean_arrival``), which assumes a
       neighbour whose registers sit at the same insertion delay within
       the 595 ps limit. Sign-off holds the port registers within 30 ps of
       that mean.
     - Sign-off timing (port budgets and ``clocks`` port skew) at every
       corner; the arrival per corner is published in the integration
       notes, section 2.1, and held to its window by
       ``make check-targets-aspidiske``

3 Closure Items
===============

The items below were raised after the first whole sign-off of both
levels. Each is listed with its fix and the run or test that judges it.

.. list-table::
   :header-rows: 1
   :widths: 4 26 34 36

   * - #
     - Item
     - Fix
     - Test or run
   * - C1
     - The top's static IR drop read 15.95% against its 1.5% share.
     - Grid sized from the current map: denser M5, M7 and mesh, and
       M5, M6 and M7 straps of their own over the twelve register files.
     - Trials and built grid in ``runs/top-ir-grid.rst``; sign-off
       ``ir`` in the whole run of ``runs/release-1.0.rst``
   * - C2
     - Flat timing missed setup by 11.4 ps inside ``u_port3`` only.
     - The flat check times without the router's delay for inputs that
       switch together, which it assigned by instance name.
     - ``make check-flat``; cause in ``runs/flat-timing.rst``
   * - C3
     - The port budgets had no published clock reference for the fabric
       neighbour.
     - Clock arrival at the port registers per corner, with a window,
       in the integration notes, section 2.1.
     - ``make check-targets-aspidiske`` (``ports/*`` lines, bad case
       ``tests/cases/targets_port_clock.tcl``)
   * - C4
     - The hold-buffer share was reported once, not per corner and mode.
     - The target check reports the share with the worst hold slack of
       each corner and mode at both levels.
     - ``make check-targets-LEVEL`` (``hold_buffer_area/*`` lines, bad
       case ``tests/cases/targets_hold_share.tcl``)
   * - C5
     - Mutants top 90, top 108, port 94 and port 102 survived.
     - The ``tool_release`` run catches top 108. Top 90 and partition 94
       and 102 stay as survivors, with the reason from the RTL why no
       port shows them; 102 is shown at the partition's pins by
       ``tb/unit/tool_port_tb.sv``.
     - Sign-off ``mutants`` in the whole run of ``runs/release-1.0.rst``
       (top 29 of 30 and 19 of 20, partition 29 of 30 and 17 of 20)

4 Release 1.1 ECO Review
========================

Before the ``MIN_FREE`` patch was committed, the requirements, the new
interface text (section 3.4 of the interface document) and the ECO plan
(specification, section 13) went to one reader who had no part in them.
The reader worked the collision, reset, APB bridge crossing and scan cases
through them cycle by cycle, in part with simulations of the bridge and
the patched registers, and reported the findings below. Each is listed
with its fix and the test or run that judges it; ``min_free``,
``registers``, ``core_reset`` and ``apb_reset`` are runs of the patched
top-level bench (``eco/tb.patch``). The ECO configuration, its patch
and the checks named ``aspidiske_eco1`` are built at release 1.1's commit
(``94a1251``). From release 2.0 on the patch is part of ``tb/``.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 30

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - E1
     - The plan left the bench unchanged: release 1.0's ``registers`` run
       expects ``pslverr`` at 0x018 and fails on release 1.1, and no run
       reads ``MIN_FREE``; two hand mutants of the new logic went unseen.
     - High
     - The bench patch moves the unmapped probe to 0x01C and adds the
       ``min_free`` run and ``MIN_FREE`` cases in ``registers`` and
       ``core_reset``, checked against the reference model's lowest count.
     - ``min_free``, ``registers``, ``core_reset``; sign-off ``mutants``
       of ``signoff/aspidiske_eco1.toml`` (the one mutant drawn in the new
       logic, 99, is caught by ``min_free``)
   * - E2
     - The ECO configuration had no ``[frozen]`` table, and the plan's
       steps (fill taken out, 12 new sinks) would break a naive one.
     - High
     - ``[frozen]`` keeps ports, pins, pin order, outline, placement, the
       clock tree and the M8 and M9 layers, with the 12 new flops as the
       tree's only exception; fill is no change to sign-off. Goals bound
       cells added, removed, resized and moved.
     - Sign-off ``frozen`` and ``goals`` of the ECO configuration
       (``runs/eco1.rst``)
   * - E3
     - An APB reset loses the low of a read that the bridge has sent but
       the core side has not yet taken, and a master holding ``psel``
       through the reset gets its read taken twice, the second without
       ``pslverr``; the text named only reads already taken.
     - Medium
     - Interface section 3.4 states both cases (the bridge is frozen).
     - ``min_free``: reads cut by an APB reset during the fill and the
       climb, a read sent but not yet taken when the reset asserts, and
       an access held with ``psel`` through the reset, which must end
       without ``pslverr`` (each next read or the access's own value must
       lie between the ``STATUS`` reads around it)
   * - E4
     - The edit lengthens release 1.0 paths (into ``reg_rdata[11:0]`` and
       ``reg_err``), loads ``free_count`` and three clock leaves, while
       the plan repaired only new paths.
     - Medium
     - The ECO's timing stage reports every endpoint the edit made or
       changed; no whole-design repair runs, since on the first trial it
       resized cells of the start; the clock target check holds the five
       scheduled offsets.
     - ``build/aspidiske_eco1/final/endpoints.rpt`` (least setup +36.8 ps
       at SS, on ``reg_rdata[10]``); sign-off ``slack`` and ``clocks``;
       ``make check-targets-aspidiske_eco1``
   * - E5
     - A pulse on ``apb_rst_n`` between two ``apb_clk`` edges while
       ``apb_pready`` is high lets the access complete with its data.
     - Low
     - Interface section 3.4 states it and asks for a reset of at least
       one ``apb_clk`` period.
     - ``min_free``: a pulse 2.5 to 6.5 ns after the edge that raised
       ``apb_pready`` must let the read end on the next edge with the
       model's value
   * - E6
     - With ``scan_mode`` high a core reset leaves ``MIN_FREE`` as shifted.
     - Low
     - Interface section 3.4 says so.
     - ``make check-scan-aspidiske_eco1`` shifts the chain through the new
       flops; the reset behaviour is that of every register on the
       synchronized core reset
   * - E7
     - Wording: "at once" for a synchronous reset, "no low is lost" next
       to a case that loses one, and a rate section that does not exist.
     - Low
     - Interface section 3.4 reworded.
     - None needed beyond the runs above

5 Release 2.0 Power Review
==========================

Release 2.0 puts a clock gate in front of every SRAM clock pin and on the
ingress data and bank address registers, and folds ``MIN_FREE`` into the
RTL and the bench. The change plan (implementation plan, section 9) had
one review before the change. Its findings are listed below with their
fixes and the test or run that judges each. The checks and runs are
described in the verification plan, section 10.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 30

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - P1
     - The lock held release 1.0's top-level bench. Left as locked, its
       ``registers`` run expects ``pslverr`` at 0x018 and fails on the
       folded ``asp_regs`` at both levels. With release 1.1's bench patch
       folded in, ``lock`` fails instead. The register unit bench also
       expects an error at 0x018 and had never run on release 1.1's RTL.
     - High
     - The lock holds release 1.1's patched top-level bench and reference
       model. The register unit bench leaves the lock, moves its unmapped
       probe to 0x01C and reads ``MIN_FREE``. Release 1.1 is rebuilt from
       its own commit, where its sign-off record stands.
     - Sign-off ``lock`` (LOCK PASS, 15 files) and ``bench`` at both
       levels on the folded RTL (``5dbe458``); ``make unit-benches``
   * - P2
     - Release 1.1's clock scripts undo a gate in front of a memory. The
       top's script stops at any memory clock pin driven through a gate.
       The partition's script moves every macro clock pin back onto an
       ungated leaf after the tree is built, which leaves the FIFO's gates
       driving nothing and the partition at 8.58 mW, and no check notices.
     - High
     - Both scripts take the gate's clock pin off the tree instead of the
       macro's, and build the memory's branch from the tree to the gate,
       with the skew buffers after it. The target check fails when an
       SRAM clock pin is not driven through a gate.
     - ``make check-targets-LEVEL`` (``memory_clock_gates``) with the bad
       case ``tests/cases/targets_memory_ungated.tcl``; sign-off ``power``
       at both levels against the goals of 150 mW and 7.5 mW
   * - P3
     - A link macro's read data selects the next read's bank
       (``read_here = rd_valid && rd_ptr.bank == b``). A read clock gated
       on ``read_here`` puts the gate inside the pointer chase. Both ends
       of the chase are in the links group, so no offset helps, and the
       gate's lead of 30 to 50 ps and its enable setup come out of the
       chase's slack.
     - Medium
     - The link read gates take the dequeue grant's valid bit unless the
       placed enable slack shows that ``read_here`` closes. The trial kept
       51.0 ps at SS with ``read_here``, so each link read clock is gated
       on its own macro's read enable (``5a6bd51``).
     - Enable slack of each gate group on the placed top, with the grant
       and with ``read_here`` (``runs/release-2.0-trials.rst``, section 4,
       ``make gate-enables-aspidiske``); sign-off ``slack`` at SS
   * - P4
     - ``ing_ready`` is gated by ``core_rst_n`` at the pin. A gate on the
       accepted transfer (``ing_valid && ing_ready``) would be a new
       destination of the raw reset, missing from the crossing list, and
       a reset edge in the gate's open phase could clip the clock of 256
       flops.
     - Low
     - ``i0_data`` is gated on ``ing_valid`` alone. It is read only under
       ``i0_valid``, so a load without ready is harmless.
     - Sign-off ``crossings`` at the top
   * - P5
     - The target check printed the gated-flop share only as a note, so a
       build that left the 768 ingress data flops ungated would pass. The
       plan's premise about the workload was also wrong. Its sustained
       phase offers a cell on about a third of the cycles, so the ingress
       gating does lower the workload's figure.
     - Low
     - The target check bounds the gated flops: at least 6,682 at the
       top (release 1.1's 5,850 and the 832 newly gated) and 3,980 in the
       partition. The plan's premise is corrected.
     - ``make check-targets-LEVEL`` (``clock_gating``) with the bad case
       ``tests/cases/targets_gated_floor.tcl``

6 Release 2.1 Hold-Buffer Review
================================

Release 2.1 recovers the top's hold-buffer area at its causes on a new
implementation of both levels, with release 2.0's RTL, constraints and
benches. The change plan (implementation plan, section 10) had one review
before the change. Its findings are listed below with their fixes and the
test or run that judges each. The checks are described in the
verification plan, section 11, and the runs in ``runs/release-2.1.rst``.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 30

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - H1
     - The target check's timing session counted a ``hold*`` cell only
       when its master started with ``BUF``. A delay cell placed by the
       repair went on the odd list, so ``hold_buffer_names`` failed in
       both modes, and the share left those cells out while the database
       session counted them by name, so the two sessions gave different
       shares.
     - High
     - Both sessions call one procedure, which counts a named cell when
       its Liberty cell is a buffer by function (the timer's
       ``is_buffer``), and print the same share with the count of delay
       cells among the hold cells.
     - ``make check-targets-LEVEL`` with the bad cases
       ``tests/cases/targets_hold_delay_cells.tcl`` (886 delay cells
       counted, 2.71% against the 2.6% goal) and
       ``tests/cases/targets_hold_names.tcl``
   * - H2
     - The 6.0% goal rested on a build of another outline, and the run
       record gave the same 2,780 buffers to two trials.
     - Medium
     - The buffers of release 2.0 were counted by stage, endpoint and
       sink group before any change, and the grant-gated trial was
       rebuilt from its commit: its global-route stage added 2,753 hold
       buffers, and the other trial's figure is withdrawn. The goal
       stands in the target check beside the limit.
     - Hold-buffer split (``make hold-split-LEVEL``,
       ``runs/release-2.1.rst``, section 1); ``hold_buffer_goal`` with the
       bad case ``tests/cases/targets_hold_goal.tcl``
   * - H3
     - A +5 ps hold floor with the 5 ps repair margin and a 2.0%
       partition cap cannot both hold, since partition hold at FF read
       +2.2 to +6.0 ps in the trials.
     - Medium
     - The partition's cap is release 1.1's 2.6%, the floors are +5 ps
       at the top and +4.5 ps in the partition, and the repair margin
       stays at 5 ps.
     - Sign-off ``goals`` on ``hold_slack_func_FF_ns`` and
       ``hold_slack_shift_FF_ns`` in both whole runs; ``hold_floor`` in
       the target check with the bad case
       ``tests/cases/targets_hold_floor.tcl``
   * - H4
     - A partition pin within 5 ps at placement stayed on a shared leaf,
       whose buffer also clocks top registers, and one inserted cell adds
       at least 16 ps, so a trim could not land a partition found 5 to
       11 ps off once routed.
     - Medium
     - Every partition pin gets a buffer of its own, fed by a tap buffer
       on a tree net, and the trim stage resizes only that buffer for a
       partition, in three passes on the routed and extracted top, with
       hold timed again and repaired after each. A partition left outside
       5 ps is a pending row.
     - Trim stage reports (``build/aspidiske/trim/trim-N.rpt``); skew
       schedule document; offsets in the target check
   * - H5
     - The premise on ``tool_clk`` skew was wrong: the FIFO read gate
       already drives its macro through a buffer, and no record said
       which sinks bound the 47.4 ps.
     - Low
     - The target check names the earliest and latest sink of each
       clock. The latest was the FIFO macro's ``rclk`` pin, 51.5 ps after
       the mean register arrival from the tree's root net, so the read
       gate may now take the ``tool_clk`` port's own net and its drive
       buffer is sized.
     - ``NOTE tool_clk/sinks`` in ``make check-targets-tool_port``;
       ``tool_clk`` skew in the target check and the skew schedule
       document

7 Release 3.0 Speed-Grade Review
================================

Release 3.0 closes the same layouts at 1.2 GHz and signs them off at both
grades. The change plan (implementation plan, section 11) had one review
before it was issued. Its findings are listed below with their fixes and
the test or run that judges each. The runs are in
``runs/release-3.0.rst``.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 30

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S1
     - An early clock for the ingress port registers gains nothing,
       because the port budgets count from the mean arrival at those
       registers, and any shift above about 14 ps takes them out of the
       integration notes' arrival windows and loses hold from I0 to I1.
     - High
     - No ingress group. The port registers keep their clock and
       windows, and ``ing_ready`` is budgeted from the mean arrival.
     - Own target check ``ports/*`` windows on the release layout;
       ``slack`` of ``aspidiske`` and ``aspidiske_1200``
   * - S2
     - The pointer chase ends at the link clock gates, timed 65 to 90 ps
       before the macros' pins, and offsets cannot help inside one group.
       Gating the link reads on the grant costs about 5.9 mW and fails
       both power goals.
     - Medium
     - The gate enables were a class of the first measurement: on
       release 2.1's routed top at 833.3 ps the read gates kept +71.1 ps
       and the write gates failed by 2.8 ps, the half-buffer gates by
       1.7 ps. The write and half-buffer gates now open on the write
       (specification, section 3.4). The read gates stay on
       ``read_here``, which the locked unit benches also require of the
       link store.
     - ``make slack-split-aspidiske`` before and after; unit benches
       ``asp_macro_clock_tb`` and ``asp_llm_tb``; ``slack`` and
       ``power`` of all four configurations
   * - S3
     - The shaper rates are in bytes per core cycle, so the faster part
       shapes 6.7% fast, and the locked bench cannot see it.
     - Medium
     - The register stays. The interface document gives the conversion
       to Gb/s for each grade, and the integration notes list it among
       the differences between the grades.
     - Interface document, section 3.3; integration notes, section 9
       (documents, read, not tested)
   * - S4
     - Re-deriving the offsets at 833.3 ps recovers nothing, since a
       uniform loss leaves each balance point.
     - Low
     - The schedule moved only the free lists (+50 to +60 ps), where the
       measured paths into them were the worst class and the paths out
       kept 62.5 ps. No group was added.
     - Skew schedule document, derivation at 833.3 ps; own target check
       ``offset/*`` within 15 ps
   * - S5
     - The 1.2 GHz top power goal scaled part of the macros' fixed power.
     - Low
     - The goal is 64 mW fixed plus the rest of the 1.125 GHz goal times
       1.2/1.125: 106.6 mW at the top and 6.42 mW in the partition.
     - ``power`` and ``goals`` of ``aspidiske_1200`` and
       ``tool_port_1200``
