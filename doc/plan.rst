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

7.1 Trees
---------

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

7.2 Clock gates
---------------

Every clock gate is an instance of ``dlrx_clock_gate``, the kit's ICGx1
with ``scan_en`` on its test enable (section 10). The layout resizes and
places it as section 7.1 describes. A gated register takes a value only at
an edge for which its gate was enabled, so an enable must be 1 in every
cycle in which its registers change, the cycles of a synchronous reset
included. Where an enable is 1 in more cycles than that, its registers keep
their hold logic. The gate sees the clock edge ahead of its registers, so
the enables of release 1.3 come from flops through a decode, a compare or
the tracker's request logic, and none from a port. On the placed database
of commit acfb059 (placement estimate at SS) the least slack at one of
their enable pins is +272 ps, at counter 6's gate, against +220 ps at the
beat queue's gates, whose enables pass ``sch_wd_ready``.

The gates of release 1.3 are listed below by unit, with the flops behind
them as synthesis counts them. The 17 gates marked 1.3 are new in that
release, and put 513 more of the 11,372 flops behind gates (10,186 in all).

========== ================================================ ====== ======== ======================================
Unit       Gates                                            Flops  Clock    Enable
========== ================================================ ====== ======== ======================================
u_phy_fifo ``g_entry[0:7].u_entry_gate``                    2,048  phy_clk  write of the entry
u_phy_fifo ``u_word_gate``                                  256    clk      pop
u_flit_asm ``u_low_gate``, ``u_high_gate``                  512    clk      kind of the word
u_stage    capture gates of ``u_sram_0`` and ``u_sram_1``   128    clk      read in the cycle before
u_wdata    ``g_beat[0:2].u_gate``                           768    clk      load of the beat queue entry
u_wdata    capture gates of ``u_sram_0`` to ``u_sram_3``    512    clk      read in the cycle before
u_wdata    ``u_count_gate`` (1.3)                           34     clk      ``wd_valid``, ``held_q``, reset
u_rd_queue ``g_entry[0:30].u_gate``, ``u_out_gate``         2,560  clk      command in at the tail, output load
u_rd_queue ``u_head_gate`` (1.3)                            45     clk      entries stored, reset
u_wr_queue ``g_entry[0:30].u_gate``, ``u_out_gate``         2,816  clk      command in at the tail, output load
u_wr_queue ``u_head_gate`` (1.3)                            45     clk      entries stored, reset
u_replay   ``u_timer_gate`` (1.3)                           29     clk      request, request in the cycle before,
                                                                            ``discarding_q``, reset
u_regs     ``g_counter[0:7].u_gate`` (1.3)                  256    clk      increment, clearing write, reset
u_regs     ``u_rare_gate`` (1.3)                            18     clk      rare event or its increment, reset
u_regs     ``u_scratch_gate``,                              49     clk      write of the register, reset
           ``u_replay_timeout_gate`` (1.3)
u_regs     ``u_error_summary_gate`` (1.3)                   4      clk      event, clearing write, reset
u_regs     ``u_access_gate`` (1.3)                          33     clk      ``access_valid``
u_ring     ``u_held_gate``                                  41     ring_clk take of a request
u_ring     ``u_reply_gate``                                 32     clk      ``access_done``
========== ================================================ ====== ======== ======================================

Release 1.2 clocked 1,699 flops in every cycle, and they took 2.42 mW of
the 4.40 mW of flop internal power at TT in the workload (sign-off of run
20, commit df4afef). For those flops nearly all of it is the clock pin's.
Release 1.3 gates the groups below. The open share is that of the cycles of
the testbench's workload run (34,887 core cycles of the RTL) in which the
gate is enabled, as ``tests/power/run_gate_enables.sh`` counts it on commit
a8bf44c. The power is that of the same flops in release 1.2.

========== ====================================== ===== ======== ==========
Unit       Registers                              Flops Open (%) Release
                                                                 1.2 (uW)
========== ====================================== ===== ======== ==========
u_regs     counters 0 to 4, a gate each           160   0.13     214.8
u_regs     counter 5 (GOOD_FLITS)                 32    31.27    42.2
u_regs     counter 6 (READ_COMMANDS)              32    51.31    42.7
u_regs     counter 7 (WRITE_COMMANDS)             32    2.06     42.5
u_regs     increments of counters 0 to 4 and 7    18    3.60     24.5
u_regs     SCRATCH                                32    0.13     42.8
u_regs     REPLAY_TIMEOUT and its zero flag       17    0.13     22.7
u_regs     ERROR_SUMMARY                          4     0.13     5.3
u_regs     access read data and status            33    0.15     42.7
u_rd_queue head pointer and its eight copies      45    6.26     56.1
u_wr_queue head pointer and its eight copies      45    0.17     58.7
u_wdata    beat count and its sixteen copies      34    8.40     50.5
u_replay   request timer, expiry flag, replay_seq 29    1.75     38.8
Total                                             513            684.5
========== ====================================== ===== ======== ==========

