=================================
Aspidiske-TM Integration Notes
=================================

1 Placement in the Slice
========================

Aspidiske-TM sits in the packet broker slice between the fabric and the MAC
strip. Its south edge faces the fabric and the MAC strip, and carries every
wide interface in their pin order. Its north edge carries the APB, the
resets of the core and APB domains, the scan ports and ``core_clk``, which
enters at the centre of the edge from the chip PLL.

The south edge order from west to east is given below. Each tool port's
pins, with its ``tool_clkp`` and ``tool_rst_np``, lie under its partition.

===== ===================================================================
Order Pins
===== ===================================================================
1     tool port 0: ``tx0_*``, ``tool_clk0``, ``tool_rst_n0``
2     tool port 1: ``tx1_*``, ``tool_clk1``, ``tool_rst_n1``
3     ingress byte lanes 0 to 31 (``ing_data[8i+7:8i]``), then ``ing_valid``,
      ``ing_ready``, ``ing_sop``, ``ing_eop``, ``ing_bytes``, ``ing_queue``,
      ``ing_hash``
4     tool port 2: ``tx2_*``, ``tool_clk2``, ``tool_rst_n2``
5     tool port 3: ``tx3_*``, ``tool_clk3``, ``tool_rst_n3``
===== ===================================================================

2 Clocks and Port Timing
========================

The block's clocks are asynchronous to each other, and every crossing is
inside the block. The port budgets of the ingress, egress and APB
interfaces count from the mean clock arrival at the block's port
registers, not from the clock pin. The neighbour's registers on these
interfaces must therefore be clocked at that same arrival, within the
alignment that sign-off holds (30 ps on ASAP7). The block's ``core_clk``
insertion delay is at most 595 ps to any sink, so that its port registers
can be lined up with the fabric neighbour. The neighbour's register clock
latency at each corner must be agreed before the top-level clock tree is
built. The tree then places the ingress port registers at that latency,
and the budgets stay as they are.

The budgets are listed below.

============ ============ ============== ============== =====================
Interface    Clock        Input delay    Output delay   Driver and load
============ ============ ============== ============== =====================
``ing_*``    core_clk     0 to 400 ps    0 to 450 ps    BUFx4, 10 fF
``txp_*``    tool_clkp    0 to 1,150 ps  0 to 1,000 ps  BUFx4, 10 fF
``apb_p*``   apb_clk      0 to 5 ns      0 to 5 ns      BUFx4, 10 fF
============ ============ ============== ============== =====================

3 Resets
========

All resets are active low, asserted asynchronously and released
synchronously inside the block. They may be asserted in any order and
alone. The handshake outputs (``ing_ready``, ``txp_tvalid``,
``apb_pready``) follow their own reset pin combinationally, so the
neighbour sees them low from the moment the reset asserts.

4 Test
======

In scan test ``scan_mode`` is held at 1 throughout, and ``scan_en`` is 1
during shift. Each clock port is driven at 100 MHz in shift. The chains are
assigned to ``scan_in`` and ``scan_out`` as the interface document lists.

5 Power
=======

The static IR-drop limit of 2% per rail is shared as 1.3% at the top level
and 0.7% inside each partition, because the drops of the two levels add.
The top level's power mesh is on M8 and M9, and the partitions' supply pins
are on M6.
