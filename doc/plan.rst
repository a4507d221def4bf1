=================================
Gianfar-DLRX implementation plan
=================================

1 Design
========

Gianfar-DLRX (level and top module ``dlrx``) is the downstream frame receiver
of the buffer chip's single host link. It takes 256-bit words from the PHY on
``phy_clk``, crosses them into the core clock ``clk``, assembles 64-byte
flits, checks each run of flits against its 36-bit CRC, tracks sequence
numbers and replay, and releases commands and write data in order to the DRAM
scheduler. It also carries the upstream transmit block's read-return bus from
the south edge to the north edge through two register stages, and holds one
node of the 100 MHz register ring.

The block is implemented flat on ASAP7 with six SRAM macros. The port-level
behaviour is given in the Gianfar-DLRX interface specification, which this
plan follows and does not repeat.

1.1 Units
---------

Data flow west to east through the units below. Each is one module in its own
file. The synthesized cells are from the first synthesis at
``CMD_QUEUE_DEPTH`` = 16 (flow commit 2b64ea9), against the plan's estimates.

================== ============================ ================================================= ========= =========
Instance           Module                       Function                                          Estimate  First
                                                                                                            synthesis
================== ============================ ================================================= ========= =========
u_phy_fifo         dlrx_phy_fifo                eight-entry flop FIFO, Gray pointers              6,000     3,521
u_flit_asm         dlrx_flit_asm                word phase, flit register, flit kind              2,500     592
u_crc              dlrx_crc                     CRC terms, run accumulation, pair self-check      5,000     3,908
u_replay           dlrx_replay                  sequence, discard, replay, acks, restart          2,000     356
u_stage            dlrx_stage_buf               staging entries, speculative read, credits        1,500     391
u_wdata            dlrx_wdata_buf               write-data slots, rollback, beats, credits        5,500     3,316
u_unpack           dlrx_unpack                  splits entries into read and write commands       1,500     118
u_rd_queue         dlrx_cmd_queue               read command queue                                4,500     2,122
u_wr_queue         dlrx_cmd_queue               write command queue                               4,500     2,323
u_passthru         dlrx_passthru                two register stages of 272 bits                   1,500     816
u_regs             dlrx_regs                    configuration registers and counters              2,000     1,723
u_ring             dlrx_ring_node               ring packets, request and acknowledge crossing    1,000     313
(top and wrappers) dlrx, wrappers               port gating, reset synchronizers, SRAM capture    500       1,558
Total                                                                                             38,000    21,063
================== ============================ ================================================= ========= =========

The first synthesis came to 21,063 cells, about half the estimate, and the
first placement to 36,100 placed cells. The CRC matrices and the FIFO storage
were smaller than estimated. ``CMD_QUEUE_DEPTH`` was therefore set to 32, the
largest accepted depth, which brings the placed count nearest 48,000 without a
change to the flit rate.

The final layout of release 1.0 (run 16) held 52,360 placed instances without
taps, fill and the macros, against the estimate of about 48,000, and that of
release 1.1 (run 17) holds 47,661. The table below splits both by class, as
``make instance-classes`` counts them. Most repair buffers are the buffers of
timing repair (named ``rebuffer``), because setup at SS is repaired with the
aging derates of the constraints. In release 1.0, 7,200 of the hold buffers
stood in front of scan inputs, where the chains linked flops under different
clock buffers. Release 1.1 stitches the chains again along the clock trees
(section 10), which leaves 2,038 hold buffers and adds 2,930 scan-link
buffers.

============================= ========= ========== ========= ==========
Class                         Release 1.0          Release 1.1
----------------------------- -------------------- --------------------
\                             Instances Area (um2) Instances Area (um2)
============================= ========= ========== ========= ==========
Logic                         13,109    1,612.2    14,111    1,728.7
Flops, scan flops among them  11,232    4,094.2    11,368    4,144.0
Clock tree, buffers and gates 1,092     217.5      899       200.4
Hold buffers                  8,912     581.9      2,038     145.5
Repair and slew buffers       16,483    1,277.0    14,493    1,143.6
Port buffers                  1,150     106.6      1,276     125.7
Scan-enable tree              382       43.5       546       61.5
Scan-link buffers             0         0.0        2,930     215.7
Taps and edge cells           3,421     99.8       3,421     99.8
Macros                        6         7,022.4    6         7,022.4
Total without fill            55,787    15,055.1   51,088    14,887.3
============================= ========= ========== ========= ==========