Weighted by the open shares, these flops take about 0.64 mW less, and the
17 gates add about 0.02 mW, so the estimate for release 1.3 is 0.62 mW
below release 1.2's 13.15 mW of standard-cell power. The estimate leaves
out the gated clock nets and the buffers under the gates, and a sign-off of
the new layout replaces it.

The groups below stay on the free clock. The share is that of the workload's
cycles in which the group changes, which bounds any enable from below, or
that of a weighed enable where the share is marked open.

=========== ==================================== ===== ========== ========= ============================================
Unit        Registers                            Flops Cycles (%) Release   Reason
                                                                  1.2 (uW)
=========== ==================================== ===== ========== ========= ============================================
u_passthru  both stages                          544   50.07      863.1     clocked in every cycle by the specification
u_crc       run, previous and stage 1 terms      144   68.15      251.6     change in most cycles
u_crc       ``saved_q``                          36    34.18 open 49.5      its enable takes the tracker's decision of
                                                                            the cycle through ``s1_kind``, a deep path
u_phy_fifo  read index copies, count and Gray    32    68.15      56.3      change in most cycles
u_flit_asm  stage 1 sequence, type and kind      17    68.09      30.2      change in most cycles
u_stage     pointers, counts and address         44    27 to 59   59.8      change in a third of the cycles or more, on
                                                                            the tracker's late decisions
u_replay    expected and next good numbers       24    31 to 34   31.2      as in ``u_stage``
u_unpack    order number                         16    53.11      21.3      changes in half the cycles
u_unpack    slot number                          8     1.93       10.4      its enable passes the command multiplexer
                                                                            and the queue room, the release path
u_wdata     slot pointers, counts and address    53    1.5 to 7.6 70.0      enables are the tracker's decisions of the
                                                                            same cycle, which arrive late
u_wdata     ``named_q``, ``owed_q``              18    2.06, 5.96 23.8      about 11 uW each, against a gate and its
                                                       open                 tree
both queues tail pointers                        10    5.48, 0.03 12.7      five flops a gate, about 6 uW each
both queues occupancy                            12    47.81,     16.8      changes in half the cycles of the read
                                                       3.16                 queue
u_regs      increments of counters 5 and 6       6     86.63 open 9.8       open in most cycles
several     synchronizer and reset synchronizer  16    -          22.7      sample in every cycle
            stages on ``clk``
several     single flops and fields of up to     109   -          170.2     an enable for three flops or fewer saves
            three bits on ``clk``                                           less than its gate costs
several     ``phy_clk`` and ``ring_clk`` flops   97    -          34.6      not surveyed
=========== ==================================== ===== ========== ========= ============================================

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
one flop (765 flops on ``clk``, 689 or 690 on ``phy_clk`` and 114 on
``ring_clk`` in release 1.1). In release 1.2 the ECO added a run of four
flops to chain 3, which held 769 in that release (integration notes,
section 9.3). Each scan input takes the nearest net that carries the previous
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

12 Repair and slew buffers of release 1.2
=========================================

The class "repair and slew buffers" counts the cells that the placer and the
repairs put in under their own names, and holds 14,505 cells, 1,144.6 um2 and
3.080 mW of release 1.2 (run 20, sign-off power at TT on the workload). This
section splits them three ways, by what put them in and why, by the class of
the net that they buffer, and by unit, before any change is made for them.
The tables are made by ``make -s buffer-classes BUFFER_ECO=dlrx-eco1`` on the
layouts of run 20, and the full output is kept in
``runs/buffer_classes_release_1_2.txt``.

12.1 Provenance and reasons
---------------------------

A buffer belongs to the step from which on it stays in the layout. The steps
inside placement and the clock-tree stage are told apart by running those
stages again on run 20's floorplan and placed databases with an instance
list written after every step that can add or remove cells
(``make place-steps`` at 8 threads and ``make cts-steps`` at 2). Both
reruns wrote DEFs identical to run 20's, with the same names, cells and
places. The routing, final and ECO stages are told apart by diffing the
names of their DEFs, and within them the runs given a strong driver over an
SRAM keep names of their own.

Each buffer sits in a tree, the repair buffers below one driver that is not
one of them. The tree is judged on its original net, the synthesized net
that it splits. That net is taken from the floorplan database with every
cell at its place in run 20's placed DEF, and without the buffers and
inverters of synthesis that placement took out, since the placer drops
them and buffers the net anew (``make original-nets``). A tree finds
its original net through its loads, and through its driver where its loads
joined after synthesis. The transition is estimated from the placement with
the synthesized driver, once with the wires and once with the pins alone.
The limits are those of the repairs, 80 ps less 10%, which is 72 ps, and the
driver's load limit less 10%.

