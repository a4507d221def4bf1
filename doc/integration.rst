==============================
Gianfar-DLRX integration notes
==============================

1 Block
=======

``dlrx`` is a hard block for the buffer chip's top level. It is closed flat
on ASAP7 with six SRAM macros inside, in a die of 221.40 x 111.78 um, and is
handed over as the views of section 2. Its ports and their behaviour are
given in the Gianfar-DLRX interface specification. This note states what the
chip level must provide and what it can rely on. Every figure below is from
run 17, the candidate layout of release 1.1, unless another run is named.

2 Views
=======

2.1 Files
---------

The build writes the views below under ``build/dlrx/handoff`` with
``make handoff``. None of them is committed, because each is rebuilt from the
repository.

============== ========================== ====================================
View           File                       Content
============== ========================== ====================================
GDS            dlrx.gds                   routed layout, cells merged, SRAMs
                                          as empty cells
LEF            dlrx.lef                   abstract with pins and obstructions
Liberty        dlrx_SS.lib, dlrx_FF.lib   timing views, one session a corner
Netlist        dlrx.v                     final netlist with scan
SPEF           dlrx_SS.spef, dlrx_FF.spef extracted parasitics
SDC            dlrx_func_SS.sdc,          constraints of the two modes, one
               dlrx_func_TT.sdc,          file a corner, reading no other
               dlrx_func_FF.sdc,          file, section 2.4
               dlrx_shift_SS.sdc,
               dlrx_shift_TT.sdc,
               dlrx_shift_FF.sdc
Timing         timing/MODE_CORNER/        derated setup at SS and hold at SS
                                          and FF, section 4.2
Clock trunks   clock_trunks.rpt           trunk wire by layer and clock
                                          transitions, section 3.2
Spare cells    dlrx_spares.txt            name, master, region and lower-left
                                          corner of every spare cell and tie,
                                          section 10
============== ========================== ====================================

2.2 Checks of the views
-----------------------

``make handoff-check`` checks every view of the final database, and
``make handoff-check-selftest`` plants one fault in a copy of each view and
must see every check fail. The checks and their results are listed below.

======================= =========================================================
Check                   Result
======================= =========================================================
ports                   the LEF, the netlist and both Liberty views have exactly
                        the 1,423 port bits of the interface specification
pin edges               every LEF pin is on the edge and layer of section 7
Liberty corners         SS is 0.63 V and 100 C, FF 0.77 V and 0 C, and none of
                        the 1,604 clock-to-output tables is alike in the two
Liberty clocks          arcs related to every clock (``clk`` 2,043,
                        ``phy_clk`` 529, ``ring_clk`` 268)
arcs against sign-off   the worst input and output of each clock against the
                        sign-off's port timing: SS -46.9 to -2.8 ps, FF -20.1
                        to -2.5 ps (section 2.3)
SPEF                    all 48,954 nets with a driver and a load, in both files
scan                    11,362 scan flops, all on the 16 chains of section 6
GDS                     the six SRAM cells are empty, and each instance stands
                        where the DEF places it
SDC                     both modes at SS, TT and FF, with the seven derate
                        lines and the uncertainties, and each command as in the
                        constraints, with the reference pins resolved
SDC standalone          no SDC view reads a file or names an absolute path
SDC references          each of the 30 port delays of a view names its clock,
                        and its reference pin is the clock pin of a flip-flop
                        of ``dlrx.v``
spares                  every spare and tie of ``dlrx_spares.txt`` stands in
                        the final DEF with its master and place, and the list
                        holds every spare of ``dlrx.v`` (from release 1.3)
======================= =========================================================

From release 1.3 the netlist also holds the spare flops of section 10, which
are on no chain. The scan check counts them apart.

2.3 Limits of the views
-----------------------

The Liberty views are written from the extracted layout without the derates
of the constraints, because the timing-model writer does not apply them. Their
port arcs are therefore faster than the sign-off's derated port timing, by up
to 46.9 ps at SS and 20.1 ps at FF, in both cases on the clock-to-output arc of
``ring_out_valid``. The chip level must derate the block's
arcs as it derates its own cells, or time the block's ports against the
budgets of section 4, which the sign-off meets with the derates.

ASAP7 has one set of extraction rules, so the SS and FF SPEF files are the
same extraction, as in the sign-off.