2 Clocks, resets and modes
==========================

The three clocks below are asynchronous to each other.

========== ============== =============== ===================================
Clock      Period (func)  Period (shift)  Domain contents
========== ============== =============== ===================================
clk        909 ps         10 ns           everything not listed below
phy_clk    1,250 ps       10 ns           FIFO write side and storage
ring_clk   10 ns          10 ns           ring side of the ring node
========== ============== =============== ===================================

There are two modes, ``func`` and ``shift``. In ``shift`` the scan enable is
1 and each clock runs at 100 MHz from its own port. Capture uses the ``func``
constraints at the scan clock rate.

Each domain has an active-low reset that enters a reset synchronizer
(``dlrx_reset_sync``) of two flops with an asynchronous clear. It asserts at
once and releases at the second edge, and the domain's logic then resets
synchronously. ``scan_mode`` bypasses the synchronizers, whose flops stay off
the scan chains. The core reset synchronizer's output gates every valid,
credit, acknowledgement and replay strobe toward the scheduler and framer.

The PHY FIFO does not clear a pointer from the other domain's raw reset. A
pulse shorter than the other clock's period can be missed by a synchronizer,
and a pointer cleared in one domain while the other runs makes a multi-bit
jump of its Gray code. Instead, a PHY reset holds the write side for at least
three ``phy_clk`` edges, during which the write pointer returns to zero, and
the read side resets its own pointer while it sees the synchronized hold. A
core reset leaves the pointers running, and the read side drops every word it
pops while the core is in reset and for two cycles after. No word sampled
during either reset is delivered, which is what the interface specification
requires at the ports.

3 Link format and protocol decisions
====================================

The link format, CRC, sequence numbers, replay and restart rules are fixed in
the interface specification. The decisions below were taken while the
protocol models and the RTL were written, and are now part of that
specification.

- Every flit, at a control or a data position, is checked as a replay flit
  at its end. A type 2'b10 flit that passes its own CRC is a replay flit, takes
  no buffer place and is never an overrun.
- After a core reset the restart replay flit is taken only 512 cycles after
  the release, so a replay flit from before the reset is not taken.
- A run that fails is counted once, as a CRC error or else as a sequence gap,
  and it fails at its closing control flit. The overrun counter counts flits.
- A malformed control flit returns its command credit, and each data flit that
  it drops returns a write credit when the next good control flit
  acknowledges it.
- The replay request repeats exactly ``REPLAY_TIMEOUT`` cycles after the
  previous strobe.
- Release is in order, so a full queue holds back every later command.

4 Pipeline and release latency
==============================

The core takes one word per cycle, so a flit takes at least two cycles. The
table below follows the closing control flit's word 1 from the PHY edge that
samples it to the command's valid, in core cycles. Cycle *t* is the cycle in
which word 1 stands in the FIFO's word register.

=========== ====================================================================
Cycle       Step
=========== ====================================================================
before *t*  FIFO write, Gray pointer through two synchronizer stages, read into
            the word register (2.5 to 3 cycles with the phase)
*t*         flit kind from the word phase and the run count; CRC word terms
*t* + 1     CRC terms registered; run check and pair check; speculative staging
            read request registered
*t* + 2     check results registered, tracker decision; the staging macro reads
            the closing entry whatever the result
*t* + 3     macro output; decision registered as the release qualifier
*t* + 4     wrapper read data valid; the unpacker sends cmd0 to its queue
*t* + 5     command valid at ``sch_*``; cmd1 follows at *t* + 6
=========== ====================================================================

No path runs from the CRC compare to the macro pins. The staging write of a
flit's word 0 and the speculative read after its word 1 are issued at the same
offset of two cycles, so a flit's read never meets a write on the single port,
and reads of a backlog wait for free cycles. The smoke bench measured 7.2 to
8.0 cycles for the first command and 9.0 for the second. The testbench's
latency run measures the worst over 50 phases (figure
``release_latency_cycles``), against the bound of 12.

5 Memories
==========

The six macros are single-port, with one-cycle reads, pins on their left edge
on M4, and a typical-only Liberty view, so every figure that rests on them is
an estimate.

============================== ================= ============================= ===========================
Instances                      Macro             Organization                  Use
============================== ================= ============================= ===========================
u_stage.u_sram_0, u_sram_1     fakeram_256x64    256 entries of 128 bits       one entry per control flit
                                                                               with commands