The reason of a buffer is the first of the rules below that holds.

==== ============================ ==============================================================
Rule Reason                       Condition
==== ============================ ==============================================================
1    long wire over an SRAM       put in by the strong-driver rule for runs over an SRAM
2    setup repair                 put in by a setup repair (``repair_timing``)
3    undecided, no original net   no original net is found (ECO cells, port buffers, scan inputs)
4    fanout                       the pins alone exceed 72 ps, with more than 4 sinks
5    transition                   the pins alone exceed 72 ps, with 4 sinks or fewer
6    capacitance                  the load exceeds the driver's limit less 10%
7    undecided, met as placed     the worst transition with wires is within 72 ps
8    long wire                    over 72 ps with wires, and the wire carries more of the load
                                  than the pins
9    transition                   over 72 ps with wires, and the pins carry at least as much
==== ============================ ==============================================================

The net class comes from the net's source, the first driver above it that
is not a buffer or inverter, by its unit and register. A source in the top
level takes the class that holds at least half of the loads, and is "top-level
control" where none does. The unit is that of the source, and a top-level
source takes the unit that holds most loads.

12.2 By inserter and reason
---------------------------

The placer's two passes put in 71% of the class and 74% of its power. The
table gives each inserter, with rows rounded, so that they can miss the
total by 0.1 um2 or 0.001 mW.

================================================= ====== ========== =========
Inserter                                          Cells  Area (um2) Power (mW)
================================================= ====== ========== =========
Placer, first pass                                6,800  554.3      1.662
Placer, pass after scan stitching                 3,514  232.2      0.630
Electrical repair, placement                      1,368  141.4      0.320
Setup repair, placement                           2,528  179.3      0.420
Electrical repair, clock-tree stage               145    20.7       0.013
Setup repair, clock-tree stage                    7      0.6        0.001
Electrical repair, routing and final stages       97     8.5        0.030
Strong drivers over the SRAMs, routing and final  22     5.8        0.005
Electrical repair, ECO of release 1.2             24     1.9        0.000
Total                                             14,505 1,144.6    3.080
================================================= ====== ========== =========

The reasons split the class as follows. Every original net over its
driver's load limit already exceeds 72 ps with the pins alone, so rule 6
decides no buffer. A driver that fails with 4 loads or fewer is too weak for
them, which is why rule 5 counts such nets as transition.

================================ ====== ========== ========== ======
Reason                           Cells  Area (um2) Power (mW) Nets
================================ ====== ========== ========== ======
Fanout                           2,344  223.6      0.816      422
Transition                       3,890  313.6      0.808      1,813
Long wire                        2,268  206.9      0.556      1,250
Capacitance                      0      0.0        0.000      0
Setup repair                     2,535  179.9      0.421      1,265
Long wire over an SRAM           22     5.8        0.005      22
Undecided, limits met as placed  3,398  206.4      0.474      2,489
Undecided, no original net       48     8.5        0.000      19
================================ ====== ========== ========== ======

12.3 By class of the net driven
-------------------------------

The table gives each class with the cells on nets that span a macro of the
column at its height, that is with pins west and east of one macro and
within its rows.

================================= ====== ========== ========== ======== ======================
Class                             Cells  Area (um2) Power (mW) Crossing Main reasons
================================= ====== ========== ========== ======== ======================
CRC                               2,465  135.7      0.791      18       transition, long wire
Command queues                    2,365  175.3      0.486      355      undecided, fanout
Flit assembler                    1,552  169.1      0.325      1,356    transition, long wire
Write-data buffer                 1,477  122.4      0.083      752      long wire, undecided
FIFO read data                    1,207  90.3       0.502      1,103    fanout, setup, wire
Write-data beats                  1,092  89.6       0.091      886      transition
Scan enable                       1,069  113.6      0.000      1,069    fanout, setup
FIFO entries and read select      806    52.2       0.173      0        undecided, transition
Registers and counters            607    37.7       0.003      60       undecided
Pass-through                      555    49.2       0.337      0        undecided
PHY inputs and FIFO write side    363    29.5       0.120      9        undecided, setup
Staging buffer                    287    20.9       0.077      68       undecided
Replay tracker                    202    13.5       0.021      66       undecided, long wire
Unpacker                          197    17.9       0.038      4        fanout
Ring                              121    8.5        0.000      3        long wire
Top-level control and others      90     10.5       0.033      75       fanout
No original net                   50     8.8        0.000      0        undecided
Total                             14,505 1,144.6    3.080      5,824
================================= ====== ========== ========== ======== ======================

12.4 By unit
------------

The unit is that of the net's source. Top-level sources take the unit with
most loads, which places 772 cells, 610 of them in ``u_wr_queue``, and
ports keep a row of their own.

