==============================
Gianfar-DLRX integration notes
==============================

1 Block
=======

``dlrx`` is a hard block for the buffer chip's top level. It is closed flat
on ASAP7 with six SRAM macros inside, and is handed over as the views of
section 2. Its ports and their behaviour are given in the Gianfar-DLRX
interface specification. This note states what the chip level must provide
and what it can rely on.

2 Views
=======

The build writes the views below under ``build/dlrx/handoff`` with
``make handoff``. None of them is committed, because each is rebuilt from the
repository.

============== ========================== ====================================
View           File                       Content
============== ========================== ====================================
GDS            dlrx.gds                   routed layout, cells and macros
                                          merged
LEF            dlrx.lef                   abstract with pins and obstructions
Liberty        dlrx_SS.lib, dlrx_FF.lib   timing views, one session a corner
Netlist        dlrx.v                     final netlist with scan
SPEF           dlrx_SS.spef, dlrx_FF.spef extracted parasitics
SDC            dlrx_func.sdc,             constraints of the two modes
               dlrx_shift.sdc
============== ========================== ====================================

The Liberty views are written without the input driving-cell lines, so that
the chip level applies its own drivers. Each corner's view is written in a
session with that corner alone, since a session with several corners gives
the fast view the slow clock-to-output delays.

3 Clocks and resets
===================

The chip must drive the three clocks and three resets below. The clocks are
asynchronous to each other, and the block synchronizes every crossing
internally.

============ ============== ==================================================
Port         Edge           Requirement
============ ============== ==================================================
clk          south          1.1 GHz core clock
phy_clk      west           800 MHz PHY word clock, from the PHY
ring_clk     north          100 MHz ring clock
rst_n        south          core reset, shared with the scheduler and framer
phy_rst_n    south          PHY reset
ring_rst_n   south          ring reset
============ ============== ==================================================

The scheduler and the framer must be reset by the same ``rst_n``, because the
block gates its strobes toward them with its own reset synchronizer, which
asserts at once. A transfer at the edge where ``rst_n`` falls is therefore
lost on both sides alike.

4 Timing budgets
================

The port budgets below count from the mean clock arrival at the block's
registers, so the chip level must balance its clock to that arrival.

================== ========= ============ =========================
Ports              Clock     Budget       Direction
================== ========= ============ =========================
phy_rx_*           phy_clk   560 ps       input
sch_*              clk       455 ps       input and output
frm_*              clk       365 ps       output
pt_in_*, pt_out_*  clk       320 ps       input, output
ring_in_*,         ring_clk  4 ns         input, output
ring_out_*
scan_*             own chain 30% of the   input, output
                   clock     period
================== ========= ============ =========================

Every input is assumed driven by ``BUFx4_ASAP7_75t_R`` and every output to
load 10 fF. The pass-through bus adds exactly two ``clk`` cycles of latency.

5 Power
=======

The block has one supply pair, VDD and VSS, on the M8 and M9 mesh. The chip's
supply mesh must reach the M9 straps of the block at a pitch of 40 um or
finer, which is what the block's own IR analysis assumes. The block's static
IR drop budget is the whole 2.5% per rail, because it is not split into
partitions. A chip level that adds its own drop must share the budget with
the block.

6 Test
======

The block has 16 scan chains, ``scan_in[15:0]`` to ``scan_out[15:0]``.
Chains 0 to 11 are clocked by ``clk``, 12 to 14 by ``phy_clk`` and 15 by
``ring_clk``. Each chain inverts, because the scan flops have only an
inverting output. During shift ``scan_en`` and ``scan_mode`` are 1 and each
clock runs at 100 MHz. ``scan_mode`` bypasses the reset synchronizers, so the
reset ports control the domains directly in test.

7 Parameters
============

The ring node number is the parameter ``RING_NODE_ID`` (8'h2A by default),
fixed at synthesis. ``CMD_QUEUE_DEPTH`` is 32.