u_wdata.u_sram_0 to u_sram_3   fakeram_256x128   256 slots of 512 bits         one slot per data flit
============================== ================= ============================= ===========================

The kit's simulation model ORs each write into the old word and drives X on
idle cycles. The project's own models (model/macros) replace the word on a
write and give read data only in the cycle after a read, and sign-off names
them as the macros' models. Each wrapper captures the macro output in that
cycle through a clock-gated register.

A data flit is written to all four write-data macros in one cycle. A slot is
read from all four into a 512-bit register and leaves as two 256-bit beats,
beat 0 from macros 0 and 1 and beat 1 from macros 2 and 3. Writes take
priority, and because they come at most every other cycle, reads get at least
every other cycle. Both buffers keep allocate, commit and free pointers. A
rollback restores the allocate pointer to the commit pointer in the same cycle
as the next allocation.

6 Floorplan
===========

6.1 Outline
-----------

The core is a 2:1 rectangle, long side west to east, sized for 53% starting
utilization. Utilization counts the scan-inserted standard cells and the
macros over the core area. The outline was fixed at RTL freeze (commit
71c4172) from the measured area of that netlist. Its 5,709 um2 of
scan-inserted cells and 7,022 um2 of macros need 24,021 um2 at 53%, which
gives a core of 219.24 x 109.62 um (53.0%) and a die of 221.40 x 111.78 um.
The first synthesis, at 16 queue entries, had needed 208.44 x 104.22 um.

Since release 1.0 the floorplan takes the core as the fixed figures
``CORE_WIDTH`` and ``CORE_HEIGHT`` rather than deriving it from the cell area,
because 1% less cell area would have moved the rows by two and the macro
column with them. Each floorplan run reports the starting utilization that
the current netlist gives in that outline, and the floorplan check holds it
to 53% +- 1.

6.2 Macro column
----------------

The write-data macros form a column that starts at 21.56% of the core width,
as two mirrored pairs. W0 (MY) and W1 (R0) face channel A and W2 (MY) and W3 (R0)
face channel B, so every macro's pins face a channel that holds its write
drivers and read registers. Each channel is 20.47 um wide (20.466 um on the
site grid), a width derived in section 6.3. W1 and W2 stand back to back 2 um
apart, and so do W3 and the staging macros, since none of those edges has
pins. The staging macros are stacked 1.2 um apart, both MY, so their pins face
east into the release, unpacker, register and queue region beside the
scheduler pins. The floorplan script derives every position from the macros'
LEF sizes by query.

The first channels were 14 um wide, with the column at 26%. With the frozen
RTL, 2,716 nets then had to cross W1's west edge against 2,545 tracks, and
routing overflowed at the channel mouths. Placement density is now limited to
40% at the channel mouths and along the pin edges of W1 and W3 during global
placement, so that logic leaves those tracks to the crossing nets. The macros
stand as follows in the final layout (run 15).

============================= ====== ========== ==========
Macro                         Orient x (um)     y (um)
============================= ====== ========== ==========
u_wdata.u_sram_0.u_macro (W0) MY     48.33      15.12
u_wdata.u_sram_1.u_macro (W1) R0     85.52      15.12
u_wdata.u_sram_2.u_macro (W2) MY     104.23     15.12
u_wdata.u_sram_3.u_macro (W3) R0     141.42     15.12
u_stage.u_sram_1.u_macro (S1) MY     160.14     15.12
u_stage.u_sram_0.u_macro (S0) MY     160.14     58.32
============================= ====== ========== ==========

6.3 Channel tracks
------------------

Every pin on the facing edges leaves its macro on a vertical M3 track. Each
write-data macro has 267 signal pins on that edge on M4 (266 data and control
pins and ``clk``), so a channel needs 534 free M3 tracks. Tracks are those of
the floorplan DEF (0.036 um pitch). A track counts when a minimum-width M3
wire on it (0.018 um) keeps the M3 spacing (0.018 um) to the M3 obstructions
of both macros. It is lost when that wire would touch a supply V2 or V3 cut,
or come closer than the M3 spacing to a supply M3 shape, between the lower and
upper macro edges.

The M5 to M8 stacks start above M3 and take no tracks. The M2 to M5
connections do. Each M5 strap that lies wholly over the channel rows gets a
via stack at every M2 rail, with a 0.09 um M3 pad, and that column takes four
tracks. With VDD and VSS straps every 5.4 um, a 20 um channel holds seven or
eight such columns, and the strap nearest each macro edge gets none when it
reaches into the halo. The floorplan check counts the tracks in the floorplan
DEF and fails a channel with fewer free tracks than facing pins.