=============== ====== ========== ==========
Unit            Cells  Area (um2) Power (mW)
=============== ====== ========== ==========
u_phy_fifo      2,047  145.0      0.684
u_flit_asm      1,552  169.1      0.325
u_crc           2,525  143.3      0.792
u_replay        203    13.5       0.021
u_stage         294    21.5       0.088
u_wdata         2,570  212.1      0.174
u_unpack        197    17.9       0.038
u_rd_queue      1,046  69.5       0.069
u_wr_queue      1,329  107.0      0.438
u_passthru      555    49.2       0.337
u_regs          607    37.7       0.003
u_ring          121    8.5        0.000
top, ports      1,406  141.3      0.112
top, logic      3      0.2        0.000
no original net 50     8.8        0.000
=============== ====== ========== ==========

12.5 Causes of the large classes
--------------------------------

Across the classes 5,824 buffers (571.0 um2, 1.133 mW) sit on original
nets that span a macro of the column at its height, and 4,803 sit on trees
whose routed wire runs over a macro on M5 or above, 45.7 mm of wire in all.
The placer's own buffering is the largest inserter, and 4,782 of the class
are INVx1 (209.2 um2, 0.336 mW), all from the placer and the setup repair.
1,565 of them drive one other repair inverter alone, the first half of a
pair. 930 trees are one inverter alone, which carries an inversion of the
logic. Placement took out 928 buffers and inverters of synthesis and put
the inversions back under its own names, so these 930 (47.4 um2, 0.122 mW)
are logic that the class counts by name.

The causes and the fixes proposed for the lead follow, largest class first.
Each gives the cells and power of release 1.2 that a fix is to be measured
against.

**CRC (2,465 cells, 0.791 mW).** The nets are local (median 2 sinks and
10 um, 18 buffers on crossing nets), and 1,771 of the buffers are the
placer's first pass. 1,308 of them sit behind FAx1 cells, which synthesis
uses as three-input XORs with the carry output unused. The sum output of an
FAx1 reaches 70 ps at SS with its one load and no wire (the median of its
764 nets), so nearly every wire needs a buffer, for example
``u_crc._6496_`` (2 sinks over 16 um, 132 ps with the pins alone, 3
buffers). Shared terms add the rest, for example ``u_crc._5388_``
(AO221x1, 75 sinks over 52 um, 7 buffers). The cause is the mapping in
synthesis. The proposed fix is to keep FAx1 out of synthesis, so that the
XORs map onto XOR and XNOR cells, and to give synthesis the data transition
limit.

**Command queues (2,365 cells, 0.486 mW).** 64 top-level gates, most of
them OAI21x1 and OAI22x1, choose a command bit between the two staging
macros and drive the entry inputs of both 32-entry queues. They carry 621
buffers and 0.436 mW, for example ``_3621_`` (64 sinks over 216 um, 508 ps
with the pins alone, 18 buffers). Next come decodes of each queue's count
register ``total_q``, for example ``u_rd_queue._4407_`` (AND3x1, through
an INVx8 to 161 loads over 124 um, 28 buffers). 946 buffers of the class
are undecided, most on the entry registers ``g_entry.data_q``. One gate
driving 64 loads, and queues spread from x = 74 um to the east edge, are
the causes. The proposed fixes are one registered copy of the staging read
data for each queue, a fanout limit in synthesis for the count decodes, and
a placement region for each queue beside the scheduler pins.

**Flit assembler (1,552 cells, 0.325 mW).** The flit registers ``low_q``
and ``high_q`` are SDFHx1 flops that drive the write-data pins of the
write-data macros, and for part of the bits those of the staging macros, for
example ``u_flit_asm.low_q[57]`` (pins of W0 and S0, a span of 135 um,
161 ps with the pins alone, 9 buffers). 1,356 of the buffers are on nets
that cross the column and 1,007 are put down to transition. One weak
register driving SRAM pins on both sides of the column is the cause. The proposed fix is a copy of the
write register for each channel, placed at the channel, or a stronger flop
where the scan twin allows it.

**Write-data buffer (1,477 cells, 0.083 mW).** 752 of these buffers sit
on nets that cross the column and 576 are long wires. The largest nets are
the count copies, for example ``u_wdata.count_copy[15]`` (29 sinks over
60 um, 25 buffers, most from the setup repair). The proposed fix is
placement locality, keeping each wrapper's capture and control next to its
macro's pins.

**FIFO read data (1,207 cells, 0.502 mW).** The word register
``word_data`` and its valid feed the CRC terms and the flit assembler, a
median of 9 sinks over 72 um, and 1,103 buffers sit on nets that cross the
column. ``u_phy_fifo.word_valid`` alone drives 122 sinks over 100 um with
21 buffers. The proposed fix is a copy of the word register for the CRC
and one for the flit assembler, each placed with its loads.