The kit gives the SRAMs no layout, so the GDS holds each as an empty cell of
its name. Their layout comes from the memory provider and is merged at the
chip level. The instances stand as below, lower-left corners in the block's
coordinates.

============================= =============== ====== ========== ==========
Instance                      Macro           Orient x (um)     y (um)
============================= =============== ====== ========== ==========
u_wdata.u_sram_0.u_macro      fakeram_256x128 MY     48.33      15.12
u_wdata.u_sram_1.u_macro      fakeram_256x128 R0     85.52      15.12
u_wdata.u_sram_2.u_macro      fakeram_256x128 MY     104.23     15.12
u_wdata.u_sram_3.u_macro      fakeram_256x128 R0     141.42     15.12
u_stage.u_sram_1.u_macro      fakeram_256x64  MY     160.14     15.12
u_stage.u_sram_0.u_macro      fakeram_256x64  MY     160.14     58.32
============================= =============== ====== ========== ==========

The SRAMs have a typical view only. Their timing at SS and FF is that view
with the derates of the constraints (1.166 late, 0.900 early), and their
power is that view plus the figures of the specification, so every timing
and power figure that rests on them is an estimate.

2.4 Constraints
---------------

The SDC views are the constraints that the sign-off reads
(``constraints/dlrx_func.sdc`` and ``constraints/dlrx_shift.sdc``), command
for command, with one change. The constraints count the port budgets of
section 4.1 from the mean clock arrival at the block's registers. They get it
from the sign-off installation's helper script, which finds on the routed
layout the register whose clock arrival lies nearest the mean and returns its
clock pin as the reference pin of the port delays. ``make handoff`` reads the
constraints with the helper on the final database and writes them out with
that pin in every ``set_input_delay`` and ``set_output_delay``
(``-clock clk -reference_pin [get_pins {...}]``). The views therefore read no
file and need no procedure of the sign-off installation. A comment table above
the port delays names each clock's register and the mean arrival.

The sign-off times each corner in a session of its own, and the nearest
register is not the same at every corner, so each mode has a view for each
corner. The chip level must read the view of the corner that it times. Both
modes find the same registers, which are given below for run 17.

========= ====== ============ =======================================================
Clock     Corner Mean arrival Reference pin
                 (ps)
========= ====== ============ =======================================================
clk       SS     205.3        ``u_wr_queue.g_entry[7].data_q[86]$_DFF_P_/CLK``
clk       TT     158.0        ``u_rd_queue.g_entry[0].data_q[2]$_DFF_P_/CLK``
clk       FF     133.2        ``u_regs.counter[25]$_DFF_P_/CLK``
phy_clk   SS     115.8        ``u_phy_fifo.g_entry[6].entry[127]$_DFF_P_/CLK``
phy_clk   TT     87.2         ``u_phy_fifo.g_entry[0].entry[226]$_DFF_P_/CLK``
phy_clk   FF     72.0         ``u_phy_fifo.g_entry[7].entry[5]$_DFF_P_/CLK``
ring_clk  SS     82.0         ``u_ring.ring_out_data[43]$_DFF_P_/CLK``
ring_clk  TT     62.1         ``u_ring.ring_out_data[35]$_DFF_P_/CLK``
ring_clk  FF     51.9         ``u_ring.ring_out_data[63]$_DFF_P_/CLK``
========= ====== ============ =======================================================

At SS the 9,188 flops of ``clk`` arrive within 25.7 ps of each other, so many
lie close to the mean and the choice among them hangs on small differences of
extraction and timer. The sign-off, with its own extraction and timer, chose
other registers for every clock at every corner (for ``clk`` at SS,
``u_rd_queue.g_entry[11].data_q[22]$_DFF_P_/CLK``). Its mean arrivals lie
within 0.9 ps of those of the views, so the budgets of the views and of the
sign-off agree to about 1 ps. A register chosen at one corner need not lie near
the mean at another, which is why the views are not shared between corners.

The reference register and the mean arrival belong to this layout. A new
layout of the block, including an ECO on the clock tree, moves the mean and can
choose another register or rename this one, while the constraints and the
budgets of section 4.1 stay as they are. In release 1.1 the clock gates moved
to their registers and the ``clk`` pin moved (section 3.1), and the mean
``clk`` arrival at SS fell from 262.2 ps to 205.3 ps. ``make handoff`` writes
the views again whenever the final database, the constraints or the helper
change, and the chip level must take them together with the netlist and SPEF
of the same layout.