The channels of run 13 and of three trial floorplans count as follows. The
last of them, with the column at 21.56%, is the floorplan from run 15 on.

=================================== ======= ====== ====== =========== ==== ======
Floorplan                           Channel Width  M3     Under       Free Margin
                                            (um)   tracks supply vias
=================================== ======= ====== ====== =========== ==== ======
Run 13, straps every 5.4 um         A       19.98  553    28          525  -9
Run 13, straps every 5.4 um         B       19.98  554    28          526  -8
Straps every 10.8 um                A       19.98  553    16          537  +3
Straps every 10.8 um                B       19.98  554    12          542  +8
20.47 um channels, column at 22%    A       20.47  567    32          535  +1
20.47 um channels, column at 22%    B       20.47  567    24          543  +9
20.47 um channels, column at 21.56% A       20.47  567    24          543  +9
20.47 um channels, column at 21.56% B       20.47  567    32          535  +1
=================================== ======= ====== ====== =========== ==== ======

The channels of run 13 were 9 and 8 tracks short. Channels of 20.47 um (379
sites, 20.466 um) pass whether the column starts at 22% or at 21.56%, one of
them with a single track to spare, because the via columns fall differently as
the macros move. One site narrower (20.41 um), channel A is a track short with
the column at 22%. The wider channels take 0.97 um more of the frozen core
width. Starting the column at 21.56% instead of 22% takes it from the logic
west of the column, the least dense region, and leaves W3, the staging macros
and the east region in place. That is the floorplan from run 15 on. Straps
every 10.8 um would let the 20 um channels pass, but that grid misses the drop
limit (section 8).

6.4 Pins and strips
-------------------

Pins stand on M4 on the west and east edges and on M5 on the north and south
edges. The PHY inputs and ``phy_clk`` are on the west, the scheduler on the
east, the framer, pass-through outputs and ring on the north, and the
pass-through inputs, scan, ``clk`` and the resets on the south. ``clk``
stands just east of the pass-through inputs, the nearest that the south edge
allows to the middle of the block, so that its farthest registers are about
230 um away (Manhattan) rather than 310 um from the die's east end, where
release 1.0 had it. The pass-through pins stand above W1 and W2. Its first register stage is placed
in the strip below the macros and its second in the strip above, with the
wires between them over the macros on M5.

7 Clock plan
============

Clock trunks, from the root to the last buffer level before gates and flops,
are routed on M6 and M7 apart from pin access. The core clock enters on the
south edge. Its trunk is common to as many sinks as possible, so that the
aging derate on the divergent part stays small. Each macro clock pin (25 fF)
has its own leaf buffer of BUFx16f or larger next to the pin, and the SRAM
clock pins hang on the register tree rather than a separate macro tree. The
``phy_clk`` and ``ring_clk`` trees follow the same layer rule.

Each clock gate is moved to the middle of its registers before the trees are
built, and takes ICGx5 (SLVT) in place of the RTL's ICGx1. In release 1.0 the
gates stood beside their enable logic, up to 40 um from their registers, and
an ICGx1 drove each gated subtree's root buffer over that wire, which needed
three or four buffer levels under the gate and gave the worst clock
transitions (44.9 ps on ``clk`` and 43.1 ps on ``phy_clk`` at SS). The tree
builder still balances the gated branches against the free ones, and every
gate's output net gets a tree of its own. The table below gives the trees of
the two releases at SS, from the clock-trunk check and the tree builder's
report (runs 16 and 17).

========================================= =============== ===============
Figure at SS                              Release 1.0     Release 1.1
========================================= =============== ===============
clock buffers and gates                   1,092           899
tree depth of clk (tree builder)          10 to 12        8 to 10
mean clk arrival at the flops             262.2 ps        205.3 ps
latest clk arrival                        313.5 ps        244.4 ps
worst clock transition                    44.9 ps         35.9 ps
clk skew at SS and FF                     32.3, 20.0 ps   25.7, 19.5 ps
========================================= =============== ===============

The tree builder lays a binary tree from the pin, with levels of 22 to 30 ps
at SS. Larger or smaller leaf clusters, a slew aim of 33 to 40 ps, buffers up
to BUFx24, leaf buffers placed under each gate by hand and larger leaf cells
all gave a mean ``clk`` arrival of 202 to 222 ps by the placement estimate,
none lower than the settings kept.