**Write-data beats (1,092 cells, 0.091 mW).** Each beat register
``g_beat.data_q`` is an SDFHx1 that drives its output port on the east
edge, about 150 um away with the 10 fF port load, for example
``u_wdata.g_beat[0].data_q[3]`` (1 sink over 148 um, 131 ps with the pin
alone, 6 buffers). 740 buffers are put down to transition and 886 cross the
column. The proposed fix is to place the beat registers at the east edge,
or to give them a register stage there.

**Scan enable (1,069 cells, 0 mW).** The port net reaches 11,448 pins over
the whole die. The flow's own tree has 546 buffers in groups of 24, but each
of its two top buffers drives 16 BUFx4 across half of the die. The
electrical repair of placement adds 561 buffers and the setup repair 465,
and the repairs leave the tree's own groups at 6 to 13 loads. The power
is nil because the enable is static in the workload, but the cells take
113.6 um2. The proposed fix is a tree built to the transition limit, with
stronger upper levels placed at the middle of their groups, and kept from
the repairs once built.

**Undecided, limits met as placed (3,398 cells, 0.474 mW).** The placer put
in 2,923 of them (158.9 um2, 0.215 mW). Their 2,489 nets are mostly driven
by SDFHx1 flops (1,630 nets), with a median of 2 sinks over 5.3 um, and meet
72 ps at the placed positions (50.1 ps at the median, 1,026 nets above
54 ps). The placer buffers while its cells still stand elsewhere, so the
cause may lie there, but the reason is not known. The proposed trial is a placement in which the placer's own
buffering stays off (``global_placement -keep_resize_below_overflow 0``)
and the electrical repair buffers on the final places.

**Setup repair (2,535 cells, 0.421 mW).** The setup repair of placement
removes 3,665 buffers and puts in 2,645 for 23 failing endpoints, because it
sizes and buffers every path before routing and not only those that fail.
898 of the INVx1 come from it. The proposed fix is to restrict that repair
to the failing paths and to measure the change in cells and slack.

12.6 Undecided and unchecked
----------------------------

3,446 buffers (23.8% of the class, 0.474 mW) are undecided. 3,398 sit on
original nets that meet both limits at the placed positions, and the placer's
positions at the moment it buffered were not recorded, so its reason is
not known. 48 have no original net, because their loads and driver are ECO
cells, port buffers or scan inputs, none of which the synthesized netlist
connects. The placer's two internal
repairs could not be told apart, since they run within one placement
command. The reason rules judge the SS view with estimated wires, not the
routed wires, and the later stages' electrical repairs (266 cells) are
judged on the original net at placement, although they repaired nets that
the earlier buffering had made. The power is that of the workload test, in
which the scan enable is static.

13 Spare cells
==============

Release 1.3's routed database is to take a metal-only ECO, with the base
layers frozen. The block therefore carries a pool of spare cells,
inserted after global placement with their inputs tied and their outputs
open, so that a later change is made by cutting and adding wires alone. This
section sizes the pool and gives the rules by which it is placed, wired into
a change and checked.

13.1 Size of one change
-----------------------

The pool is sized from release 1.2's change, the ERROR_SUMMARY register and
STATUS bit 2 (interface specification, section 5.1), mapped by hand onto the
spare masters of section 13.2. SDFH has only QN, so the register value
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

13.2 Pool
---------

Each control region holds one set of section 13.1, in a cluster around its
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

13.3 Cell-count budget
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
with the clusters at the centres of the older rule of section 13.2, placed
47,710, so the count moves by a few hundred cells with the placement alone.
The bar holds on run 21 with no recovery, but that layout carries neither
the register unit's clock gates nor the power work, so the budget keeps
release 1.2's count as its base.

Release 1.3's layout (run 32) placed 45,984 cells with the 290 spares, their
33 ties and the 17 new clock gates. Against the budget's base that is a
recovery of R = 47,753 + 17 + 323 - 45,984 = 2,109 cells, of which the repair
and slew buffers give 2,204 (14,505 to 12,301, section 14.2), and the bar
holds with 2,016 cells to spare.

13.4 Placement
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
check of section 13.6.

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

13.5 Spare flops in a metal-only change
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
  reset, as in section 13.1), joined to the nearest net of the domain's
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
  (the 130 pins of the 46 cells of section 13.1), which must be stated in the
  change's record.

13.6 Check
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

14 Power at its causes (release 1.3)
====================================

Release 1.3 is the second attempt at the 11.0 mW bar of standard-cell power
on the workload. This section gives how ideas were judged, the measures
taken with their figures before and after, and the causes that remain. The
runs themselves are recorded in runs/run_power_1_3.rst and
runs/run_release_1_3.rst.

14.1 Estimate and its calibration
---------------------------------