3 Clocks and resets
===================

3.1 Ports
---------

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

The ``clk`` pin is centred at x = 120.97 um on the south edge, just east of
the last ``pt_in_*`` pin (x = 120.88 um). In release 1.0 it stood near the
east end of the die, at x = 200.17 um, so a chip level laid out for release
1.0 must move its core clock route.

The scheduler and the framer must be reset by the same ``rst_n``, because the
block gates its strobes toward them with its own reset synchronizer, which
asserts at once. A transfer at the edge where ``rst_n`` falls is therefore
lost on both sides alike. After a core reset the link recovers with the
host's first restart replay flit that arrives after the 512-cycle guard, so
every core reset costs the host at least one of its timeouts (interface
specification, section 6.2).

The ring master must send its first packet after a ring reset at the third
``ring_clk`` edge after ``ring_rst_n`` rises or later, because packets at the
first two edges are dropped (interface specification, section 6.4).

3.2 Clock trunks
----------------

Every clock trunk, from the root to the last buffer level before the gates
and flops, is on M6 and M7 apart from pin access. ``make clock-report``
writes the report. Its summary is below.

========= ===== ========== ========== ========= ===================================
Clock     Nets  M6 (um)    M7 (um)    On M6/M7  Worst trunk transition SS, TT, FF
                                                (ps)
========= ===== ========== ========== ========= ===================================
clk       260   6,044.5    4,318.0    100%      35.9, 30.1, 28.9
phy_clk   31    522.7      743.9      100%      32.3, 23.9, 20.3
ring_clk  5     36.4       28.8       100%      27.7, 18.6, 14.1
========= ===== ========== ========== ========= ===================================

The report also gives the clock insertion at SS, over the flops of each clock.
The mean is taken midway between the early and the late arrival, as the port
budgets of section 4.1 take it, and the latest arrival is the late one.

========= ====== ========== ============
Clock     Flops  Mean (ps)  Latest (ps)
========= ====== ========== ============
clk       9,188  205.3      244.4
phy_clk   2,070  115.8      134.2
ring_clk  116    82.0       93.7
========= ====== ========== ============

4 Timing
========

4.1 Budgets
-----------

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

4.2 Derated timing at both corners
----------------------------------

``make handoff`` times each mode at each corner in a session of its own, on
the hand-off SPEF and the SDC view of that mode and corner, with the derates
and uncertainties of the constraints. Every slack is the same as with the
helper in the session. The worst slack of each clock is below, in ps. TNS is 0
throughout. The sign-off's own extraction gives a worst setup slack of
+59.9 ps at SS and worst hold slacks of +27.2 ps at SS and +4.1 ps at FF.

========= ================ ================ ============ ============
Clock     Setup SS, func   Setup SS, shift  Hold SS      Hold FF
========= ================ ================ ============ ============
clk       +50.9            +6,283.8         +28.3        +4.0
phy_clk   +350.3           +6,397.8         +29.3        +4.5
ring_clk  +5,251.7         +6,248.8         +31.5        +6.4
========= ================ ================ ============ ============

The worst port of each interface at SS, in func mode, has the slack below
against its budget.

=========== ======== =========== ===================
Ports       Clock    Slack (ps)  Worst port
=========== ======== =========== ===================
phy_rx_*    phy_clk  +350.3      phy_rx_valid
sch_* in    clk      +60.6       sch_wd_ready
sch_* out   clk      +90.0       sch_wd_valid
frm_*       clk      +98.8       frm_replay_seq[2]
pt_in_*     clk      +271.2      pt_in_data[22]
pt_out_*    clk      +211.2      pt_out_data[237]
ring_in_*   ring_clk +5,361.6    ring_in_data[45]
ring_out_*  ring_clk +5,251.7    ring_out_valid
=========== ======== =========== ===================

5 Power and supply
==================

5.1 Supply
----------

The block has one supply pair, VDD and VSS. Its M9 straps are 2 um wide and
run the full core height, VDD and VSS in turn every 3 um, and they are the
block's supply pins. Below them, M8 straps of the same width and pitch run
west to east, M5 straps 0.12 um wide every 5.4 um, and the M1 and M2 rails of
the cell rows. M6 and M7 hold only the via stacks from M5 to M8.

The power of the workload run is 52.8 mW, 39.6 mW of it in the SRAMs.

5.2 Feed points and static drop
-------------------------------