8 Power grid
============

8.1 Grid
--------

The grid uses M1 and M2 rails, M5 straps 0.12 um wide every 5.4 um, and an
M8 and M9 mesh of straps 2 um wide, VDD and VSS in turn, 1 um apart. Each
rail therefore has an M8 strap every 6 um and an M9 strap every 6 um. M6
and M7 carry only the via stacks from M5 to M8, and the pass-through bus
keeps its M5 tracks over the macros. Neither M8 nor M9 carries signals, so
the mesh costs no routing tracks. 2 um is the widest strap and 1 um the
least spacing of long wires that the kit's rules allow on both layers.

The drop is judged against 2.5% per rail at the workload's power (52.6 mW,
39.6 mW of it in the macros, including 4 mW for each 256x128 and 2.5 mW for
each 256x64 macro that the specification adds to the memories' own view), with feed points on the M9 straps, standing
for the chip's supply bumps. The chip's feed grid has a VDD bump every 40 um
each way and a VSS bump 10 um east of each, and each bump lands on the M9
strap of its rail nearest to it, at most 3 um away. This block is not
partitioned, so the whole 2.5% belongs to it.

8.2 Derivation
--------------

A feed point on M9 passes its current to M8 through the nearest crossing
with an M8 strap of its rail, so the M9 run between the two adds to the drop
(about 2.3 mV per um of run at 1.6 um width and about 5 mA a feed point).
The earlier grid had M8 pairs every 10 um, one of them laid across the feed
points of the analysis. It read 1.72% and 2.03% there (runs 12 to 14), but
with the feed grid moved 5 um north VSS read 3.02%, so the drop held only
where the chip's bumps fall on the pairs. With an M8 strap of each rail
every 6 um, no feed point is more than 3 um from its rail's M8, and the
drop no longer depends on the alignment.

The M5 pitch sets how far the rail current runs along the 0.018 um M1 and M2
rails, and how far the SRAM current runs along the 0.12 um M5 straps before
it reaches M8. With M5 every 10.8 um the drop read 2.92% and 2.93% with the
M8 pairs of run 13, and up to 2.47% with the mesh above, against 1.30% with
M5 every 5.4 um. The 5.4 um pitch therefore stays, and the channels are
widened for its vias (section 6.3).

The table below gives each grid that was tried, at the feed grid of the
sign-off configuration unless a shift is given. The trials rebuilt the grid
on the routed layout of run 13 (``make grid-trial``), and one was routed in
full.

=========================================== ============ ============ ======================
Grid, feed grid shift (um)                  VDD          VSS          Run
=========================================== ============ ============ ======================
M5 10.8, M8 pair every 20                   3.56%        6.56%        7
M5 5.4, M8 pair every 20                    3.17%        5.52%        10
M5 5.4, M8 pairs every 10                   1.72%        2.03%        12, 13, 14
M5 5.4, M8 pairs every 10, shift y 5        2.22%        3.02%        trial
M5 10.8, M8 pairs every 10                  2.92%        2.93%        trial and routed
M5 10.8, mesh every 6, shift y 3.9          1.77%        2.43%        trial
M5 10.8, mesh every 6, shift x 20, y 23.9   2.24%        2.47%        trial
M5 5.4, mesh every 6, shift y 3.9           1.05%        1.30%        trial
M5 5.4, mesh every 6                        1.06%        1.17%        15
=========================================== ============ ============ ======================

Section 5 of the integration notes gives the drop of the final layout at
every alignment that was judged.

9 Constraints and closure
=========================

The constraints are in ps and fF, one file for each mode, arranged by clock
and interface. The derates below multiply 5% OCV by the aging factors.

======================== ======= ======= =========================================
Object                   Late    Early   Derivation
======================== ======= ======= =========================================
cells                    1.113           1.05 x 1.06
clock-path cells                 0.912   0.95 x 0.96
data-path cells                  0.950   OCV only
nets                     1.050   0.950   OCV only
SRAM masters             1.166   0.900   typical view (10%) with aging, by master
======================== ======= ======= =========================================

Setup uncertainty is 3% of each period (27.3, 37.5 and 300 ps), and hold
uncertainty is 10 ps. Maximum transition is 80 ps on data and 45 ps on clocks.
Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output loads 10 fF.
Port budgets count from the mean clock arrival at the registers.