The bar is the sign-off's TT power on ``test=workload``, which needs a
routed layout and a whole power run. Ideas were judged earlier with
``make power-estimate``: the simulator dumps the ports of the workload run,
the layout tool propagates that activity through the netlist of a placed or
routed database on its estimated wires, and ``flow/power_estimate.py`` sums
the power of each instance into the classes of the power split. The
estimate loads the SS and FF views of the flow, not the sign-off's TT
extraction, so its sum is scaled by one factor, set once on release 1.2:
13.148 mW at sign-off over 11.316 mW estimated on run 20's final database
gives ``POWER_ESTIMATE_SCALE`` = 1.162. The scaled estimate was then checked
against two whole sign-offs of release 1.3: 12.18 mW against 12.33 mW on run
27, and 11.87 mW on run 29 against 12.08 mW for the same layout at the
sign-off of run 30. It reads 1 to 2% low, which is below the changes that
it was used to rank, but it cannot judge the bar itself.

14.2 Measures and their effect
------------------------------

The table gives the sign-off's power by class for release 1.2 (run 20) and
release 1.3 (run 32), both from ``make -s power-split`` on the workload at
TT (runs/power_split_release_1_2.txt, runs/power_split_release_1_3.txt).

============================ ======= ======= ========= ========= ==========
Class                        Cells   Cells   Power mW  Power mW  Change mW
                             1.2     1.3     1.2       1.3
============================ ======= ======= ========= ========= ==========
logic                        14,187  14,788  2.148     2.447     +0.299
flops                        11,372  11,372  4.587     3.915     -0.672
clock tree                   899     816     2.520     2.068     -0.452
hold buffers                 2,038   1,455   0.106     0.107     +0.001
repair and slew buffers      14,505  12,301  3.080     3.154     +0.074
port buffers                 1,276   786     0.605     0.190     -0.415
scan-enable tree             546     431     0.001     0.002     +0.001
scan-link buffers            2,930   3,712   0.103     0.128     +0.025
spare cells and ties         --      323     --        0.000     0
standard cells                               13.148    12.012    -1.136
============================ ======= ======= ========= ========= ==========

The measures, each at its cause:

- **Clock gating by enables** (section 7.2). 17 new gates put 513 flops
  of the register unit, the queue heads, the beat count and the replay timer
  behind their enables. The flop class fell by 0.672 mW, more than the
  0.64 mW that section 7.2 estimated, and the clock tree by 0.452 mW, since
  the gated branches switch only in their open cycles; the class has 83
  fewer cells although it holds the 17 new gates.
- **Pass-through ports without port buffers.** The 544 pass-through ports
  had port buffers in release 1.2, which the stages' own drivers made
  redundant. Without them the port-buffer class fell by 0.415 mW, but the
  electrical repair buffered some of the same nets (pass-through repair
  buffers 555 to 927 cells, 0.337 to 0.648 mW), so the gain is 0.104 mW.
- **The placer's own buffering taken back.** 3,398 buffers of release 1.2
  met both limits where they stood (section 12.5). With
  ``-keep_resize_below_overflow 0`` on both placement calls, repair buffers
  the nets once on their final places: that class fell from 3,398 cells
  (0.474 mW) to 884 (0.342 mW), and the repair class from 14,505 to 12,301
  cells.
- **Scan-enable tree held from the setup repair of placement**, with
  BUFx12f upper levels. The class had 465 setup-repair buffers on a net
  that is static in every functional mode. Its power was nil before and
  after; the measure saves area and placed cells.
- **Run drivers in SLVT.** The INVx13 drivers of the pass-through runs
  over the macros are SLVT, for the data transition at the north stage's
  D pins (runs/run_power_1_3.rst, section 2). Their leakage was not
  counted apart.

Trials that were judged at placement and not kept are in
runs/run_power_1_3.rst, section 4: power priced in placement and repair,
other placement densities, synthesis without FAx1 (section 12.5's fix for
the CRC class; +0.02 mW at the final database) and a tree aimed at 40 ps of
slew.

14.3 Repair and slew buffers after
----------------------------------

``make -s buffer-classes`` on run 32 (runs/buffer_classes_release_1_3.txt)
classifies the buffers of release 1.3 as section 12 did those of release
1.2. The large classes of section 12.5 came out as below.

=============================== =============== =============== ==========================================
Class of section 12.5           Release 1.2     Release 1.3     Status
                                cells, mW       cells, mW
=============================== =============== =============== ==========================================
CRC                             2,465, 0.791    1,700, 0.644    FAx1 kept: its removal cost 0.02 mW at
                                                                the final database
command queues                  2,365, 0.486    1,398, 0.495    not fixed: the 64-load selects into both
                                                                queues stand (write queue 0.436 mW)
flit assembler                  1,552, 0.325    1,761, 0.334    not fixed: one register drives write-data
                                                                pins on both sides of the column
write-data buffer               1,477, 0.083    1,549, 0.073    not fixed
FIFO read data                  1,207, 0.502    1,058, 0.493    not fixed: 853 buffers on crossing nets
write-data beats                1,092, 0.091    680, 0.070      fewer, with the placer's buffering gone
scan enable                     1,069, 0.000    1,109, 0.002    upper levels BUFx12f; the setup repair of
                                                                the clock-tree stage still adds 389