The chip must feed the block through bumps on the M9 straps, each bump on a
strap of its own rail, at a pitch of 40 um or finer in both directions. Any
alignment of such a bump grid to the block is allowed, because every place on
the block is within 3 um of an M9 strap of each rail, and every M9 strap is
within 3 um of an M8 strap of its rail.

The drop is judged with a VDD bump every 40 um each way and a VSS bump 10 um
east of each, each bump on the nearest M9 strap of its rail. With the grid as
in the sign-off configuration the drop is 1.07% on VDD and 1.17% on VSS. The
table below gives it with the bump grid moved, from the sign-off command's
``ir`` check on copies of the configuration (``make feed-offset``). The
shifts in y put the bumps of one rail or the other halfway between its M8
straps, with three rows of bumps on the block or two. The static drop budget
is 2.5% per rail, all of it the block's, because the block is not split into
partitions. A chip level that adds its own drop must share the budget.

======== ======== ======== ======== ======================================
Shift x  Shift y  VDD      VSS      Worst place
(um)     (um)
======== ======== ======== ======== ======================================
0        0        1.07%    1.17%    ``u_stage.u_sram_1``
0        0.89     1.10%    1.09%    ``u_stage.u_sram_1``
0        3.89     1.05%    1.29%    ``u_stage.u_sram_0``
0        21.89    1.21%    1.31%    SRAM clock buffer, channel A
0        24.89    1.17%    1.33%    ``u_stage.u_sram_1``
10       3.89     1.17%    1.27%    SRAM clock buffer, channel A
10       24.89    1.23%    1.29%    SRAM clock buffer, channel A
20       0.89     1.16%    1.04%    SRAM clock buffer, channel A
20       3.89     1.13%    1.29%    SRAM clock buffer, channel A
20       21.89    1.28%    1.33%    SRAM clock buffer, channel A
20       24.89    1.19%    1.29%    SRAM clock buffer, channel A
30       3.89     1.04%    1.30%    SRAM clock buffer, channel A
30       21.89    1.22%    1.30%    SRAM clock buffer, channel A
======== ======== ======== ======== ======================================

The table is of run 17, whose layout release 1.1 (run 18) rebuilt unchanged,
and its first row is the drop at the sign-off's grid. The worst alignment
reads 1.3346% on VSS (9.34 mV at ``u_stage.u_sram_1``), where release 1.0's
layout read 9.32 mV at the same shift.

6 Test
======

The block has 16 scan chains, ``scan_in[15:0]`` to ``scan_out[15:0]``, with
``scan_en`` and ``scan_mode`` as their controls. During shift ``scan_en`` and
``scan_mode`` are 1 and each clock runs at 100 MHz. The scan flops have only
an inverting output, so a chain with an odd number of flops inverts its
stream. ``scan_mode`` bypasses the reset synchronizers, so the reset ports
control the domains directly in test. The chains are listed below.

========= ========== =============== ========
Chains    Clock      Flops a chain   Inverts
========= ========== =============== ========
0 to 11   clk        765             yes
12, 13    phy_clk    689             yes
14        phy_clk    690             no
15        ring_clk   114             no
========= ========== =============== ========

7 Pins
======

Pins stand on M4 on the west and east edges and on M5 on the north and south
edges, as below.

====== ===== ====== ====================================================
Edge   Layer Pins   Ports
====== ===== ====== ====================================================
west   M4    258    ``phy_rx_*``, ``phy_clk``
east   M4    431    ``sch_*``
north  M5    424    ``frm_*``, ``pt_out_*``, ``ring_*``, ``ring_clk``
south  M5    310    ``pt_in_*``, ``scan_*``, ``clk``, the resets
====== ===== ====== ====================================================

8 Parameters
============

