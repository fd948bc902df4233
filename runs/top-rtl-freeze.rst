=================================
Top-Level Rebuild at RTL Freeze
=================================

1 Cause
=======

The first whole sign-off of the top could not measure power or IR drop,
because the workload failed on the final netlist: a packet of queue 16
(tool port 2) was kept and never sent. The testbench's four-state runs
showed the same on the RTL. The dequeue arbiter indexed its rotating
search with ``PORT_W'(int'(priority_port) + i)``, and the size cast kept
the sign of the ``int`` sum, so ports 2 and 3 were read at indexes -2 and
-1 and never granted. Verilator took the bits and passed, while synthesis
took the signed reading, which is why the netlist and the RTL proved
equal and the workload still failed on the netlist.

2 Fix and Run
=============

The sum is cast to unsigned before the size cast (commit ``2c8cf02``),
and the RTL is frozen from there. The top was rebuilt from synthesis to
GDS with ``make final-aspidiske THREADS=8`` on the same partition views,
in about six minutes. The figures of the flow are listed below, SS for
setup and FF for hold.

================================ ============== ==============
Figure                           First routing  Rebuild
================================ ============== ==============
Cells after synthesis            28,836         28,975
Setup WNS at SS (flow)           -15.9 ps       +9.7 ps
Hold WNS at FF (flow)            +9.3 ps        +8.3 ps
Router markers                   0              0
Hold buffers                     7.5%           6.8%
SLVT                             14.0%          14.9%
Utilization                      52.9%          52.9%
================================ ============== ==============

3 Not Run
=========

The DRC check of the top did not finish in this session. The sign-off
checks that were run on the rebuild are given in the top-level sign-off
record and in ``signoff/pending``.