undecided, met as placed        3,398, 0.474    884, 0.342      fixed at its cause, the placer's buffering
setup repair                    2,535, 0.421    6,927, 1.279    moved to the clock-tree stage (below)
=============================== =============== =============== ==========================================

By inserter, the electrical repair of placement now puts in 4,881 cells
(1.836 mW) and the setup repair after the clock tree 6,917 (1.278 mW). The
latter is the largest class of release 1.3. It repairs every path under
``SETUP_MARGIN`` (45 ps), not only failing ones. The margin was raised from
20 ps in run 27 because the gated counters' adders came out at +26.8 ps in
the flow (run 26). The power it costs was not measured against a lower
margin in this release.

14.4 Causes that remain
-----------------------

Release 1.3 reads 12.012 mW, 1.01 mW over the bar. The standing causes, with
their size in run 32:

- the setup repair after the clock tree at a 45 ps margin (1.278 mW of
  buffers), and the logic class, which grew by 0.299 mW with 601 more cells
  (the ERROR_SUMMARY cone, the 17 gates' enables and the cells that the
  repairs size up);
- the data path across the macro column: FIFO read data and the flit
  assembler drive loads on both sides of it (2,058 buffers on crossing nets,
  0.83 mW);
- the command selects between the staging macros and both queues, which
  the RTL still drives from one gate each (write queue 0.436 mW);
- the pass-through stages, clocked in every cycle by the specification
  (863 uW of flop power in release 1.2) with 0.648 mW of repair buffers on
  their nets.

The fixes that section 12.5 proposes for the second and third (a register
copy per side of the column, one select register per queue) change the RTL
and were not made in this release.

15 Metal-only change of release 1.4
===================================

Release 1.4 adds ERROR_MASK (interface specification, section 5.2) to release
1.3's routed layout in metal alone, as the level ``dlrx-eco2``. This section
is the change's mapping onto the spares of section 13. The stage reads it
from the mapping file ``eco/dlrx-eco2/spare_map.tsv``, whose rows set one pin
each: a spare input joined to a net (``join``), a spare output driving a new
net (``drive``), a spare input left on its tie (``keep``) and an existing
input moved to another net (``move``).

15.1 Logic
----------

SDFH has only QN, so each mask flop stores the mask bit, and its QN gives the
bit inverted (``mask_n``). The mask's next state, with ``write`` for a write
of 8'h0D and ``reset`` for the synchronized core reset, is

::

  mask_next = AOI21(NAND2(write, data), NAND2(write_n, mask), reset)

which is ``reset_n AND (write ? data : mask)``. The address decode takes the
existing nets of the 8'h0C decode (bits 7:4 zero, bits 3:0 in their polarities
on the nets nearest the cluster). The changed outputs of the register unit are
taken at existing cells, so no synthesized cone is rebuilt:

- STATUS bit 2: the four inputs of the AND4 that forms the inverted OR of
  ERROR_SUMMARY (``u_regs._1678_``) move from the inverted summary bits to
  ``NAND2(summary, mask_n)``, so that it forms the inverted OR of the unmasked
  bits. Bit 2 uses ``INV(NOR2(summary_n, mask))`` instead, because the cluster
  has too few NAND2.
- Read data bits 3:0: the D pin of each flop moves from the old value to
  ``INV(AOI21(read select, mask, old value))``. A read of 8'h0D found the old
  value at 0, and a write keeps the written data.
- Register found: the D pin of ``access_no_register`` moves from the old flag
  to ``NOR2(INV(old flag), match)``, so that 8'h0D answers with status 0.

The mapping was simulated against these equations on the release 1.3
netlist with random register states and every address before the first
route. The equivalence check of the sign-off judges the result against the
synthesized patched RTL.

15.2 Spares
-----------

Every spare is taken from the regs cluster. The cluster lacks two NAND2
for the functions above, so both its OAI21 serve as NAND2 with A2 left on
its tie low, and one STATUS term takes the NOR2 and INV form. The spread clump
nearest the cluster (17 um south) is not used, since a wire to it from an x1
gate read over the transition target in the estimate. The spares used are
counted below.

============ ====== ==== ==== ==================================================
Master       Pool   Used Left Use
============ ====== ==== ==== ==================================================
SDFHx1       4      4    0    the four mask bits
NAND2x1      10     10   0    write and hold terms, STATUS terms, decode
OAI21x1      2      2    0    write term of two bits, as NAND2
NOR2x1       10     8    2    decode, write select (two), read select, STATUS bit
                              2 term, register found
INVx1        13     13   0    mask bits, decode, write select inverse (two), read
                              data, STATUS bit 2 term, register found