The ring node number is the parameter ``RING_NODE_ID`` (8'h2A by default),
fixed at synthesis. ``CMD_QUEUE_DEPTH`` is 32.

9 Release 1.2 (dlrx-eco1)
=========================

9.1 What changes for the chip
-----------------------------

Release 1.2 adds the register ERROR_SUMMARY and STATUS bit 2 (interface
specification, section 5.1). No port, latency, flit rate or other register
changes. The layout is release 1.1's routed database with an ECO applied
(level ``dlrx-eco1``): no cell of release 1.1 moved or changed its size, and
the new cells stand in sites that were free or held fill. The LEF of release
1.2 is byte for byte that of release 1.1 (checked by ``make eco1-lef-check``),
so the chip's floorplan, pin access and blockages stay as they are.

``make eco1-handoff`` wrote the views of section 2.1 for release 1.2 under
``build/dlrx-eco1/handoff``. The GDS, netlist, Liberty, SPEF, timing reports
and clock-trunk report were rebuilt from the ECO's layout. The constraints of
both modes are the same source files as release 1.1's. Their standalone views
were resolved again on the ECO's layout, so the reference register of each
port delay was chosen afresh at each corner.

Release 1.2's layout and views are built from its release commit df4afef by
``make release``, with the lock folder of that time beside the clone (release
notes, section 3.5). Main no longer carries the ECO level or its make
targets, among them ``eco1-handoff``, ``eco1-lef-check`` and
``eco1-feed-offset``, which are found at that commit. From release 1.3 on,
the register is laid out with the rest of the base design.

9.2 Layers that changed
-----------------------

The ECO keeps every start cell in its place, but it is not a metal-only
change. The front-end and M1 layers change where cells were added or
removed, and fill was taken out or put in around them. The table below is
the change report of the ECO's layout against release 1.1's (``make
layout-changes`` at the release commit).

============================================ ================================
Item                                         Change
============================================ ================================
logic cells added, removed                   141, 49
logic cells moved or resized                 0
fill cells removed, added                    494, 240
placement sites with another occupant        1,339 (19.5 um2, 0.12% of the
                                             sites); 370 of them were under
                                             start logic cells
signal nets added, removed                   141, 49
signal nets reconnected, rerouted            147, 161
clock nets reconnected and rerouted          2 (leaf nets of ``clk``)
signal wire M2, M3, M4 (um)                  +98, +418, +257
signal wire M5, M6, M7 (um)                  +486, +22, +44
supply rails and straps                      unchanged
============================================ ================================

9.3 Scan chains
---------------

The four ERROR_SUMMARY flops are scan flops in one run on chain 3, ahead of
``u_regs.counter[177]``, and take its scan enable. Chain 3 grows from 765 to
769 flops. Four added inversions keep its polarity, so every chain inverts as
before, as listed below.

========= ========== =============== ========
Chains    Clock      Flops a chain   Inverts
========= ========== =============== ========
0 to 2    clk        765             yes
3         clk        769             yes
4 to 11   clk        765             yes
12, 13    phy_clk    689             yes
14        phy_clk    690             no
15        ring_clk   114             no
========= ========== =============== ========

The four flops hang on two existing ``clk`` leaf nets of the register unit
(``clknet_leaf_88_clk`` and ``clknet_leaf_89_clk``), which no clock gate
feeds. Skew, clock transition and insertion are those of release 1.1 within
0.1 ps (own checks on the ECO's layout).

9.4 Power and drop
------------------

The workload's power is 52.76 mW, 13.15 mW of it in the standard cells,
against 52.77 and 13.16 mW for release 1.1 (run 19). The static drop with the
sign-off's feed grid is 1.07% on VDD and 1.17% on VSS. With the feed grid
moved to the twelve alignments of section 5.2 (``make eco1-feed-offset``) the
worst was again 1.3346% on VSS (9.34 mV at ``u_stage.u_sram_1``), and every
alignment read within 0.01 mV of release 1.1's. The feed rule of section 5.2
holds unchanged.

10 Spare cells (release 1.3)
============================

From release 1.3 the block carries spare cells for metal-only changes
(implementation plan, section 13). They add no function and nothing at the
pins: every input is tied by a tie cell, every output is open, and the spare
flops are on no scan chain and no clock net. The pool is listed below.

========================================= ========= =========
Cells                                     Count     Area (um2)
========================================= ========= =========
scan flops (SDFHx1)                       28        10.2
NAND2, NOR2, inverters, buffers           196       13.9
AOI21, OAI21, XOR2, XNOR2                 66        8.5
ties (TIELOx1, TIEHIx1)                   33        1.4
Total                                     323       34.0
========================================= ========= =========

Five clusters of 50 spares stand beside the register unit and ring node,
the replay tracker, CRC control, the unpacker and queue control, and
between the FIFO read side and the flit assembler, and eight clumps of five
are spread over the rest of the logic. ``dlrx_spares.txt`` gives each with
its place, so that a change at the chip level can be planned on the block's
database. A change that uses spares is a metal-only ECO of the block, with
its own release of the views, and leaves the front-end layers unchanged. In
the views of such a change ``dlrx_spares.txt`` has a sixth column, ``use``,
which reads ``used`` for each spare that the change wires in and ``-`` for
the others.


11 Release 1.3
==============

11.1 What changes for the chip
------------------------------

Release 1.3 is a new base layout of ``dlrx`` on every layer, with the same
ports, function and registers as release 1.2 (ERROR_SUMMARY and STATUS bit 2
are now in the base RTL). The figures below are from run 32 (commit 16fff08),
whose layout run 33 rebuilt for the release.

- **Abstract.** The LEF's outline and every pin shape (layer and rectangle)
  equal release 1.2's: the floorplan places the pins from the table of
  release 1.2's LEF, and ``make lef-check`` compares the hand-off LEF with
  that table. The chip's pin access needs no change. The obstructions over
  the core are the routed layout's and are written afresh.
- **Views.** Every view of section 2.1 is rebuilt from the new layout. The
  constraints of both modes are the same source files as before, and their
  standalone views were resolved again on this layout.
- **Timing at the ports.** The derated hand-off reports give ``clk`` setup
  +51.7 ps at SS, and hold at FF +4.8 ps on ``clk``, +4.3 ps on ``phy_clk``
  and +5.6 ps on ``ring_clk`` (runs/timing_release_1_3.txt). The mean
  ``clk`` arrival at the flops at SS is 202.4 ps at sign-off, against 204.4
  ps in release 1.2, so the port budgets of section 4.1 hold.
- **Power and drop.** The workload's power is 51.64 mW, 12.01 mW of it in the
  standard cells (release 1.2: 52.76 and 13.15 mW). The drop with the
  sign-off's feed grid is 1.06% on VDD and 1.16% on VSS. With the feed grid
  moved to the twelve alignments of section 5.2 (``make feed-offsets``), the
  worst is 1.3241% on VSS (9.27 mV at ``u_stage.u_sram_1``), below
  release 1.2's 1.3346%. The feed rule of section 5.2 holds unchanged.
- **Scan.** The chains keep their ports and clocks. The four flops of
  ERROR_SUMMARY are now stitched with the rest, so the 9,184 ``clk`` flops
  make four chains of 766, which do not invert, and eight of 765; the table
  below replaces that of section 6 for release 1.3. The chip's test patterns must be generated again from
  this netlist.
- **Spare cells.** 290 spares and 33 ties, listed in ``dlrx_spares.txt``
  (section 10). They load no clock and no chain.

========= ========== =============== ========
Chains    Clock      Flops a chain   Inverts
========= ========== =============== ========
0, 1      clk        765             yes
2         clk        766             no
3, 4      clk        765             yes
5         clk        766             no
6, 7      clk        765             yes
8         clk        766             no
9, 10     clk        765             yes
11        clk        766             no
12, 13    phy_clk    689             yes
14        phy_clk    690             no
15        ring_clk   114             no
========= ========== =============== ========

11.2 Clock gates
----------------

The 17 new clock gates are ICG cells with ``scan_en`` on their test enable,
as the others (section 6): in shift every gated flop is clocked. 10,186 of
the 11,372 flops now stand behind a gate.


12 Release 1.4 (dlrx-eco2)
==========================

12.1 What changes for the chip
------------------------------

Release 1.4 adds the register ERROR_MASK at 8'h0D (interface specification,
section 5.2) by a metal-only change of release 1.3's layout. Every cell, its
place and the fill are release 1.3's; only wires and vias differ. The
figures below are from the sign-off of the change's database (run 36), which
run 37 rebuilt for the release from a clean checkout.

- **Registers.** 8'h0D answers reads and writes with status 0, and its bits
  3:0 mask the ERROR_SUMMARY bits from STATUS bit 2. Software that reads
  STATUS bit 2 as "some error was recorded" sees no change until it writes
  the mask. Every other address and register behaves as in release 1.3.
- **Abstract.** The LEF, obstructions included, is byte for byte release
  1.3's (``make eco2-lef-check``), and its pins equal release 1.2's table. The
  chip's floorplan and pin access need no change.
- **Views.** Every other view is rebuilt from the change's database under
  ``build/dlrx-eco2/handoff`` with the names of section 2.1. The constraint
  sources are release 1.3's; their standalone views were resolved again on
  this layout. The derated hand-off reports give ``clk`` setup +51.7 ps at
  SS, and hold at FF +4.8 ps on ``clk``, +4.3 ps on ``phy_clk`` and +5.6 ps
  on ``ring_clk``, as in release 1.3, and the reference registers of the
  port delays stand at the same mean arrivals (202.7 ps of ``clk`` at SS).
  The paths into the mask flops start at the ring's held request and are
  bounded by the ring-to-core maximum delay of section 2.4.
- **Mask set.** The change is made on the layers V1 to M7 (``make
  eco2-mask-set``, an XOR of the merged shapes of both GDS files by layer).
  Every layer below M1, M1 itself, V7, M8 and M9 are unchanged, so the
  base masks and the top metals of release 1.3 are reused.
- **Power and drop.** The workload reads 51.62 mW, 11.99 mW of it in the
  standard cells (release 1.3: 51.64 and 12.01 mW; the workload run now
  also writes the mask). The drop with the sign-off's feed grid is 1.06% on
  VDD and 1.16% on VSS, as in release 1.3.
- **Scan.** The four mask flops are spliced into chain 4 after
  ``u_regs.access_done``, which grows from 765 to 769 flops and still
  inverts. The other chains are unchanged. The table below replaces that of
  section 11.1 for release 1.4, and the test patterns must be generated
  again from this netlist.

========= ========== =============== ========
Chains    Clock      Flops a chain   Inverts
========= ========== =============== ========
0, 1      clk        765             yes
2         clk        766             no
3         clk        765             yes
4         clk        769             yes
5         clk        766             no
6, 7      clk        765             yes
8         clk        766             no
9, 10     clk        765             yes
11        clk        766             no
12, 13    phy_clk    689             yes
14        phy_clk    690             no
15        ring_clk   114             no
========= ========== =============== ========

12.2 Spare pool that remains
----------------------------

The change uses 46 spares, all of the regs cluster beside the register
unit and ring node, and leaves 244 spares and the 33 ties. In the change's
``dlrx_spares.txt`` the used spares read ``used`` in the sixth column. The
pool that remains is counted below by region and master.

======= ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
Region  SDFH  NAND2 NOR2  INV   AOI21 OAI21 BUF   XOR2  XNOR2 Total
======= ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
regs    0     0     2     0     0     0     0     1     1     4
crc     4     10    10    13    8     2     1     1     1     50
fifo    4     10    10    13    8     2     1     1     1     50
queues  4     10    10    13    8     2     1     1     1     50
replay  4     10    10    13    8     2     1     1     1     50
spread  8     8     8     8     1     1     2     2     2     40
Total   24    48    50    60    33    9     6     7     7     244
======= ===== ===== ===== ===== ===== ===== ===== ===== ===== =====

A further change to the register unit must therefore take its spares from
the spread clump 17 um south of the cluster (one each of SDFH, NAND2, NOR2,
INV and XOR2) or from the replay and crc clusters 55 um and more away,
behind a spare buffer.


13 Release 1.5 (ring reply)
===========================

13.1 What changes for the chip
------------------------------

Release 1.5 mends the reply of the register ring node at both levels by a
metal-only change of release 1.3's layout (implementation plan, section
16). Every cell, its place and the fill stay release 1.3's, and the change
is made on V1 to M5.

- **Ring.** A core reset that falls after the node has done an access, and
  before the ring side has sent the reply, keeps the reply as it was. The
  ring master receives either status 0 with the register's value (the
  written data for a write) or status 1, never a mix of the two (interface
  specification, section 6.5). Every other behaviour is release 1.3's, or
  release 1.4's at ``dlrx-eco2``.
- **Abstract and views.** The LEF of both levels is byte for byte release
  1.3's, so the chip's floorplan and pin access need no change. The views are rebuilt from
  the final database of each level. The paths through the change lie inside
  the ``clk`` domain of the node.
- **Scan.** No flop is added, and the chain tables of sections 11.1 and 12.1
  hold.

13.2 Spare pool that remains
----------------------------

The change uses three spares of the regs cluster that release 1.4 left, two
NOR2 and the XNOR2, and the mapping of ``dlrx-eco2`` stays as it was. At
``dlrx`` 287 of the 290 spares remain. At ``dlrx-eco2`` the pool is that of
section 12.2 less these three, 241 spares, and the regs cluster keeps one
XOR2. In each level's ``dlrx_spares.txt`` the spares that its changes use
read ``used``.