Crossings between the three clocks are bounded with
``set_max_delay -ignore_clock_latency`` of one core period and have their hold
check removed, each with its reason in the constraints. The reset inputs are
bounded to one period of their own domain's clock, because a reset reaches the
port strobes through the synchronizer's clear arc, and one core period less
the ring's 4 ns output budget is negative.

10 Test
=======

There is full scan in 16 chains separated by clock domain: chains 0 to 11 on
``clk``, 12 to 14 on ``phy_clk`` and 15 on ``ring_clk``. The flops are
swapped to SDFH cells after the floorplan and stitched by location after the
first global placement. After the clock trees are built, the chains are
stitched again along them, because a shift path whose two flops hang on
different clock buffers needs hold buffers under the aging derates. In each
domain the flops of one leaf net follow each other, then the leaves under the
same clock gate, and the chains keep their ports and their lengths to within
one flop (765 flops on ``clk``, 689 or 690 on ``phy_clk``, 114 on
``ring_clk``). The ECO of release 1.2 adds a run of four flops to chain 3,
which then holds 769 (integration notes, section 9.3). Each scan input takes the nearest net that carries the previous
flop's output with its polarity. Where the scan wire would slow an SDFHx1
output past 47 ps at SS, which the setup repair would buffer in any case, the
link gets a BUFx2 of its own. The chains invert, because SDFH has only QN. No chain
ends on a synchronizer's first stage, and the reset-synchronizer flops are off
the chains. ``scan_en`` drives the clock gates' test enable, so that the
functional enables stay testable in capture, and ``scan_mode`` only bypasses
the reset synchronizers.

11 Verification
===============

Two Murphi models were checked before the replay tracker and the buffers were
written, one of the link messages and one of the buffer pipeline. They are
described in the protocol model report. The self-checking testbench is
written from the interface specification, independently of the RTL, and its
scoreboard follows the reference model. Its runs are listed in the design
review table against the findings they cover.

12 Spare cells
==============

Release 1.3's routed database is to take a metal-only ECO, with the base
layers frozen. The block therefore carries a pool of spare cells,
inserted after global placement with their inputs tied and their outputs
open, so that a later change is made by cutting and adding wires alone. This
section sizes the pool and gives the rules by which it is placed, wired into
a change and checked.

12.1 Size of one change
-----------------------

The pool is sized from release 1.2's change, the ERROR_SUMMARY register and
STATUS bit 2 (interface specification, section 5.1), mapped by hand onto the
spare masters of section 12.2. SDFH has only QN, so the register value
``q`` is taken through an inverter where the logic needs it true, and the
flop has no reset pin, so the synchronous reset is a gate in front of D. The
mapping below is per function, for the four bits together.

============================== ==== ===== ==== === ===== ===== ===== ================================
Function                       SDFH NAND2 NOR2 INV AOI21 OAI21 Cells Gates
============================== ==== ===== ==== === ===== ===== ===== ================================
ERROR_SUMMARY flops            4                               4     the four bits of the register
set and clear, reset                4     4    5   4           17    per bit: clear_n = NAND2(write
                                                                     select, data[i]), q = INV(QN),
                                                                     t = AOI21(q, clear_n, event[i]),
                                                                     D = NOR2(t, reset), and one INV
                                                                     for the reset