AOI21x1      8      8    0    mask next state, read data
BUFx2        1      1    0    read select to its four loads
XOR2, XNOR2  1, 1   0    2
============ ====== ==== ==== ==================================================

Each function takes the spare of its master that keeps its nets shortest,
with the weakest drivers' nets weighted most. Drive was judged before the
first route with ``make eco2-estimate`` (``flow/eco_estimate.py``), which
takes wire at 0.173 fF/um over 1.3 times each net's half perimeter, 60 ps at
every driver's inputs and the SS views. The 46 new nets and 24 nets that gain
a load all estimate under the data transition target of 76 ps, the worst at
71.4 ps (a mask flop's QN with four pins), and the clock leaf at 31.7 ps
against 43 ps. A first mapping had one write select and its inverse driving
five pins each and the read select four; they estimated at 80 to 102 ps and
were split or buffered as above.

15.3 Clock, reset and scan
--------------------------

The mask flops hang on ``clknet_leaf_51_clk``, which no clock gate feeds and
which clocks ``access_done`` 6 um east of the cluster. No gated leaf opens in
both a write of 8'h0D and every cycle of the synchronous core reset, since the
access gate opens for accesses only, and no access reaches the unit during a
core reset. The leaf gains four sinks (10 to 14). The reset enters each mask
bit through the AOI21's B from ``net117555``, an INVx6 of the synchronized
reset's tree in the cluster.

The four flops are spliced into chain 4 between ``access_done`` and
``waiting``, which stand on the same leaf, in the order ``spare_regs_sdfh_0``,
``_2``, ``_1``, ``_3``. Their SE joins ``net101407``, the scan-enable net of
both neighbours. Four SDFH add four inversions, so the chain keeps its
polarity, and it grows from 765 to 769 flops.

15.4 Routing
------------

The changed nets are those that the mapping names: 46 new nets and 33 existing
ones that gain or lose a pin, among them the four tie nets whose pins leave
them. Only these 79 are routed. A scratch session reads the patched DEF,
holds every other wire as special wiring, which the router does not move, and
routes the 79. Their wiring is then spliced into the patched DEF, which must
read as release 1.3's DEF for every other net. The goal nets_rerouted is
bounded at 79 from this count.

16 Metal-only change of release 1.5
===================================

Release 1.5 mends the ring node's reply (design review, section 13) in metal
alone, on release 1.3's routed layout, so that both levels keep release
1.3's cells, places and fill. The layout stages rebuild release 1.3 from the
block's RTL with the ring node patched back (``eco/ring-reply/base``), and
the change's stage takes that layout as its start. Its result is the final
layout of ``dlrx`` and the start of ``dlrx-eco2``. The mapping is
``eco/ring-reply/spare_map.tsv``, in the format of section 15.

16.1 Logic
----------

The synthesized next state of the acknowledge flop is

::

  acknowledge_next = AOI21(acknowledge_n, waiting_next, clear)
  clear            = AO21(request_n, waiting_n, reset)

where ``reset`` is the inverted synchronized core reset, ``u_wdata._2606_``
on the layout. During a core reset ``clear`` is 1, so the flop takes 0. The
change moves the AO21's B input (``u_ring._424_``) to

::

  clear_in_reset = NOR2(reset_n, NOR2(acknowledge_n, XNOR2(request, 0)))

which is 1 in a core reset unless the acknowledge and ``request_clk`` are
both up. The acknowledge then holds its value in a core reset while
``request_clk`` is up, and falls as before once it drops. The change edits
exactly the next-state function that the mended RTL gives, so the sign-off's
equivalence and RTL checks judge it register by register.

16.2 Spares and nets
--------------------

The table below lists the three spares of the register cluster that the
change uses and the nets that it joins.

===================== ====== ================================ ============================
Spare                 Master Inputs                           Output
===================== ====== ================================ ============================
spare_regs_xnor2_0    XNOR2  ``request_clk`` (net112697), tie ``ring_request_low``
                             low
spare_regs_nor2_6     NOR2   ``acknowledge_n`` (net113454),   ``ring_acknowledge_held``
                             ``ring_request_low``
spare_regs_nor2_7     NOR2   ``reset_n`` (net102436),         ``ring_acknowledge_clear``,
                             ``ring_acknowledge_held``        to ``u_ring._424_`` B
===================== ====== ================================ ============================

The inputs come from inverters and buffers that already stand in the node,
not from the flops' own outputs. A first mapping took the QN outputs of the
acknowledge and request synchronizer flops 12 um across to the NOR2, and the
stage's timing round read 79.2 and 81.8 ps of slew on them, over the aim of
70 ps. With the mapping above every changed net meets the aims, the worst at
67.3 ps (``net113454``). The change edits 9 pins, and its 9 changed nets are
routed with every other wire held, with no marker. After it, the register cluster
keeps one spare gate, an XOR2 (integration notes, section 12.2).
