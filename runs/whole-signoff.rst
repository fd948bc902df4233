=====================================
Whole Sign-Off of Both Levels
=====================================

1 Runs
======

Both levels were signed off whole on the layouts of the second rebuild
on the resized partition (``runs/resize-rebuild.rst``), at commit
``5e13c5d``, each with the configuration's own command and the default
folder, the partition first:

::

    signoff run signoff/tool_port.toml -j 5
    signoff run signoff/aspidiske.toml -j 8 --record

The partition's run took 37 minutes and the top's 2 hours 11 minutes
(7,879 s to the routing check, the last to print). The figures below are
the command's own lines. The reports are not committed; the top's stays
under ``build/signoff``, and the partition's folder was emptied later by
an interrupted start of ``make signoff``, so the partition's figures
below are those that its run printed and wrote to ``runs/signoff.csv``.

2 tool_port
===========

::

    SIGNOFF PASS tool_port: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults
    PASS  slack        42 of 42 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  record       18 of 18 items passed

================================ =============================================
Figure                           Value, as printed
================================ =============================================
Setup, func, SS                  +39.4 ps, ``u_control.u_port_shaper.level``
Hold, worst of both modes at FF  +4.6 ps
IR drop, VDD and VSS             0.323% and 0.304% (at most 0.7%)
Power, workload at TT            8.58 mW
``core_clk`` port skew, SS       27.6 ps (at most 44.4 ps)
Die, core and cell area          6,987, 6,262.9 and 3,337.8 um2
================================ =============================================

An earlier whole run of the same layout, at ``116fbb0`` with
``--record``, passed 27 checks and failed ``record`` only because its
pending row was still listed; the row was removed, and the figures that
run wrote are those in ``runs/signoff.csv``.

3 aspidiske
===========

::

    SIGNOFF FAIL aspidiske (not signed off): 28 passed; failed: ir;
    not applicable: frozen, antenna, rebuilt, faults, record
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 15.951 % (at most 1.3), 112 mV at
            u_llm.u_free_lists.g_macro[3].u_free_ram.u_macro (298.156, 96)
            fail drop/VSS: 14.887 % (at most 1.3), 104 mV at
            u_llm.u_free_lists.g_macro[2].u_free_ram.u_macro (271.75, 96)
    PASS  drc          3 of 3 items passed
            note: the deck ran on 238 of the die's 1188 windows
    PASS  slack        42 of 42 items passed
    PASS  levels       1 of 1 items passed
            tool_port build/signoff/tool_port/report.json says PASS

================================ ===================================================
Figure                           Value, as printed
================================ ===================================================
Setup, func, SS                  +27.2 ps, link bank 4 ``rdata_out`` to link bank 5
                                 ``wen_in`` (typical-only macro views: estimate)
Hold, func and shift, FF         +10.8 ps, ``u_llm.release_ptr`` to free-list macro 0
                                 ``wdata_in``
``core_clk`` port skew, SS       16.7 ps (at most 44.4 ps), 282 port registers
Clock slew, TT                   31.6 ps (at most 60 ps)
Power, workload at TT            207.8 mW
Cells                            28,971 after synthesis, buffers and ties aside
Die and core area                116,332 and 113,098 um2
================================ ===================================================

``record`` printed N/A because the run wrote its figures with
``--record``; a run without it compares them.

4 IR Drop
=========

This is the first IR figure of the top: the earlier whole runs stopped
before it or could not measure power. The drop map of the run's
``ir/VDD.voltage.csv``, read as the worst drop in 50 x 25 um tiles, is
1.1 to 2.4% in the north band, 3 to 16% in the centre band between
x = 150 and 350 um, and 0.3 to 1.9% over the partitions. The current
file shows where it goes: the centre band's current reaches the M5 and
M6 straps through a few M6 to M7 connections, up to 8.7 mA on one, and
through M5 to M6 connections of up to 6.0 mA beside the link and
free-list macros, whose supply the IR check takes at one node each
(1.5 mA). The mesh itself is short too, since the north band, far from
the macros, already reads 2.4%.

The grid has M5 and M6 straps at 10.8 um, M7 straps at 21.6 um and the
M8 and M9 mesh at 43.2 um, 1.6 um wide, with the memories' own M5
straps at 5.4 um.

5 Grid Trials
=============

To size the next grid, the sign-off's own IR session (its generated
``ir/VDD.tcl``, with the same cell powers, layer resistances and M9
sources) was run again with OpenROAD on the routed database, after
``pdngen -ripup`` and the project's grid script at trial pitches. The
signal wires were left in place, so shorts with the new straps are not
judged: these are estimates of the drop alone, not layouts. The first
trial, at the committed pitches, reproduced the run's 112 mV, which is
the check on the method.

========================================================== ============== ==============
Grid (M5/M6, M7, M8/M9 mesh, memory M5 straps; um)         Worst drop     North band
========================================================== ============== ==============
10.8, 21.6, 43.2, 5.4 (committed)                          112 mV, 16.0%  up to 2.4%
5.4, 10.8, 21.6, 5.4                                       39.1 mV, 5.6%  up to 0.8%
5.4, 10.8, 21.6, 1.08                                      23.3 mV, 3.3%  up to 0.7%
5.4, 5.4, 21.6, 2.16                                       18.6 mV, 2.7%  up to 0.6%
2.7, 5.4, 21.6, 2.16                                       14.3 mV, 2.0%  up to 0.5%
========================================================== ============== ==============

The north band is y = 150 um and above, in 50 x 25 um tiles. The
trials that change the memory straps' pitch also start them at 0.3 um
in place of 1.0 um. The denser mesh and M7 bring every band but the
centre under the 1.3% limit. What stays is the centre band between the
link and free-list macros: the free-list macros themselves (1.7 to 2.0% in the last trial)
and the short row segments between them (1.6%, at y = 103.4 um), whose
rails reach the M5 straps through single-cut via stacks. None of the
trials meets the limit, and none was built; the last one gives a
quarter of M6 to the grid. The next step is a grid dense over the
centre band alone (a region of its own in the grid script, with its
own M5, M6 and M7 pitches, and more straps over the free-list macros),
built through the flow, checked for routing and DRC, and judged by a
whole run.