address decode (8'h0C), write       4     4    2               10    NOR2 on bits 7:6, 5:4 and 1:0,
select                                                               NAND2 on 3:2, two levels to the
                                                                     match and its inverse, NAND2 and
                                                                     INV with the write
read multiplexer, register                1    4   4           9     per bit: AOI21(match, q, old
found                                                                value) and INV, and a NOR2 of the
                                                                     old found term and the match into
                                                                     ``access_no_register``
STATUS bit 2                        2     1    2         1     6     NAND2 on QN pairs, NOR2 to the
                                                                     inverted OR of the four bits,
                                                                     OAI21 with the status select
                                                                     into the old bit, two INV
Total                          4    10    10   13  8     1     46
============================== ==== ===== ==== === ===== ===== ===== ================================

A change of release 1.2's size thus takes 4 flops and 42 gates. It needs
no buffer, XOR or XNOR, but other likely changes do: a stretched net needs a
buffer, and a compare or parity term in the CRC, sequence or queue logic
needs XOR and XNOR. The set for one region is therefore the mapping above
with one BUFx2, one more OAI21, one XOR2 and one XNOR2 added, 50 cells in
all.

12.2 Pool
---------

Each control region holds one set of section 12.1, in a cluster around its
centre. The registers of each unit of the region give a median place, and
the centre is the median of these places, so that each unit counts once
whatever its size. The regions and their units are listed below.

========= ================================== ==================================================
Region    Units                              Registers of each unit
========= ================================== ==================================================
regs      register unit, ring node           ``u_regs.*``; ``u_ring.*``
replay    replay tracker                     ``u_replay.*``
crc       CRC control                        ``u_crc`` run, previous and saved words with the
                                             pair and valid flags (run accumulation and pair
                                             self-check)
queues    unpacker, read and write queue     ``u_unpack.*``; head, tail, total, room and valid
          control                            flags of ``u_rd_queue``; the same of
                                             ``u_wr_queue``
fifo      FIFO read side, flit assembler     ``u_phy_fifo`` read count, read pointer, hold age
                                             and word valid; ``u_flit_asm`` phase, count and
                                             stage flags
========= ================================== ==================================================

The first placement of run 21's netlist took one median over all the
registers of a region and only the four CRC flags for CRC control. The
flit assembler's 30 registers then set the fifo centre, 67 um from the FIFO
read side, and the four CRC flags lay up to 65 um apart. With a median for
each unit, the fifo cluster of run 21 stands about 34 um from each of its
two units.

The rest of the standard-cell area gets a uniform spread. The core is cut
into four columns and two rows of equal tiles, and each tile holds a clump of
five spares: one scan flop, one NAND2, one NOR2, one inverter, and in turn a
BUFx2, XOR2, XNOR2, AOI21 or OAI21. A clump stands at the median of those
standard cells of its tile that lie more than 15 um from every region's
centre. In a first placement of run 21's netlist, the median of all the
tile's cells put two clumps 8.8 and 6.9 um from the centre of a region's
cluster, whose spares reach 5 to 8 um out, where they added little. A change outside the five regions thus finds a flop and
the basic gates within about 30 um. The pool by type is given below.

============================ ======= ======= =======
Master                       Regions Spread  Pool
============================ ======= ======= =======
SDFHx1_ASAP7_75t_R           20      8       28
NAND2x1_ASAP7_75t_R          50      8       58
NOR2x1_ASAP7_75t_R           50      8       58
INVx1_ASAP7_75t_R            65      8       73
BUFx2_ASAP7_75t_R            5       2       7
AOI21x1_ASAP7_75t_R          40      1       41
OAI21x1_ASAP7_75t_R          10      1       11
XOR2x1_ASAP7_75t_R           5       2       7
XNOR2x1_ASAP7_75t_R          5       2       7
Total                        250     40      290
============================ ======= ======= =======

The pool of 290 cells, 28 of them flops, lies above the floor of 250 cells
and 24 flops. It covers 32.6 um2, and its ties another 1.4 um2.

The ties are counted apart. In each region one TIEHIx1 drives the NAND2
inputs, so that both constants run through the cluster for a change that must
tie a left-over input high, and TIELOx1 cells drive all other inputs, at most
24 pins each: 84 pins take four TIELOx1, so a region has five ties. Each
spread clump has one TIELOx1. The pool thus brings 5 x 5 + 8 = 33 ties.

12.3 Cell-count budget
----------------------

The placed-cell bar of 48,000 counts every placed cell apart from taps, fill
and the macros, the spares, their ties and new clock gates included. Release
1.2 placed 47,753. Release 1.3 adds about 20 clock gates from the register
unit's gating, and the power work of this release recovers R repair buffers.
The pool of S spares with T ties fits where

  47,753 + 20 + S + T - R <= 48,000, that is S + T <= 227 + R.

The chosen pool (S = 290, T = 33) thus needs R >= 96. At the floor (250
spares, of which the regions hold 5 x 46 = 230 with their ties of the same
rule, 29 ties in all) it would need R >= 52. R is an input to this budget
and is counted on the layout that carries the recovery, before the pool is
cut: without it, not even the floor fits under the bar.

Run 21 placed 47,443 cells, of which 323 are spares and ties. Its base,
laid out afresh from the RTL that holds ERROR_SUMMARY, thus placed 47,120,
which is 633 fewer than release 1.2. A first layout of the same netlist,
with the clusters at the centres of the older rule of section 12.2, placed
47,710, so the count moves by a few hundred cells with the placement alone.
The bar holds on run 21 with no recovery, but that layout carries neither
the register unit's clock gates nor the power work, so the budget keeps
release 1.2's count as its base.

12.4 Placement
--------------

The spares are inserted in the placement stage after the incremental global
placement that follows scan stitching, and before repair and the clock tree.
Each is placed at a free site of a lattice on every second row, 2.16 um
apart along the row and staggered between lattice rows, taken in order of
distance from the cluster's centre, and is then fixed, so that legalization
moves the logic around it and no later stage moves it. A lattice point is
free where the cell lies on a row, clear of the macros and their halos, the
taps, every placement blockage and the other spares. Every spare keeps out
of:

- the pass-through regions (``pt_stage_south``, ``pt_stage_north``),
- the channel mouths and the pin-edge bands of W1 and W3, where global
  placement holds density to 40% for the crossing nets (section 6.2),
- every gcell that a global route of the placed design, taken at insertion,
  reports as congested, and the gcells next to it.

That route stops after its first pass, before rip-up spreads the overflow
over more gcells, and leaves out the nets of more than 100 pins, which the
tree and repair buffer later. It reported 490 gcells in run 21, and is
cleared again at once. The route stage's own congestion
report, on the final placement, is compared with the spares' places by the
check of section 12.6.

Spare cells are named with the prefix ``spare_``, as ``spare_REGION_KIND_N``
for the cells and ``spare_REGION_tielo_N`` and ``spare_REGION_tiehi_N`` for
the ties, with REGION ``spread`` for the clumps. Gates, ties and tie nets are
held from repair and sizing by dont_touch from insertion on. The spare flops
stay free until the clock tree is built, because the tree builder stops on a
flop held by dont_touch, and are held from then on. Until a change uses it, a
spare flop has its clock pin tied low, so that it loads no clock net.

The scan stages take every SDF cell whose clock reaches a clock port. The
spare flops are left out of scan stitching and reordering by their prefix,
and the placement stage's constraint check leaves their unclocked pins out of
its list of unconstrained endpoints and clockless registers.

12.5 Spare flops in a metal-only change
---------------------------------------

A spare flop used by a change gets its clock, reset and scan path on metal
alone, as below.

- Clock: its clock pin is cut from the tie net and joined to the nearest leaf
  net of its domain's tree, one that no clock gate feeds unless the new
  register is gated. The tree is not rebuilt. Release 1.2 hung four flops on
  two existing leaf nets and moved skew, clock transition and insertion by
  less than 0.1 ps (integration notes, section 9.3).
- Reset: SDFH has no reset pin, and the domains reset synchronously, so the
  reset enters through a spare gate in front of D (a NOR2 with the inverted
  reset, as in section 12.1), joined to the nearest net of the domain's
  synchronized reset.
- Scan: the flop is spliced into a chain between two neighbours of its clock
  domain. The downstream neighbour's SI is cut from its link and joined to the
  spare's QN, the spare's SI takes the upstream link, and its SE the nearest
  net of the scan-enable tree. Each SDFH inverts, so an odd number of added
  flops changes the chain's polarity unless a spare inverter is put on one
  link. The chain table of the integration notes changes in either case.
  Where no splice is routable, the flop stays off the chains with SI and SE
  tied. Its value can then be neither loaded nor read by scan, and the faults
  of the change's cells are lost to test as far as they are seen only through
  it: for a change of release 1.2's size, up to about 260 stuck-at faults
  (the 130 pins of the 46 cells of section 12.1), which must be stated in the
  change's record.

12.6 Check
----------

The placement stage writes the planned list (``spares.tsv`` beside its
database): name, master, region, place, orientation, tie cell and tied
inputs of every spare and tie. The spare check reads it with the final DEF
and fails when

- a planned spare or tie is missing, has another master, place or
  orientation, or an instance with the prefix is not planned,
- an input of a spare is not on the net of its planned tie, or an output
  has a load,
- a spare flop's SI or clock is off its tie or its QN has a load, which
  would put it on a chain or a clock net,
- a spare lies in a pass-through region, or in a gcell that the route
  stage's congestion report lists.

It is seen to fail on a copy of the final DEF with one spare removed, on one
with one input untied, and when the list or the DEF cannot be read. The
instance count and the power split give the spares and their ties a class of
their own, and the hand-off views carry the list of spares with their
places.
