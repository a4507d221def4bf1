=============================
Gianfar-DLRX verification
=============================

1 Testbench
===========

The self-checking testbench ``dlrx_tb`` drives the block from the host side,
the scheduler side and the register ring, and checks every output against the
reference model ``dlrx_ref_pkg``. Both were written from the interface
specification, independently of the RTL. The host transmitter holds every
numbered flit until it is acknowledged, answers replay requests and link
restarts, and respects credits. Each run ends in one line, ``BENCH PASS`` or
``BENCH FAIL``, and a watchdog ends a run that hangs.

The runs are listed below. Together they take about 6 s in Verilator after a
15 s build.

============ ===========================================================================
Run          Content
============ ===========================================================================
workload     line-rate traffic at 800 MHz, reads and writes of 64 and 128 bytes, over
             512 slots rewritten with the complement of their old data (OP-1), and a
             10,000-flit read-only stretch whose acks must sum to 10,000 (OP-2); the
             activity for power
peak         ``phy_clk`` at the core period, back-to-back flits; prints
             ``FIGURE peak_flit_interval_cycles``
latency      worst release latency over 50 PHY-to-core phases and four command mixes;
             prints ``FIGURE release_latency_cycles``
errors       CRC errors and sequence gaps at every position of a run, the closing flit
             of a write run (OP-3), back-to-back replays, lost flits, replay timeouts
             of 0, 1 and 2 cycles with the interval checked to the cycle, a host
             window of 4095 with a late repeated replay flit (F-3), repeated replay
             flits after an empty run (F-4), a replay flit where a data flit is due,
             and a replay flit with another number in a data flit's place at every
             eighth of the write-data buffer, its run closed on the data before it
proto        unknown opcodes, run-length faults and bad types, back-to-back malformed
             flits with the counter read over the ring (ER-2), credits of malformed
             flits (F-2)
full         both queues and the staging buffer full behind a stalled scheduler, queues
             released one pop at a time, overruns when the host ignores credits, replay
             flits at data positions with every slot in use (F-5)
wrap         wrap-around of slots, entries, sequence and order numbers; then the slot
             counts of the write-data buffer (section 9)
reset_core   core resets 0.5 to 20 ns wide at many phases in traffic (ER-1), resets
             100 ps after an edge in active handshakes (ER-3), short resets between
             two edges, ring accesses during a core reset, the link restart (SR-4),
             and a replay flit and a command from before the reset still on the
             link during the restart guard (F-1); the time from each release to
             the fall of ``frm_link_restart`` is checked against 516 to 516 + T_rep
             cycles (CR-2)
reset_phy    PHY resets in traffic, resets of exactly 1 to 3 edges, and releases that
             make word 1 of a flit the first word taken (SR-1, SR-3); one-edge resets
             with 8 and 9 words written to the FIFO since its last write hold, the
             latter at eight phases of ``clk``
reset_ring   ring resets idle and during an access, and an access in the first
             ring cycle after the reset
order        a read and a write to one address under read backpressure (OP-4, SR-2),
             reserved command bits through both stalled queues, one staging entry
             freed from a full buffer, and the release latency of command flits
             sent back to back over 25 phases
xcheck       no control output unknown after each reset; meaningful in the four-state
             simulator. Then a link restart that replay flit 0 must not end: split
             over the guard end, flushed by a PHY reset as its word 1 is decided,
             and at edges that one-edge PHY resets drop in capture mode
============ ===========================================================================

The cases F-1 to F-5 are the counterexamples of the protocol models.
The RTL holds assertions of its own, among them that a staging macro never
sees a read and a write in one cycle (OP-5). They are active in every run.

2 Results
=========

The figures below are from the whole sign-off of run 17 (commit 278aea7), the
candidate of release 1.1, whose record run 17 renewed. Release 1.1 (run 18,
commit 0840707) rebuilt the same netlist and layout from a clean checkout and
gave the same figures, with every check that applies passing.

=================================== ======================== ==========
Figure                              Result                   Bar
=================================== ======================== ==========
peak flit interval (cycles)         2.000                    2.0
release latency (cycles)            10                       12
line coverage                       100% (623 of 623 lines)  90%
branch coverage                     99.65% (285 of 286)      90%
mutants caught, all modules         28 of 30                 26 of 30
mutants caught, control logic       20 of 20                 14 of 20
=================================== ======================== ==========

Release 1.0 had 610 lines. The 13 lines added are the copies of release 1.1
(the PHY FIFO's read index, the command queues' head pointers and the
write-data buffer's beat count), and every one is covered. The branch left
uncovered is the ``else`` at line 226 of ``rtl/dlrx_ring_node.sv``, as in
release 1.0.

3 Surviving mutants
===================

The mutants check of run 17 leaves the two survivors below, the same two
changes that survived in release 1.0. The draw follows each expression's text,
and the copies of release 1.1 changed some of that text, so run 17 numbers
them 1 and 2 where release 1.0 and the proofs number them 2 and 3. The draw of
run 17 also holds two mutants of the command queues' head-pointer copies (21
and 24), and run ``reset_ring`` catches both.

Mutant 99 survived the bench before commit b3f27a4. It can change
``sch_wd_data``: a replay flit with another number in a data flit's place
hands its slot back, and when the slot number modulo 128 is 64 or more the
mutant drops the allocation pointer 64 slots too far, so that later writes
read stale slots. The bench runs had met that case only where a failing flit's
rollback restored the pointer. Run ``errors`` now sends it at every eighth of
the buffer and catches the mutant.

====== ========================================== ==========================================================
Mutant Change                                     Reason
====== ========================================== ==========================================================
1      ``u_regs.access_done`` loses its reset     It cannot change a port. The stray ``access_done`` lasts
                                                  the one cycle between the first two edges of a core reset,
                                                  and the reply it marks leaves with status 1 while only its
                                                  data differs, which a status-1 reply does not carry. A
                                                  k-induction proof holds for any ring input, reset length
                                                  and scan setting, with at least two ``clk`` edges between
                                                  ``ring_clk`` edges.
2      ``u_phy_fifo.hold_age`` ignores the write  It cannot change a port. The mutant's ``hold_age[1]``
       hold                                       differs only in the edge after the hold falls, and matters
                                                  only when a new PHY reset is sampled at that edge. The
                                                  synchronized reset is then low for a second edge and
                                                  blocks writes. A reset that is low at one edge alone,
                                                  possible only with ``scan_mode`` at 1, shows the mutant.
====== ========================================== ==========================================================

Run ``xcheck`` now has such a reset, and catches mutant 2 (section 9). The
proof of section 3 still holds with ``scan_mode`` at 0.

The replay timer that counts on from 0 (mutant 97 of an earlier draw) is not
in the current draw, because the draw follows each expression's text and the
timer's line has changed. It cannot change a port either. The timer reaches 0
only during the restart guard, because every wait for a replay begins with a
request that loads ``REPLAY_TIMEOUT``, which is never 0 at the timer (a written
0 acts as 1). With a timeout of 0 the mutant's timer wraps round to 65535 and
repeats the request 65,536 cycles into the wait.

The draw of release 1.3 (sign-off function checks on commit acfb059) holds
both survivors as mutants 1 and 2, and a third, mutant 27, which holds the
clock gate of counter 3 open by setting ``!rst_sync_n || counter_clear[i]``
to 1 in its enable. It cannot change a port either, because the counter's
next value equals its value at every edge that the gate would have skipped.
The sign-off's own proof of it did not finish in its time. The figures are
27 of 30 caught over all modules and 20 of 20 in control logic.

The proofs are in proofs/, and ``make proofs`` runs them. ``make
proof-phy_fifo_hold`` proves the ``hold_age`` mutant, ``make
proof-access-done`` the ``access_done`` mutant, ``make proof-replay_timer``
the timer mutant and ``make proof-counter-gate`` the counter gate mutant.
``make proof-wdata-alloc-reset`` and ``make proof-wdata-owed-bit5`` prove
two mutants of the write-data buffer (section 9).
Each compares the unit with a copy that carries the mutant, fed from the
same inputs, and proves by k-induction that no output differs, from any
start state common to both copies after a power-up reset. Every unit
output reaches the ports only through logic that both copies share. The FIFO
proof takes the block's reset synchronizers, with ``scan_en`` and
``scan_mode`` at 0, and proves that each of the eight read-index copies equals
the index bits of ``read_count``, in the unit and in its mutant. The tracker
proof leaves every tracker input free except that the timeout is never 0. Each
proof has a twin without that assumption, which must find outputs that differ,
and the target passes only when the proof holds and the twin fails. The FIFO
twin finds outputs that differ after a PHY reset that is low at one edge. The
timer twin reaches a wait with the timer at 0, and a simulation from there
sees the repeated request at clk cycle 65,541. The counter gate proof leaves
every input of the register unit free and starts from any state common to
both copies, and its twin, whose counter 3 never opens its gate, finds
outputs that differ at the second edge.

Since release 1.3 the register unit and the tracker have clock gates, so
their proofs read the cell model of ``proofs/clock_gate_cell.sv``, leave the
test enable free and run on a free clock, as the FIFO and ring proofs do.
The clock starts low, so every gate's latch has seen its enable before the
first edge. A stopped clock leaves induction no edge to learn from, and the
timer proof needs two lemmas more (the copies are equal before the first
edge, and a registered flush means discarding). The timer twin's trace ends
with the clock held, so ``proofs/extend_witness.py`` continues it with the
clock turning over at every step before the simulation.

The proof of the ``access_done`` mutant takes the register block and the ring
node, wired as in ``dlrx``, with both reset synchronizers. The rest of the
block reads only ``ring_out_valid``, ``ring_out_data`` and the replay timeout
from them, and those are proved equal at every step. Both clocks are free
inputs, limited only to at least two ``clk`` edges between ``ring_clk`` edges
(the real ratio is 11). Its twin allows ring edges one ``clk`` edge apart and
finds the reply status parting inside the unit, and a cover shows a status-1
reply leaving while the two copies' reply data differ, so the proof is not
vacuous. The synchronizers are modelled as ideal two-flop stages. A first
stage that resolves a cycle late would need three ``clk`` edges between ring
edges, which the real ratio gives but the proof does not cover. The state
comparison holds ERROR_SUMMARY since release 1.3. Without it the base case
failed on commit 44b099f, because the copies could start with the register
apart.

On commit acfb059 ``make proofs`` passes from an empty build folder in
204 s. The FIFO proof takes 99 s and its twin 18 s, the timer proof, its
twin and the simulation 25 s, the ``access_done`` proof, twin and cover 43 s,
and the counter gate proof and twin 5 s. The read-index copies lengthen the
FIFO proof, which took about 35 s with its twin on commit 8a7aed6. ``make
proofs`` is a step of ``make ci``.

4 Error summary proofs (release 1.2)
====================================

Three rules of ERROR_SUMMARY (interface specification, section 5.1) cannot be
reached or told apart at the block's ports in a short testbench run. They are
proved on the base register unit (``rtl/dlrx_regs.sv``) with its clock
gates, with every input of the unit free, ``test_enable`` included. In
release 1.2 they ran on the ECO's patched copy of that file, which the base
unit equals since commit 5ae4d48 apart from the gates. The unit registers
each event input before the counter adds it, so a counter takes an event at
the edge after the one that samples the input. Each property speaks of that
edge and is proved for all four bits (CRC error, sequence gap, protocol
error and overrun).

The properties and their twins are listed below. A twin is a copy of the
unit with one line changed by sed, and it must fail. The make rule of
a twin stops when its line is not found exactly once. Pointed at the
registers of release 1.1, which lack the lines, it stops for all three twins.

==== ================================================ ==============================
Rule Property at the edge that takes an event         Twin
==== ================================================ ==============================
1    a write to ERROR_SUMMARY that clears the bit     the clear wins over the event
     leaves the bit set
2    an event at a count of 32'hFFFF_FFFF sets the    the event sets the bit only
     bit, with no write that clears the bit or the    below a saturated count
     counter
3    an event at a counter that a write clears sets   the event sets the bit only
     the bit                                          while no write clears the
                                                      counter
==== ================================================ ==============================

Every proof is a k-induction of depth 6 on a free clock (three edges), and
every cover runs 12 steps. Rules 1 and 3 start from a core reset at the
first edge. A saturated count is 2^32 events away from a reset, beyond any
bounded run, so rule 2 starts from an arbitrary state and holds from every
state, reachable or not. Rules 1 and 3 hold for any count, which is why rule 2
leaves out the two clearing writes. A cover of each rule reaches its case for
every bit at the second edge of the run, from the reset for rules 1 and 3 and
from an arbitrary state for rule 2. Each twin fails at the second edge of its
run. A lemma states that the harness's registered events equal the unit's
gated increments after the first edge, which induction cannot learn while
the clock stops.

Each twin was also run once against the other two rules, on the unit
without clock gates of commit 8a88f55. The twins of rules 1 and 3 pass both. The twin of rule 2 also fails rules 1 and 3 from an arbitrary
state, with the event at a saturated count, because it drops the event there,
and leaves them undecided from a reset.

In the run of ``make proofs`` on commit acfb059 (section 3) the tasks below
take about 6 s. Their times, as ``make proofs`` prints them, are shown
below. On the patched copy of release 1.2 (commit 8a88f55) they took 6.4 s.

================== ======== ========== ===========
Rule               Proof    Twin       Cover
================== ======== ========== ===========
1 clearing write   PASS 0 s FAIL 1 s   PASS 1 s
2 saturated count  PASS 0 s FAIL 1 s   PASS 1 s
3 cleared counter  PASS 1 s FAIL 1 s   PASS 0 s
================== ======== ========== ===========

Two copies of the gated unit, each with one wrong enable, were run once (the
copies are not kept). The copy whose ERROR_SUMMARY gate lacks the events
fails the proof of rule 2, where no clearing write opens the gate, and passes
rule 1. The copy whose counter 0 gate lacks the clearing write passes the
ERROR_SUMMARY and ``access_done`` proofs, which do not judge the count, and
fails the testbench runs ``proto`` and ``full`` (CRC_ERRORS reads 5 after
its clear) and the ring unit bench.

5 Testbench of release 1.2
==========================

Since release 1.2 the testbench and the reference model check ERROR_SUMMARY
and STATUS bit 2 in the same twelve runs. Those checks were written from the
interface specification, section 5.1, before the RTL change and apart from it.
In release 1.2 they were patches, which ``make eco1-sources`` applied to
copies of the testbench and the model. Since commit 5ae4d48 they are part of
the base testbench and model, which equal the locked copies. The model keeps
for each bit the count of its events since the bit's last clear, so a bit
never depends on a counter's value. The checks added to each run are listed
below. Every read of ERROR_SUMMARY also reads STATUS bit 2, and every clearing
write checks that its reply carries the written data with status 0.

============ ===========================================================================
Run          Checks added for release 1.2
============ ===========================================================================
errors       0 after power-up; a run failed by CRC sets bit 0 and a sequence gap bit 1;
             a clear of one bit keeps the other; writes of 0, of bits 31:4 alone, of
             each bit and of 4'hF on a clear register; STATUS bit 2 while discarding;
             replay flits with another number at control positions over 16 phases set
             nothing
proto        a malformed flit sets bit 2 beside bits 0 and 1; 8'h0C answers status 0
             with bits 31:4 at 0; writes of 32'hFFFF_FFFB and 32'hFFFF_FFFF clear bit
             by bit; 8'h0D answers status 2
full         overruns of the staging buffer and of the slots set bit 3; runs with an
             overrun that end by CRC, by a gap and by a replay flit set 1001, 1011 and
             1011; replay flits at data positions with every slot in use set nothing
reset_core   every bit set, then a core reset: 0 during the link restart; 8'h0C answers
             status 1 during the reset
reset_phy    a PHY reset in traffic counts a gap and sets bit 1, the other bits kept; a
             PHY reset while a replay is awaited counts none and sets nothing
reset_ring   all four bits kept across a ring reset
============ ===========================================================================

Because the register list of the model now ends at 8'h0C, every register
check of the base runs (``check_registers``, the reads of ``xcheck`` and the
counter loop of ``proto``) reads ERROR_SUMMARY too. Two lines of release 1.1's
checks change, both in run ``proto``, because the change of function makes
8'h0C a register: the first address read as one without a register is 8'h0D,
and the random ones are drawn from 8'h0D up. A base check of STATUS in run
``errors`` stays as it was, and a clear of ERROR_SUMMARY is placed before it
so that bit 2 reads 0 there.

Two rules are not checked at the ports: an event and a clear of its bit at the
same edge, which the ring cannot time, and a ring reset during a write of
ERROR_SUMMARY, whose outcome the specification leaves free. The first is
proved (section 4).

The probes below were run for release 1.2 and recorded at commit 3dce941,
whose patched register unit, testbench and model are those of the release
commit df4afef and equal the base files since commit 5ae4d48. Seven copies of
the patched registers, each with one rule broken, were run once on the patched
bench (the copies are not kept). Every copy failed, as below.

==================================================== ==========================================
Broken rule                                          Runs that failed
==================================================== ==========================================
bit 3 not set by an overrun                          full, reset_core, reset_phy, reset_ring
any write clears all bits                            errors, proto, full, reset_phy
8'h0C answers status 2                               all twelve
STATUS bit 2 stuck at 0                              errors, proto, full, wrap, reset_core,
                                                     reset_phy, reset_ring, xcheck
a write toggles the bits                             errors, proto, full
``rst_n`` does not clear the register                reset_core, xcheck
8'h0D answers as a register                          proto
==================================================== ==========================================

Weakness found by a probe: with the mutant draw's seed 3, run ``reset_phy``
fails with no mutant on, and with seed 7 run ``reset_core`` fails in its first
core-reset loop. Both happen on the release 1.1 bench as well, so they come
before the change. They come from the check's instrumentation (section 7),
and the sign-off uses the default draw.

6 Other simulations
===================

The four-state simulator runs ``xcheck`` and ``workload`` (``make sim-xcheck
sim-bench``). Unit benches of the FIFO, the ring node with the registers and
the SRAM wrappers run in CI, each seen to fail on planted faults. The ring
bench's register model holds ERROR_SUMMARY and STATUS bit 2 since release
1.3. The bench also breaks the ring rules, with overlapping requests for the
node and through traffic around each reply, and checks every packet against
the outcome
stated in the interface specification, section 4.2 (SR-5). The scan shift and
capture simulation of the layout netlist is described in the project's check
list.

7 Mutant draws at other seeds
=============================

The mutants check draws its mutants by seed, and the sign-off uses the default
draw. Draws 1 to 8 were run on commit 44b099f, the base that holds the
ERROR_SUMMARY register, one at a time with the command below. Draws 3 and 7
were also run on commit fc23c79, where the probe of section 5 found them.
All eight draws and the default draw were run again on commit 187e0d5, whose
RTL is that of release 1.3 (section 7.4).

::

  signoff run signoff/dlrx.toml --only mutants --seed N -j 3 --out build/signoff/mutants-seedN

7.1 Results
-----------

Draws 2, 3 and 7 stop before any mutant is tried, because a run fails with no
mutant on. The other draws run in full. Their figures are listed below, with
the default draw for comparison. Survivors carry the check's own numbers.

======= ==================== ============ ============ ==========================
Draw    Runs, no mutant on   All modules  Control      Survivors
======= ==================== ============ ============ ==========================
1       all pass             30 of 30     16 of 20     91, 99, 102, 105
2       reset_phy fails      not reached  not reached  not reached
3       reset_phy fails      not reached  not reached  not reached
4       all pass             26 of 30     17 of 20     1, 10, 26, 30, 90, 94, 108
5       all pass             30 of 30     19 of 20     108
6       all pass             28 of 30     18 of 20     0, 15, 95, 108
7       reset_core and       not reached  not reached  not reached
        xcheck fail
8       all pass             24 of 30     19 of 20     7, 9, 16, 23, 24, 25, 95
default all pass             28 of 30     20 of 20     1, 2
======= ==================== ============ ============ ==========================

The first error lines of the failing runs are given below. The check reports
only the first failing run, and the others were read from its run logs.

========== ========== ==============================================================================
Commit     Draw, run  First error
========== ========== ==============================================================================
44b099f    2 and 3,   ``ERROR 3641.771 ns: ack of 2 flits not expected``
           reset_phy
44b099f    7,         ``ERROR 659.341 ns: scheduler valid high just after rst_n fell (rd 0 wr 0 wd 1)``
           reset_core
44b099f    7, xcheck  ``ERROR 7053.248 ns: frm_link_restart low while rst_n is low``
fc23c79    3,         ``ERROR 853.868 ns: ack of 4 flits not expected``
           reset_phy
fc23c79    7,         ``ERROR 659.341 ns: scheduler valid high just after rst_n fell (rd 0 wr 0 wd 1)``
           reset_core
fc23c79    7, xcheck  ``ERROR 6913.262 ns: frm_link_restart low while rst_n is low``
========== ========== ==============================================================================

Draw 8 misses the all-modules bar (24 of 30 against 26). Its survivors and
those of draws 1, 4, 5 and 6 were not analysed. The default draw passes on
commit 44b099f, and its two survivors are those of section 3.

7.2 Cause
---------

The check runs the testbench on a copy of the RTL written by Yosys
(``mutants/mutated.v`` in its run folder). Each mutant there is a gate on one
net with an enable bit of its own, and every enable bit is 0 in a run with no
mutant on. Draws 2, 3 and 7 place such a gate on a reset port where it enters
the asynchronous clear of a reset synchronizer (mutants 15, 146 and 24). Draw
3 on commit 44b099f reads as follows, where ``_0821_`` is
``u_rst_sync_phy.reset_stage``.

::

  assign _2095_ = phy_rst_n | _2099_[146];
  always @(posedge phy_clk, negedge _2095_)
    if (!_2095_) _0821_ <= 2'h0;

Draw 7 places ``assign _1960_ = rst_n | _2099_[24];`` at the clear of
``u_rst_sync_core.reset_stage`` in the same way. In the check's build
(Verilator 5.046) such a flop does not clear when the testbench lowers the
reset port. It clears only at the next clock edge, where its process runs and
finds the gated net low, and a pulse that falls and rises between two edges
never reaches it. The synchronizer then asserts late or not at all, while the
testbench's model drops every word presented with the reset low. None of the
draws that pass holds a gate at a synchronizer's clear.

The testbench drives its resets from tasks of its class ``bench_steps``. A
test case of two flops, one cleared by the port and one through such a gate,
shows Verilator clearing both at once when the port is written from a
module's ``initial`` block, but clearing the gated flop only at the next edge
when the port is written from a class task. Icarus Verilog and the four-state
simulator clear both at once in either case. The test case is not kept.

The failures therefore come from the check's instrumentation as Verilator
schedules it, not from the design or the testbench. The RTL's synchronizers
take the ports directly, and the RTL passes all twelve runs on both commits
when built with the check's options and cell models. The RTL, the testbench
and the draw are left as they are.

Copies of the instrumented netlists with one line changed were run with no
mutant on (the copies are not kept). Net names below are those of commit
44b099f. With the synchronizer's clear taken from the port again and every
other mutant left in, all twelve runs pass, in draws 2, 3 and 7 on commit
44b099f and in draws 3 and 7 on commit fc23c79. Draw 3 also gates the clock
pin of one command-queue entry's clock gate (``assign _1936_ = clk |
_2099_[3];`` at ``u_rd_queue.g_entry[10].u_gate.u_icg``, mutant 2 on commit
fc23c79). That gate is not the cause, because with its pin
taken from ``clk`` again run ``reset_phy`` still fails at the same line. Draw
7 gates the clock of ``u_stage.u_sram_1.u_macro`` (``assign _1950_ = clk &
~(_2099_[15]);``) and draw 4 another entry's clock gate, and neither changes a
run. The four-state simulator passes ``reset_phy`` and ``reset_core`` on the
instrumented netlists of draws 3 and 7 with summary lines equal to the RTL's,
but its random numbers are its own, so it does not repeat Verilator's reset
phases.

7.3 Waveforms
-------------

Each failing run was traced on the instrumented netlist with no mutant on and
on the RTL, with the same testbench, options and plusargs (``+verilator+seed+1
+test=NAME +period_ns=0.909``). The first signal to differ is in every case
the first stage of the synchronizer behind the gate, at the fall of the reset
port, as listed below.

================= ========================= ================= ====================
Draw and run      Reset port low            reset_stage, RTL  reset_stage, netlist
================= ========================= ================= ====================
3 on fc23c79,     ``phy_rst_n``, 838.183    00 at 838.183 ns  stays 11
reset_phy         to 838.683 ns
3 on 44b099f,     ``phy_rst_n``, 2916.771   00 at 2916.771 ns 00 at 2916.833 ns,
reset_phy         to 2918.771 ns                              the next edge
7, reset_core     ``rst_n``, 659.336 to     00 at 659.336 ns  00 at 659.342 ns,
                  659.836 ns                                  the next edge
================= ========================= ================= ====================

On commit fc23c79 the pulse is the first PHY reset in mid-traffic of run
``reset_phy``, 0.5 ns wide and 100 ps after a ``phy_clk`` edge, so it ends
before the next edge and the netlist sees no PHY reset at all. The first
output to differ is ``frm_replay_req`` at 842.051 ns, where the RTL requests
a replay from sequence 55 and the netlist does not.

On commit 44b099f the first PHY reset of the run is the 2 ns pulse of the
ERROR_SUMMARY checks (section 5), which falls 62 ps before a ``phy_clk`` edge
at which a word is presented. The RTL's PHY side is already in reset at that
edge and drops the word, as the model predicts, and requests a replay from
sequence 374 at 2919.116 ns. The netlist's PHY side still takes the word and
requests nothing, so the acknowledgements that follow are not expected by the
model.

In draw 7 the first core reset of run ``reset_core``, 0.5 ns wide, falls 6 ps
before a ``clk`` edge, and the testbench checks the outputs 5 ps after the
fall. The RTL's outputs are quiet from 659.336 ns, while the netlist still
drives ``sch_wd_valid`` high until the edge at 659.342 ns. Both commits give
the same trace.

After the command above with N = 3, the check's own command file
``build/signoff/mutants-seed3/mutants/bench0/test=reset_phy.log.cmd`` repeats
the failing run, and likewise for the other draws and runs.

Gate-level simulation of the two netlists was not repeated here. Why
Verilator's scheduler misses the edge was not traced inside Verilator.

7.4 Release 1.3
---------------

Since commit 44b099f the register unit, the command queues' head pointers,
the write-data buffer's beat count and the replay tracker's timer have been
placed behind clock gates (commits fd8eae3, 4103f1e and acfb059). The draw
follows each expression's text, so the mutants of every draw and their
numbers changed. The RTL, the testbench and the model of commit 187e0d5 equal
those of commit acfb059. Draws 1 to 8 were run with the command at the head of
this section, and the default draw with the command below.

::

  signoff run signoff/dlrx.toml --only mutants -j 3 --out build/signoff/mutants-default

The results on commit 187e0d5 are listed below, in the form of section 7.1.

======= ==================== ============ ============ ==========================
Draw    Runs, no mutant on   All modules  Control      Survivors
======= ==================== ============ ============ ==========================
1       all pass             30 of 30     17 of 20     101, 104, 107
2       reset_phy fails      not reached  not reached  not reached
3       reset_phy fails      not reached  not reached  not reached
4       all pass             26 of 30     17 of 20     2, 10, 28, 32, 90, 94, 110
5       all pass             30 of 30     19 of 20     108
6       all pass             28 of 30     19 of 20     0, 15, 107
7       reset_core and       not reached  not reached  not reached
        xcheck fail
8       all pass             24 of 30     19 of 20     7, 9, 16, 23, 25, 26, 95
default all pass             27 of 30     20 of 20     1, 2, 27
======= ==================== ============ ============ ==========================

The same three draws fail with no mutant on. Their failing runs and first
error lines are those of commit 44b099f in section 7.1, at the same times.
Draws 1 and 6 catch one control mutant more than on commit 44b099f. The
default draw leaves a third survivor and passes with 27 of 30 caught. Draw 8
still misses the all-modules bar with 24 of 30. The survivors of draws 1, 4,
5, 6 and 8 were not analysed.

The cause was checked by the method of section 7.2. In each failing draw the
check's ``mutants/mutated.v`` places a mutant gate at the asynchronous clear
of a reset synchronizer, and no passing draw does. A copy of each netlist with
that clear taken from the port again was built and run with the check's own
commands, with no mutant on (the copies are not kept). The gates and the
outcome are listed below.

===== ====== ============================================= =============== ==============
Draw  Mutant Gate in the instrumented netlist              Clear of        Twelve runs,
                                                                           clear restored
===== ====== ============================================= =============== ==============
2     15     ``assign _2018_ = phy_rst_n | _2167_[15];``   u_rst_sync_phy  all pass
3     148    ``assign _2165_ = phy_rst_n | _2167_[148];``  u_rst_sync_phy  all pass
7     24     ``assign _2028_ = rst_n | _2167_[24];``       u_rst_sync_core all pass
===== ====== ============================================= =============== ==============

The copy of draw 3 rebuilt without a change fails ``reset_phy`` at
3641.771 ns, as the check does. Draw 3 also gates the clock pin of
``u_rd_queue.g_entry[10].u_gate.u_icg`` (mutant 3, ``assign _2005_ = clk |
_2167_[3];``), and with that pin alone taken from ``clk`` again ``reset_phy``
still fails at the same line. Draw 7 also gates ``ring_rst_n`` where it
enters the scan bypass of ``u_rst_sync_ring`` (mutant 5, mutant 4 on commit
44b099f), not its clear. With that gate alone removed, ``reset_core`` and
``xcheck`` still fail at the same lines. No failure of the three draws has
another cause.

The default draw leaves the three survivors below, named as the check reports
them. Mutants 1 and 2 are the two survivors of section 3, and mutant 27 is
the counter gate mutant of that section. ``make proof-counter-gate`` passes
on commit 187e0d5, with the proof holding in 2 s and its twin failing at step
3 in 1 s. The check does not count mutant 27 as proved equivalent.

====== ============================================================== =============================
Mutant Check's report                                                 Change
====== ============================================================== =============================
1      ``rtl/dlrx_regs.sv:235``, ``u_ring.u_core_ready_sync.d`` stuck ``u_regs.access_done`` loses
       at 1 in ``access_done <= 1'b0;``                               its reset
2      ``rtl/dlrx_phy_fifo.sv:71``, ``u_phy_fifo.write_hold`` stuck   ``u_phy_fifo.hold_age``
       at 1 in ``hold_age[0] && write_hold``                          ignores the write hold
27     ``rtl/dlrx_regs.sv:167``, ``!rst_sync_n || counter_clear[i]``  the clock gate of counter 3
       stuck at 1 in ``u_regs.g_counter[3].u_gate.enable``            is held open
====== ============================================================== =============================

Waveforms and gate-level simulation were not repeated on commit 187e0d5. The
catch rates of draws 2, 3 and 7 remain unknown, because the check stops at
the run with no mutant on.

Release 1.4.1 drives the reset ports from module processes (section 9.1),
after which draws 2, 3 and 7 run to the end at both levels, and section 9
answers the survivors of every draw.

8 Testbench of release 1.4
==========================

Release 1.4 adds ERROR_MASK at 8'h0D by a metal-only ECO (level
``dlrx-eco2``). The testbench and the model are locked, so their change is
two patches, ``eco/dlrx-eco2/tb/dlrx_tb.sv.patch`` and
``eco/dlrx-eco2/model/dlrx_ref_pkg.sv.patch``, which ``make eco2-sources``
applies with ``patch --fuzz=0`` to copies in ``build/dlrx-eco2/src/``. They
were written from the interface specification, sections 4.2, 5 and 5.2,
before the register unit's patch and apart from it. The model holds the four
mask bits, which a write sets to the written bits 3:0 and ``rst_n`` clears,
and its STATUS bit 2 is the OR over n of ERROR_SUMMARY bit n AND NOT mask bit
n. Its register list ends at 8'h0D (``NUM_REGS`` 14). The checks added to
each run are listed below. Every write of ERROR_MASK checks that its reply
carries the written data with status 0, and every read of it that bits 31:4
read 0. A mask sweep over a set of ERROR_SUMMARY bits writes each mask bit
alone, each bit left out, 4'hF, the summary's own bits and 0, the first ten
with random bits 31:4, and reads STATUS before and after each write, the mask
and ERROR_SUMMARY after it.

============ ===========================================================================
Run          Checks added for release 1.4
============ ===========================================================================
workload     a random ERROR_MASK held through the traffic, read at the end
errors       a mask sweep over bit 0 alone; with every bit masked, runs failed by
             CRC and by a gap and a malformed flit set bits 0 to 2, STATUS bit 2
             reads 0 and the counters read as the model; with bits 2 and 0 masked
             (written as 32'hFFFF_FFF5), three counters cleared, the summary kept,
             then cleared bit by bit, STATUS bit 2 falling at the clear of bit 1
             while bit 2 is still 1; the mask kept through the clears. Not of the
             mask: replay flits with a run length over 4 and with another number,
             in turn over 16 phases, each dropped and the request repeated only
             after the timeout (see below)
proto        mask sweep over bit 2 alone; 8'h0D answers a read and a write with
             status 0; each of the 32 bits written alone, then 32'hFFFF_FFFF,
             32'hA5A5_5A5A, 32'h5A5A_A5A5 and 32'hFFFF_FFF0, each read back with
             bits 31:4 at 0
full         mask sweeps over bit 3 alone (staging overrun) and over all four bits
reset_core   4'hF masks every bit before a core reset, the reset clears the mask,
             and a malformed flit after it shows in STATUS bit 2; 8'h0D answers
             status 1 to a read and a write during a core reset; four core resets
             with the mask at 4'hF, a write of it during each (status 1), then a
             read (status 0, mask 0) or a write (status 0 and taken, or status 1
             and not) arriving 8.0, 6.5, 5.0 and 3.5 ns after ``rst_n`` rose, in
             the first ring cycle after the reset; four writes crossing when a
             core reset begins, answered with status 0 or 1, with the mask at 0
             after each
reset_phy    the mask at 4'b1101 hides bits 3, 2 and 0; a PHY reset in traffic keeps
             it and sets bit 1, which shows in STATUS bit 2; the mask read in the
             first ring cycle after ``phy_rst_n`` rose; then bits 3, 2 and 0
             cleared and a mask sweep over bit 1 alone
reset_ring   the mask kept across a ring reset; read, and in a second ring reset
             written, in the first ring cycle after the reset; four ring resets
             aborting a write of the mask, after which it holds the old or the new
             bits (the new ones when the write was answered)
xcheck       4'b0101 written after a core reset is kept by the PHY and ring resets
             and cleared by the core reset in capture mode, read by the register
             checks that follow
============ ===========================================================================

Because the register list of the model now ends at 8'h0D, every register
check of the base runs (``check_registers``, the reads of ``xcheck`` and the
counter loop of ``proto``) reads ERROR_MASK too. The counter loop of
``proto`` also writes a random value to it. The mask checks that follow the
loop end with the mask at 0, so the ERROR_SUMMARY checks after them run
unmasked as before. Every other mask check ends with the mask at a value that
the model holds and the next check expects. The changed lines of release
1.3's checks are listed below.

============ ============================ ============================ ========================
Run          Release 1.3                  Release 1.4                  Reason
============ ============================ ============================ ========================
proto        first address read and       8'h0E                        8'h0D is a register
             written as one without a                                  (section 5.2)
             register: 8'h0D
proto        random addresses without a   from 8'h0E up (``NUM_REGS``  the same
             register drawn from 8'h0D up 14, the line is unchanged)
errors,      ``expect_summary``: STATUS   STATUS bit 2 equals the      ERROR_MASK keeps its
proto, full, bit 2 equals the OR of the   model's, which equals the    bits out of STATUS bit
reset_core,  expected ERROR_SUMMARY bits  OR of the expected bits AND  2 (section 5.2); with
reset_phy,                                NOT the model's mask         the mask at 0 the check
reset_ring                                                             is the old one
============ ============================ ============================ ========================

The STATUS check of run ``errors`` while discarding (bit 2 at 1 after a run
failed by CRC) and the STATUS read of run ``reset_core`` after a core reset
(32'h0000_0003) stay as they were: the mask is 0 at the first, and the reset
clears both registers before the second. The check ``after a ring reset`` of
run ``reset_ring`` now runs with the mask at 4'b1010, which leaves bits 2 and
0 unmasked, so its outcome is that of release 1.3.

Two rules are not checked at the ports. A write of ERROR_MASK at the same
edge as an event or a clear of ERROR_SUMMARY cannot be timed from the ring,
and section 5.2 leaves it to a proof on the register unit. The edge at which
a ring access reaches the core near the end of a core reset is not fixed
either (section 6.5), so a write arriving then may answer status 1; the bench
asks only that status 0 means the write was taken.

On release 1.3's register unit, copied unchanged to
``build/dlrx-eco2/src/rtl/dlrx_regs.sv`` in place of the RTL patch, all twelve
runs fail (``signoff run signoff/dlrx-eco2.toml --only bench``), and every
error line names ERROR_MASK or a STATUS bit 2 read with a mask bit set in the
model: 8'h0D answers status 2, reads 0 and keeps no bits. The counts below
are from a copy of the bench that prints every error (the bench prints 40),
for the patches of commit c6246e7. The new checks of unchanged function pass
there: ERROR_SUMMARY, its clears and the counters with a mask written, the
status 1 answers during a core reset, the writes crossing a core reset, which
meet it in each case, and the dropped replay flits over 16 phases. The base
bench passes all twelve runs at level ``dlrx``, and ``signoff lock`` passes.

============ ====== ============================================================================
Run          Errors First error line
============ ====== ============================================================================
workload     3      ``ERROR 622.771 ns: write of ERROR_MASK answered with status 2, expected 0``
peak         1      ``ERROR 20852.771 ns: read of ERROR_MASK answered with status 2, expected 0``
latency      1      ``ERROR 15752.771 ns: read of ERROR_MASK answered with status 2, expected 0``
errors       59     ``ERROR 1242.771 ns: write of f9377761 to ERROR_MASK answered with status 2
                    and data f9377761``
proto        132    ``ERROR 1052.771 ns: write of 46e631e1 to ERROR_MASK answered with status 2
                    and data 46e631e1``
full         81     ``ERROR 2402.771 ns: write of e3480bf1 to ERROR_MASK answered with status 2
                    and data e3480bf1``
wrap         1      ``ERROR 65582.771 ns: read of ERROR_MASK answered with status 2, expected 0``
reset_core   30     ``ERROR 24682.771 ns: write of 0000000f to ERROR_MASK answered with status 2
                    and data 0000000f``
reset_phy    52     ``ERROR 3542.771 ns: write of 0000000d to ERROR_MASK answered with status 2
                    and data 0000000d``
reset_ring   15     ``ERROR 3502.771 ns: write of 0000000a to ERROR_MASK answered with status 2
                    and data 0000000a``
order        1      ``ERROR 11272.771 ns: read of ERROR_MASK answered with status 2, expected 0``
xcheck       7      ``ERROR 1052.771 ns: read of ERROR_MASK answered with status 2, expected 0``
============ ====== ============================================================================

With the register unit's patch (``eco/dlrx-eco2/rtl/dlrx_regs.sv.patch``,
SHA-256 ``d6a17b17...642c2``, run as a black box and not read), all twelve
runs pass with the bench and model of commit c6246e7, and eight of them
(``errors``, ``proto``, ``full``, ``reset_core``, ``reset_phy``,
``reset_ring``, ``xcheck`` and ``workload``) pass with ``+seed=`` 2 to 5 as
well. The writes that arrive in the first ring cycle after a core reset were
answered with status 0 and taken, and the four writes that cross the start
of a core reset with status 1. The runs are longer than release 1.3's:
``errors`` 41 to 53 us of its 60 us watchdog, ``proto`` 19 to 28 us,
``full`` 33 to 41 us, ``reset_core`` 67 to 75 us, ``reset_phy`` 18 to 23 us
and ``reset_ring`` 10 to 12 us; the others are unchanged.

``signoff run signoff/dlrx-eco2.toml --only coverage,mutants`` passes.
Coverage is 100% of lines (638 of 638) and 99.66% of branches (295 of 296,
the ``else`` at line 226 of ``rtl/dlrx_ring_node.sv`` as before). The default
draw catches 27 of 30 over all modules and 20 of 20 in control logic, and its
survivors are the three of release 1.3 (section 7.4): ``access_done`` losing
its reset (now line 257 of the patched ``dlrx_regs.sv``), the write hold of
``hold_age`` in the PHY FIFO, and the clock gate of counter 3 held open (now
line 169). Draws 1, 4, 5, 6 and 8 on commit c6246e7 with the RTL patch give
the figures below, beside those of release 1.3 in section 7.4. Draws 2, 3
and 7, which stop at a run with no mutant on (section 7.2), were not run.
Each draw holds two to four mutants of the patched ``dlrx_regs.sv``, and
every one of them but the two release 1.3 survivors of the default draw is
caught or proved equivalent. One of them names the mask (draw 6's mutant 97),
and run ``xcheck`` catches it. The check's report was read for the place and
verdict of each mutant; the RTL patch itself was not read.

======= ============ ============ ========================== ==========================
Draw    All modules  Control      Survivors                  Release 1.3 (section 7.4)
======= ============ ============ ========================== ==========================
1       30 of 30     17 of 20     101, 104, 107              the same
4       26 of 30     17 of 20     2, 10, 28, 32, 90, 94, 110 the same
5       30 of 30     19 of 20     108                        the same
6       28 of 30     18 of 20     0, 15, 95, 108             0, 15, 107; 19 of 20
8       24 of 30     19 of 20     7, 9, 16, 23, 25, 26, 95   the same
default 27 of 30     20 of 20     1, 2, 27                   the same
======= ============ ============ ========================== ==========================

Draw 6's mutant 108 is release 1.3's 107 (bit 4 of ``value - 9'd1`` in the
write-data buffer's ``used_commit``). Its mutant 95 (``u_replay.discarding_q``
stuck at 1 in ``timer_one_q``) survives the release 1.3 bench too: on release 1.3's
files at level ``dlrx`` the check sets it aside by its scan-mode rule and
draws another, while on the ECO's copy it is left a survivor. The bench does
not change that outcome.

The first bench patch (commit 990b9b3) moved the timing of run ``errors``,
and draw 5's mutant 103 (``u_replay.boundary`` stuck at 1), which the
release 1.3 bench catches there, survived: the mutant repeats the replay
request 12 or 13 cycles after a dropped replay flit instead of after
REPLAY_TIMEOUT, but only at some phases of ``phy_clk`` against ``clk``. The
release 1.3 bench caught it with ``+seed=`` 1 to 8 in all eight runs of
``errors``, the first patch in two. Commit c6246e7 adds sixteen cases of the
two dropped replay flits in turn, each 1/16 of a ``clk`` period later, as
commit 5cf2ed8 did for release 1.2, and moves the mask sweep over bit 1 alone
to run ``reset_phy`` to keep ``errors`` within its watchdog. The mutant is
then caught with ``+seed=`` 1 to 12 in every run, and draw 5 gives release
1.3's figures.

9 Testbench of release 1.4.1
============================

Release 1.4.1 changes the testbench alone. The RTL, the draws and the layout
are those of release 1.4, and the bench and the model are not locked for this
release. Every section below holds at both levels: the base bench at
``dlrx``, and at ``dlrx-eco2`` the same bench with release 1.4's patches
carried onto it (``eco/refresh_patch.sh``), which still apply with
``patch --fuzz=0``.

9.1 Reset drive
---------------

The three reset ports are written by module processes, each waiting on a
request variable that the class tasks set through ``drive_rst_n``,
``drive_phy_rst_n`` and ``drive_ring_rst_n``. Each task returns once its
port holds the value, in the same time step, so the steps that follow see the
port as before. No task of ``bench_steps`` writes a reset port, in tb/ or in
the patched copy of ``dlrx-eco2``. No other input reaches an asynchronous
clear or a clock pin: the clocks come from module processes, ``scan_mode``
from a clocked process, and ``scan_en`` stays at 0.

The cause of section 7.2 is shown by ``tests/cases/reset_drive``, which CI
runs in its unit step. Two flops share a reset port, one directly and one
through a zero-delay gate whose enable comes from a plusarg, as in the
check's copy of the RTL. A 0.2 ns pulse between two clock edges clears both
when a module process writes the port, and leaves the gated flop set when a
class task writes it. The case is built with the options of the check's
bench build and must give the outcomes below, or it fails.

============== ======================================== ========
Drive          Outcome of the 0.2 ns pulse              Required
============== ======================================== ========
class task     ``ERROR 2.850 ns: class drive, pulse     FAIL
               between edges left q at 10, expected
               00``
module process both flops cleared                       PASS
============== ======================================== ========

Reset widths and phases are unchanged. With the RTL, ten runs print the same
lines as before at both levels. Two runs differ by a count in their summary
line. In ``reset_core``, two core resets that meet at one instant (the reset
that ends as the next begins, in the second-reset-during-the-restart step)
now show a release of zero width between them, which no flop sees, so the
summary counts 114 core resets instead of 113 (122 instead of 121 at
``dlrx-eco2``). In ``xcheck``, a core reset falls at the same instant as a
``clk`` edge at 4903.463 ns, and the bench's monitor now reads the port as
still high at that edge and counts one more write credit (482 instead of
481). Release 1.4's mask checks in runs ``reset_core``, ``reset_phy`` and
``reset_ring`` keep their outcomes.

9.2 Draws with the new drive
----------------------------

Every draw was run at both levels on commit 186eaac, which changes only the
reset drive, with the command below (run 38 of the run record).

::

  signoff run signoff/LEVEL.toml --only mutants [--seed N] -j 3 --out build/signoff/m-LEVEL-sN

Every run passes with no mutant on in every draw, so draws 2, 3 and 7 are
judged for the first time. Every draw but draw 8 meets both bars, and draw 8
misses the all-modules bar as before. The figures are below, with the
check's own numbers for the survivors.

======= ========== ========== ========== ========== ===========================================
Draw    ``dlrx``   ``dlrx``   ``dlrx-    ``dlrx-    Survivors
        all        control    eco2``     eco2``
                              all        control
======= ========== ========== ========== ========== ===========================================
1       30 of 30   17 of 20   30 of 30   17 of 20   101, 104, 107
2       30 of 30   15 of 20   30 of 30   15 of 20   93, 94, 107, 108, 109
3       27 of 30   18 of 20   28 of 30   18 of 20   1 (``dlrx`` alone), 16, 17, 98, 104
4       26 of 30   17 of 20   26 of 30   17 of 20   2, 10, 28, 32, 90, 94, 110
5       30 of 30   19 of 20   30 of 30   19 of 20   108
6       28 of 30   19 of 20   28 of 30   18 of 20   ``dlrx`` 0, 15, 107; ``dlrx-eco2`` 0, 15,
                                                    95, 108
7       26 of 30   19 of 20   26 of 30   19 of 20   0, 5, 18, 27, 102
8       24 of 30   19 of 20   24 of 30   19 of 20   7, 9, 16, 23, 25, 26, 95
default 27 of 30   20 of 20   27 of 30   20 of 20   1, 2, 27
======= ========== ========== ========== ========== ===========================================

9.3 Verdicts by draw
--------------------

Every survivor of section 9.2 has one verdict, listed below for each draw.
The two columns give the check's number at each level, and the place is
the line of the RTL (of the patched register unit in parentheses, where
it differs). A mutant is caught by the first run that fails with it on the
check's own instrumented netlist of the draw, rebuilt with the new bench at
both levels. A proof runs in ``make proofs`` with a twin that must fail, and
sections 9.4 to 9.7 describe each check and proof. Draw 6's mutant 95 is
set aside by the check at ``dlrx`` (shown in parentheses) and survives at
``dlrx-eco2``.

The survivors of draw 1 are below.

====== ====== ====================== ============================ ====================================== ========================
dlrx   eco2   Place                  Change                       Shown at the ports by                  Verdict
====== ====== ====================== ============================ ====================================== ========================
101    101    dlrx_phy_fifo.sv:78    ``write_wrapped`` kept       replay flit at edges 4 and 5 of a      caught by ``reset_phy``
                                     through the write hold       one-edge PHY reset, 8 words after the
                                                                  last hold, must be taken
104    104    dlrx_ring_node.sv:86   ``start_wait[1]`` inverted   an access that meets a core reset is   caught by ``reset_core``
                                                                  answered with status 1 within 16 ring
                                                                  cycles
107    107    dlrx_stage_buf.sv:106  ``used_q[8]`` held at 0 in   one entry freed from a full staging    caught by ``order``
                                     ``used_q - 1``               buffer returns one credit, with no
                                                                  overrun
====== ====== ====================== ============================ ====================================== ========================

The survivors of draw 2 are below.

====== ====== ====================== ============================ ====================================== ========================
dlrx   eco2   Place                  Change                       Shown at the ports by                  Verdict
====== ====== ====================== ============================ ====================================== ========================
93     93     dlrx_phy_fifo.sv:80    ``write_wrapped`` set at     replay flit at edges 4 and 5 of a      caught by ``reset_phy``
                                     every write but index 7      one-edge PHY reset, 9 words after the
                                                                  last hold, must be taken, at some
                                                                  phases of ``phy_clk`` against ``clk``
94     94     dlrx_wdata_buf.sv:62   bit 0 of ``used_commit - 1`` a slot freed at an odd count before a  caught by ``wrap``
                                     held at 1                    rollback, then the 256th slot taken on
                                                                  credits overruns
107    107    dlrx_replay.sv:106     ``s2_candidate`` held at 1   replay flit 0 with word 0 before the   caught by ``xcheck``
                                     after a reset                guard end and word 1 after it must not
                                                                  end the restart
108    108    dlrx_replay.sv:162     ``candidate`` ignores        nothing, since words of kind DISCARD   proved, ``make
                                     ``discarding_q``             meet ``discarding_q`` at 1             proof-tracker-pair``
109    109    dlrx_stage_buf.sv:73   ``written_q`` held in reset  command flits back to back are         caught by ``order``
                                                                  released within 12 cycles
====== ====== ====================== ============================ ====================================== ========================

The survivors of draw 3 are below.

====== ====== ====================== ============================ ====================================== ========================
dlrx   eco2   Place                  Change                       Shown at the ports by                  Verdict
====== ====== ====================== ============================ ====================================== ========================
1      --     dlrx_regs.sv:228       bit 12 of the no-register    a read with status 2 carries data 0    caught by ``proto``
                                     read value
16     16     dlrx_reset_sync.sv:15  the PHY synchronizer         a replay flit whose word 0 lands at    caught by ``reset_phy``
                                     releases one edge early      the second edge after a PHY reset is
                                                                  not taken
17     17     dlrx_replay.sv:170     ``accept`` held at 1         replay flit 0 flushed by a PHY reset   caught by ``xcheck``
                                                                  while its word 1 is decided must not
                                                                  end the link restart
98     98     dlrx_stage_buf.sv:73   the staging overrun flag     nothing, since the flag is read only   proved, ``make
                                     kept through a core reset    after a control flit's first word      proof-stage-overrun``
                                                                  rewrote it
104    104    dlrx_wdata_buf.sv:89   ``alloc_ptr`` reset to 256   nothing, since a rollback reloads      proved, ``make
                                                                  ``alloc_ptr`` after every reset before proof-wdata-alloc-reset``
                                                                  a commit copies bit 8
====== ====== ====================== ============================ ====================================== ========================

The survivors of draw 4 are below.

====== ====== ====================== ============================ ====================================== ========================
dlrx   eco2   Place                  Change                       Shown at the ports by                  Verdict
====== ====== ====================== ============================ ====================================== ========================
2      2      dlrx_stage_buf.sv:94   ``has_commands & room``      command flits back to back are         caught by ``order``
                                     inverted in ``written_q``    released within 12 cycles
10     10     dlrx_reset_sync.sv:15  the PHY synchronizer         a replay flit whose word 0 lands at    caught by ``reset_phy``
                                     releases one edge early      the second edge after a PHY reset is
                                                                  not taken
28     28     dlrx_cmd_queue.sv:108  a reserved bit of read-queue a read command with reserved bit 59    caught by ``order``
                                     entries held at 0 at the     set passes unchanged
                                     head
32     32     dlrx_flit_asm.sv:67    run length 5 predicted as    nothing, since the tracker's decision  proved, ``make
                                     its maximum                  two cycles later realigns or drops     proof-tracker-pair``
90     90     dlrx_wdata_buf.sv:78   ``alloc_ptr[2]`` held at 0   a slot handed back while bit 2 is 1    caught by ``wrap``
                                     in ``alloc_ptr - 1``         puts later data four slots off
94     94     dlrx_replay.sv:200     ``data_withdraw`` ignores    nothing, since the buffer takes a      proved, ``make
                                     ``s2_data``                  withdraw only two cycles after a data  proof-tracker-pair``
                                                                  flit
110    110    dlrx_ring_node.sv:79   ``complete`` ignores         status 1 for an access done just       left (section 9.6)
                                     ``core_ready_ring``          before a core reset, which section 6.5
                                                                  does not require
====== ====== ====================== ============================ ====================================== ========================

The survivors of draw 5 are below.

====== ====== ====================== ============================ ====================================== ========================
dlrx   eco2   Place                  Change                       Shown at the ports by                  Verdict
====== ====== ====================== ============================ ====================================== ========================
108    108    dlrx_wdata_buf.sv:69   ``used_commit[8]`` held at 0 with 256 slots committed and none      caught by ``wrap``
                                     in ``write_commit``          read, the data flit after a replay
                                                                  flit must not overwrite the oldest
====== ====== ====================== ============================ ====================================== ========================

The survivors of draw 6 are below.

====== ====== ====================== ============================ ====================================== ========================
dlrx   eco2   Place                  Change                       Shown at the ports by                  Verdict
====== ====== ====================== ============================ ====================================== ========================
0      0      dlrx_phy_fifo.sv:71    ``hold_age[0]`` held at 1    in capture mode a PHY reset low at one caught by ``xcheck``
                                                                  edge drops the words of edges 1 to 3
15     15     dlrx_reset_sync.sv:15  the ring synchronizer        a write at the second ``ring_clk``     caught by ``reset_ring``
                                     releases one edge early      edge after the rise is dropped
(95)   95     dlrx_replay.sv:298     the replay timer counts      nothing, since every wait begins with  proved, ``make
                                     outside a wait               a request that loads the timers        proof-replay_timer_idle``
107    108    dlrx_wdata_buf.sv:62   bit 4 of ``used_commit - 1`` the count left 16 low wraps below 0 as caught by ``wrap``
                                     held at 0                    the buffer drains, and the next data
                                                                  flit overruns
====== ====== ====================== ============================ ====================================== ========================

The survivors of draw 7 are below.

====== ====== ====================== ============================ ====================================== ========================
dlrx   eco2   Place                  Change                       Shown at the ports by                  Verdict
====== ====== ====================== ============================ ====================================== ========================
0      0      dlrx_wdata_buf.sv:351  bit 5 of the next ``owed_q`` nothing, since the credits owed never  proved, ``make
                                     lost                         reach 32                               proof-wdata-owed-bit5``
5      5      dlrx_reset_sync.sv:23  the ring synchronizer passes in capture mode a ring reset aborts a  caught by ``xcheck``
                                     1 in capture mode            write, with ``ring_out_valid`` at 0
18     18     dlrx_wdata_buf.sv:79   ``used_back`` subtracts 0    after a replay flit with another       caught by ``wrap``
                                                                  number in a data position, the 256th
                                                                  slot taken on credits overruns
27     27     dlrx_flit_asm.sv:172   ``low_load`` also at kind    nothing with ``scan_en`` at 0, since   proved for functional
                                     NONE                         the extra word 0 copy is read by no    operation, ``make
                                                                  one                                    proof-tracker-pair``
102    102    dlrx_ring_node.sv:90   ``start_wait`` wraps instead an access that meets a core reset is   caught by ``reset_core``
                                     of holding                   answered with status 1 within 16 ring
                                                                  cycles
====== ====== ====================== ============================ ====================================== ========================

The survivors of draw 8 are below.

====== ====== ====================== ============================ ====================================== ========================
dlrx   eco2   Place                  Change                       Shown at the ports by                  Verdict
====== ====== ====================== ============================ ====================================== ========================
7      7      dlrx_ring_node.sv:130  ``reply_local`` never true   a read answered with status 1 carries  caught by ``reset_core``
                                     by status                    data 0
9      9      dlrx_unpack.sv:61      ``opcode[0]`` ignored in the only an entry of opcode 2'b11, which   left (section 9.5)
                                     write decode                 is malformed and never released
16     16     dlrx_reset_sync.sv:23  the PHY synchronizer ignores in capture mode a replay flit from the caught by ``xcheck``
                                     ``scan_mode``                first edge after the rise is taken
23     23     dlrx_wdata_buf.sv:62   ``used_alloc[1]`` held at 1  a slot freed at a commit leaves the    caught by ``wrap``
                                     in the commit count          count two high after a rollback
25     25     dlrx_wdata_buf.sv:70   ``write_next`` ignores the   a data flit in the cycle a replay flit caught by ``wrap``
                                     rollback                     is taken, 255 of 256 slots committed,
                                                                  must be written
26     26     dlrx_cmd_queue.sv:175  write-queue entry 5, bit 1   nothing with ``scan_en`` at 0, since   proved, ``make
                                     held at 1                    every write entry holds opcode 2'b10   proof-wr-queue-entry``
95     95     dlrx_replay.sv:170     ``!flush`` held at 1 in      replay flit 0 flushed by a PHY reset   caught by ``xcheck``
                                     ``accept``                   while its word 1 is decided must not
                                                                  end the link restart
====== ====== ====================== ============================ ====================================== ========================

The survivors of the default draw are below.

====== ====== ====================== ============================ ====================================== ========================
dlrx   eco2   Place                  Change                       Shown at the ports by                  Verdict
====== ====== ====================== ============================ ====================================== ========================
1      1      dlrx_regs.sv:235 (257) ``access_done`` loses its    nothing, since only a status-1 reply's proved, ``make
                                     reset                        unsent data changes                    proof-access-done``
2      2      dlrx_phy_fifo.sv:71    ``write_hold`` held at 1 in  in capture mode, one-edge PHY resets   caught by ``xcheck``
                                     ``hold_age``                 at edges 1 and 5 drop the words of
                                                                  edges 6 and 7
27     27     dlrx_regs.sv:167 (169) the clock gate of counter 3  nothing, since the counter's next      proved, ``make
                                     held open                    value equals its value at every        proof-counter-gate``
                                                                  skipped edge
====== ====== ====================== ============================ ====================================== ========================

9.4 Write-data buffer
---------------------

Draws 2 to 8 of sections 7.4 and 8 leave nine mutants in the write-data
buffer (``rtl/dlrx_wdata_buf.sv``). Each one is the same change at both
levels and carries the same number, except in draw 6, where the mutant of
line 62 is 107 at ``dlrx`` and 108 at ``dlrx-eco2``. The buffer counts the
slots in use twice, up to the allocation pointer (``used_alloc``) and up to
the commit pointer (``used_commit``). A rollback copies the second count into
the first, and a commit copies the first into the second, so an error that
reaches ``used_alloc`` through a rollback stays until the next core reset.
The mutants are listed below with what the ports must show to reveal them.

===== ========= ==== ================================== ============================================= ===========================
Draw  Mutant    Line Change                             Shown at the ports by                         Outcome
===== ========= ==== ================================== ============================================= ===========================
2     94        62   bit 0 of ``used_commit - 1`` stuck a slot freed at an odd count between a commit caught by ``wrap``
                     at 1                               and a rollback leaves the count one high, so
                                                        the 256th slot taken on credits overruns
4     90        78   ``alloc_ptr[2]`` stuck at 0 in     a slot handed back while bit 2 of             caught by ``wrap``
                     ``alloc_minus``                    ``alloc_ptr`` is 1 moves the pointer four
                                                        slots too far, and later data land in the
                                                        wrong slots
5     108       69   ``used_commit[8]`` stuck at 0 in   with every slot committed and none read, the  caught by ``wrap``
                     ``write_commit``                   data flit that follows a replay flit at once
                                                        is written over the oldest slot
6     107, 108  62   bit 4 of ``used_commit - 1`` stuck the count left 16 low by a rollback wraps     caught by ``wrap``
                     at 0                               round below 0 when the buffer drains, and
                                                        the next data flit overruns
7     18        79   ``used_back`` subtracts 0, so a    the overrun of the 256th slot taken on        caught by ``wrap``
                     slot handed back stays counted     credits, after any replay flit with another
                                                        number in a data flit's place
7     0         351  bit 5 of the next ``owed_q`` stuck nothing, because credits owed stay below 32   proved by ``make
                     at 0                                                                             proof-wdata-owed-bit5``
3     104       89   ``alloc_ptr`` reset to 256         nothing, because a rollback loads             proved by ``make
                                                        ``alloc_ptr`` from ``commit_ptr`` after every proof-wdata-alloc-reset``
                                                        reset before a commit can copy bit 8
8     25        70   ``write_next`` ignores the         a data flit in the cycle in which a replay    caught by ``wrap``
                     rollback                           flit is taken, with every slot allocated but
                                                        one committed, is not written, and its slot
                                                        keeps the corrupted first copy
8     23        62   ``used_alloc[1]`` stuck at 1 in    a slot freed at a commit while bit 1 of       caught by ``wrap``
                     the commit's count                 ``used_alloc`` is 0 leaves the count two high
                                                        after a rollback
===== ========= ==== ================================== ============================================= ===========================

No run met these cases. The runs free slots between a commit and a rollback
only in traffic that never fills the buffer again, and the full buffers of
run ``full`` come before any such rollback. The replay flits with another
number of run ``errors`` hand back a slot at one value of the low five bits
of ``alloc_ptr``. The replay flits taken with every slot in use (F-5) meet a
buffer whose oldest slot has already been read ahead into the ``sch_wd``
queue, and their first data flit arrives after the decision.

Run ``wrap`` now ends with the steps below, after its own checks, so its
earlier stimulus and random draws are unchanged. It runs with ``phy_clk`` at
the ``clk`` period, so words arrive one a cycle and a data flit meets the
decision on the replay flit in front of it. The steps take 7 us of simulated
time, and the run ends at 73 us of its 120 us watchdog.

==== ======================================================================= ================
Step Stimulus and check                                                      Mutants
==== ======================================================================= ================
1    24 runs failed by CRC while ``sch_wd`` drains a backlog of 160 slots,   94, 107, 108, 23
     ready at 50 %
2    256 slots taken on credits behind a stalled ``sch_wr`` and ``sch_wd``,  94, 107, 108, 23
     with no replay request and OVERRUNS as expected
3    a replay flit at the first data position, with every slot committed and 108 (draw 5)
     none read, followed at once by a data flit sent without a credit
4    with 255 slots in use, the first data flit of a run corrupted, then the 25
     replay flit that sends it again into the last slot
5    replay flits with another number in place of the second data flit of a  90
     two-write run, eight cases moving on by 33 slots
6    step 2 again, then the register check                                   18
==== ======================================================================= ================

Step 5 leaves every later write naming slots ahead of its data, as in run
``errors``. ``sch_wd`` then reads a slot as soon as it is committed, which
would hide the overwritten oldest slot of step 3, so step 5 comes after
steps 3 and 4.

After a core reset the tracker discards every word until it takes a replay
flit, and taking it is a rollback, which loads ``alloc_ptr`` from
``commit_ptr``. Before that no commit can copy ``alloc_ptr`` into
``commit_ptr``, and the macro address takes only bits 7:0, so bit 8 of the
reset value reaches no port. ``make proof-wdata-alloc-reset`` compares the
buffer with its mutant, both driven by the block's flit assembly and tracker
with every input of those free, the CRC results included. Every output of
the buffer and every macro pin but the written data, which both copies take
from the flit register, is proved equal by k-induction, with two lemmas: the
copies differ only in bit 8 of ``alloc_ptr``, and only while the tracker
discards and its stage 2 holds no control or data word. The macros are
stubs, because equal pins from equal contents give equal read data. The
formal reader takes no concurrent assertions, so both copies of the buffer
are made by ``proofs/mutate.py`` without its three. The proof holds in 52 s,
and its twin, which takes the buffer's decisions from free inputs, finds
outputs that differ at step 5 in 143 s.

``owed_q`` counts the write credits still to be strobed on
``frm_wr_credit``, and it falls by one in every cycle in which it is not 0.
A slot is freed one cycle after its second beat, so at most one a two
cycles. Dropped data flits return at most four credits at once, at the good
control flit that closes a run opened by a malformed flit, and such a run
takes at least ten words. The PHY gives at most one word a ``clk`` cycle
(800 MHz against 1.1 GHz, and at most equal in run ``peak``). Over any W
cycles the count therefore gains at most 0.5 W + 0.4 W + 4 and loses W while
it is above 0, so from a core reset it never comes near 32.

``make proof-wdata-owed-bit5`` proves that no port can show the mutant. It
uses the miter of the ``alloc_ptr`` proof above with the mutant of line 351,
but starts with a core reset, since the bound holds only from one. A bound on
``owed_q`` alone is not k-inductive, because a state with many credits owed
and a steady inflow repeats itself. The harness therefore proves, in the
same run, a weighted sum in tenths of a credit below 320: ten for each credit
owed and each credit returned, five for a slot being freed, and while a run
is dropped, ten for each data flit held in the run and in stage 2 and five
for a second data word in stage 1. Four lemmas bound what feeds it: the beat
queue's valid flag equals a count above 0, its last flags follow the count,
a freed slot leaves an even count, and a second data word in stage 1 means
the flit assembly's phase is 0. k-induction at depth 4 holds in 36 s. Its
twin takes the buffer's decisions from free inputs, so that credits return
faster than one a cycle, and finds outputs that differ at step 15 in 90 s.
With the sum's stage-1 term left out, the induction fails, and a cover run
reaches credits owed of 3 and more with a credit returned.

Each mutant was run through the twelve runs of its draw's instrumented
testbench, rebuilt with the new testbench and model, at ``dlrx`` and, with
the ECO patches applied, at ``dlrx-eco2``. The first error line of each is
listed below.

===== ========= =========== ================================================================================
Draw  Mutant    Level       First error
===== ========= =========== ================================================================================
2     94        dlrx        ``ERROR 67308.131 ns: replay request for 2919 not expected``
2     94        dlrx-eco2   ``ERROR 67397.213 ns: replay request for 2924 not expected``
4     90        dlrx        ``ERROR 69820.607 ns: write-data beat 1 of slot 189 wrong``
4     90        dlrx-eco2   ``ERROR 69900.599 ns: write-data beat 1 of slot 189 wrong``
5     108       dlrx        ``ERROR 67912.616 ns: write-data beat 1 of slot 181 wrong``
5     108       dlrx-eco2   ``ERROR 67992.608 ns: write-data beat 1 of slot 181 wrong``
6     107       dlrx        ``ERROR 66286.415 ns: replay request for 2623 not expected``
6     108       dlrx-eco2   ``ERROR 66979.073 ns: replay request for 2694 not expected``
7     18        dlrx        ``ERROR 71531.345 ns: replay request for 4032 not expected``
7     18        dlrx-eco2   ``ERROR 71611.337 ns: replay request for 4032 not expected``
8     25        dlrx        ``ERROR 69752.432 ns: write-data beat 0 of slot 185 wrong``
8     25        dlrx-eco2   ``ERROR 69831.515 ns: write-data beat 1 of slot 184 wrong``
8     23        dlrx        ``ERROR 67462.661 ns: replay request for 3004 not expected``
8     23        dlrx-eco2   ``ERROR 67533.563 ns: replay request for 2999 not expected``
===== ========= =========== ================================================================================

Every error comes from run ``wrap``, and all twelve runs pass with no
mutant on at both levels. Mutants 0 and 104 still pass the runs, as their
proofs say they must. The new steps change only the end of ``wrap``, and no mutant of
the default draw or of draws 4 and 8 was first caught by ``wrap`` before, so
no mutant that was caught can now survive. Draw 8 then catches 26 of 30 over
all modules at both levels, which meets the bar. The checks were not run
through the sign-off's own mutants check.

The runs' total walltime with no mutant on, from three alternating pairs on
one loaded machine, is listed below. Run ``wrap`` alone takes about 0.4 s of
processor time more at both levels.

========== ===================== =====================
Level      Before (s)            After (s)
========== ===================== =====================
dlrx       7.10, 5.80, 4.79      6.78, 6.26, 5.97
dlrx-eco2  5.18, 5.57, 6.11      6.02, 5.33, 7.34
========== ===================== =====================

9.5 Staging buffer, command queues and unpacker
-----------------------------------------------

Seven survivors of draws 1 to 4 and 8 on commit aabfe31 lie in the staging
buffer, the command queues and the unpacker. Each survives at both levels,
``dlrx`` and ``dlrx-eco2``, with the same number. Four are now caught by
three steps at the end of run ``order``, two are proved not to change a port,
and one is left. The steps are listed below. Their stimulus is fixed, and
their random addresses are drawn after the run's own stimulus.

=================== ============================================================
Step                Stimulus and check
=================== ============================================================
queue_reserved_bits 64 control flits with a read and a write each, every reserved
                    command bit set (bits 63:56 and 7:3), while both queues
                    stall. Each command must reach the scheduler as received
                    (section 2.4).
staging_one_freed   289 flits of one read each while the read queue stalls, so
                    that all 256 staging entries are in use and one flit waits
                    for a credit. One read is then taken, and the waiting flit
                    must pass with no replay request (section 3.3).
latency_stream      four command flits back to back at each of 25 phases, the
                    second with two commands and probed. Each of its commands
                    must be valid within 12 ``clk`` cycles (section 3.5).
=================== ============================================================

The survivors and their verdicts are listed below. Every catch was shown on
the check's instrumented netlist of the draw, at both levels.

===== ====== ======================================== ========================== ====================================
Draw  Mutant Change                                   Seen at the ports as       Verdict
===== ====== ======================================== ========================== ====================================
4     28     ``u_rd_queue.entry_q[139]`` (entry 1,    bit 59 of ``sch_rd_cmd``   caught by ``order``: read
             bit 59) stuck at 0 where the head is     at 0 for a read with the   ``f72a...`` transferred, expected
             selected, ``rtl/dlrx_cmd_queue.sv:108``  bit set, taken from entry  ``ff2a...``
                                                      1
1     107    ``used_q[8]`` stuck at 0 in ``used_q -   an overrun and a replay    caught by ``order``: replay request
             9'd1``, ``rtl/dlrx_stage_buf.sv:106``    request for a flit sent    not expected
                                                      with a credit
4     2      ``has_commands & room`` inverted for     a command valid 13 cycles  caught by ``order``: released after
             ``written_q``,                           after its flit             13 cycles
             ``rtl/dlrx_stage_buf.sv:94``
2     109    ``written_q`` reset while ``rst_sync_n`` the same                   caught by ``order``, the same line
             is 1, ``rtl/dlrx_stage_buf.sv:73``
8     26     ``u_wr_queue.g_entry[5].data_q[1]``      nothing in functional      proved by ``make
             stuck at 1,                              operation                  proof-wr-queue-entry``, twin fails
             ``rtl/dlrx_cmd_queue.sv:175``
3     98     ``overrun`` keeps its value through a    nothing                    proved by ``make
             core reset, ``rtl/dlrx_stage_buf.sv:73``                            proof-stage-overrun``, twin fails
8     9      ``opcode[0]`` stuck at 0 in ``opcode ==  nothing                    left (see below)
             OP_WRITE`` for ``wr_valid``,
             ``rtl/dlrx_unpack.sv:61``
===== ====== ======================================== ========================== ====================================

Mutant 28 changes only bit 59 of a read taken from entry 1 of the read queue,
a reserved bit that the earlier runs always sent as 0. Mutant 107 lets the
used count of the staging buffer pass from 256 to 511 at the first freed
entry and to 254 at the next, so the buffer reports no room between the first
two entries freed after it was full. Run ``full`` frees them four cycles
apart, too fast for the host to use the credit in between.

Mutants 2 and 109 keep ``written_q`` at 0 in operation, so no entry is read
speculatively, and every entry waits for its commit and a backlog read. A
flit alone is still released within 12 cycles (run ``latency`` reports 12
against 10 on the RTL). A backlog read also waits for a staging write, and
the next flit of a stream writes in that cycle, so the second command of a
streamed flit is released after 13 cycles at some phases.

Mutant 26 sets bit 1 of write-queue entry 5 as the head reads it. The
unpacker raises ``wr_valid`` only for opcode 2'b10, so every write entry
already holds bit 1 at 1. ``make proof-wr-queue-entry`` takes the unpacker
and both copies of the write queue, with every unpacker input free and
``test_enable`` at 0, and proves by induction that the queue outputs are
equal. Its lemmas state the queue's shape and that every live entry holds
bit 1 at 1. The twin leaves ``test_enable`` free, so that a scan shift writes
the entries with whatever the unpacker presents, and finds outputs that
differ at step 3. The mutant is therefore visible only with ``scan_en`` at 1,
outside functional operation.

Mutant 98 leaves the staging overrun flag set through a core reset. The
tracker reads the flag only at the edge after a control flit's second word
has reached stage 1, and the first word of that flit rewrites the flag at
open. ``make proof-stage-overrun`` takes the flit assembly with every input
free and both copies of the staging buffer (the macros stubbed), and proves
that the flags are equal at those edges. The twin compares them at every
edge and finds them apart at a reset. Both proofs read copies of the RTL
that stop before its simulation assertions, which the proof's reader does not
take. The write queue proof holds in 80 s and its twin fails in 26 s. The
overrun proof and its twin take 1 s each.

Mutant 9 makes ``wr_valid`` rise for opcode 2'b11 too. No released entry
holds that opcode. A control flit with such a command is malformed, so the
tracker does not commit it, and the staging buffer releases only committed
entries or a speculative read whose flit is committed in the cycle of the
read. The unpacker holds its entry until it is done, and the next staging
read waits for that. A proof would need the flit assembly, the tracker and
the staging buffer with its 256 entries, and was not written.

With no mutant on, all twelve runs pass at both levels. Run ``order`` grows
from 11 to 15 us of simulated time, about 0.1 s. The runs' total walltime
varied between 5.8 and 9.0 s over repeated runs of both benches on the shared
machine, so the totals below are the lowest seen.

=========== ============= ============
Level       Before        After
=========== ============= ============
dlrx        6.32 s        6.13 s
dlrx-eco2   6.81 s        5.76 s
=========== ============= ============

Every mutant that run ``order`` caught first in draws 4 and 8 and in the
default draw at level ``dlrx`` (45 in all) is still caught.

9.6 Reset synchronizers, ring node and register unit
----------------------------------------------------

The survivors of draws 1, 3, 4, 6, 7 and 8 at both levels were analysed on
commit aabfe31, each on the check's own instrumented netlist with the bench
built by the check's build command. Most of them move the release of a reset
synchronizer by one edge, or make a synchronizer ignore ``scan_mode`` or its
port in capture mode. Such a mutant shows at the ports only where a check
places the first word or packet after a release at a given edge, or drives a
reset in capture mode. The checks below were added for them, in steps placed
together above ``run_reset_ring``.

========== ============================================================ ==========
Run        Check                                                        Section
========== ============================================================ ==========
reset_phy  after a PHY reset low at 4 edges, a replay flit with word 0  6.3
           at the second edge after the rise and word 1 at the third is
           not taken, so the replay request repeats
reset_ring a write of SCRATCH that arrives at the second ``ring_clk``   6.4
           edge after ``ring_rst_n`` rises is dropped, with no reply,
           and SCRATCH keeps its value
xcheck     in capture mode, a ring reset aborts a write in flight, with 1.7, 6.1,
           ``ring_out_valid`` at 0 while it is low; after a PHY reset   6.4
           low at 4 edges, a replay flit from the first edge after the
           rise is taken
reset_core a read and a write of SCRATCH while the core reset is        4.2, 6.5
           released for less than one ``clk`` cycle around every
           ``ring_clk`` edge but the third after the request arrives;
           each is answered with status 1 within 16 ring cycles
========== ============================================================ ==========

In capture mode the synchronizers are bypassed, so a release takes effect at
once and the PHY word at the first edge after the rise is written (run
``xcheck``).

The check of run ``reset_core`` needs some explanation. The core reset rises
1.5 ``clk`` periods before the last ``clk`` edge ahead of a ring edge and
falls again between the ring edge and the next ``clk`` edge. The ring side's
synchronizer then samples the core as ready at that ring edge, while no core
flop ever leaves reset and no access is acknowledged. A ring edge that falls
on a ``clk`` edge is avoided first, since the two clocks drift by only 1 ps a
ring cycle. The ring node gives up on an access and answers it with status 1
at the first ring edge, from the fourth after the take, at which the core is
not ready. The mutants of ``start_wait`` answer only at every third or
fourth ring edge, and with the core shown ready at each of those, they give
no reply within 16 ring cycles.

The survivors and their verdicts are listed below. B is level ``dlrx`` and E
is level ``dlrx-eco2``, and each mutant carries the same number at both
levels.

================== ============================================== ===================================
Mutant (draw)      Change                                         Verdict
================== ============================================== ===================================
16 (3), 10 (4)     ``u_rst_sync_phy.reset_stage[0]`` stuck at 1,  caught by ``reset_phy``
                   the PHY reset released one edge early
15 (6)             ``u_rst_sync_ring.reset_stage[0]`` stuck at 1  caught by ``reset_ring``
5 (7)              ``u_rst_sync_ring`` passes 1 in capture mode   caught by ``xcheck``
16 (8)             ``u_rst_sync_phy`` ignores ``scan_mode``       caught by ``xcheck``
102 (7)            ``start_wait`` wraps round instead of holding  caught by ``reset_core``
104 (1)            ``start_wait[1]`` inverted                     caught by ``reset_core``
7 (8)              ``reply_local`` never true by status           caught by ``reset_core`` since
                                                                  commit aabfe31
1 (3, B only)      bit 12 of the ERROR_SUMMARY read value         caught by ``proto`` since commit
                                                                  aabfe31
110 (4)            ``complete`` ignores ``core_ready_ring``       left, see below
1 (default)        ``u_regs.access_done`` loses its reset         ``make proof-access-done``
27 (default)       the clock gate of counter 3 held open          ``make proof-counter-gate``
================== ============================================== ===================================

Mutant 110 of draw 4 differs at the ports only when a core reset begins less
than one ``clk`` period before the ring edge that samples the acknowledge of
an access that the core has already done. The original then answers with
status 1 and the mutant with status 0 and the register's data, in the same
cycle. Section 6.5 gives status 1 to an access that was crossing to the core
when the reset began, but not to one already done, and the crossing check of
run ``reset_core`` accepts status 0 with the data of before the reset for that
reason. No check can therefore tell the two apart.

Both proofs pass on commit cbb2c27. The counter gate proof holds in 6 s and
its twin fails at step 3 in 3 s. The ``access_done`` proof holds in 10 s, its
twin fails in 32 s and its cover is reached in 27 s. Each proof now runs a
second time on the register unit of release 1.4 (tasks ending in ``_eco2``),
with ERROR_MASK added to the state that both copies share, because the base
case could otherwise start the copies with the mask apart. There the counter
gate proof holds in 3 s and its twin fails at step 3 in 2 s, and the
``access_done`` proof holds in 4 s, its twin fails in 21 s and its cover is
reached in 30 s.

No mutant caught before was lost. Every mutant that runs ``reset_core``,
``reset_phy``, ``reset_ring`` or ``xcheck`` catch in the default draw and in
draws 4 and 8 (81 at level ``dlrx``, 82 at ``dlrx-eco2``) is still caught.
With no mutant on, all twelve runs pass at both levels, and
``xcheck`` passes in the four-state simulator. The checks add 2.6 us of
simulated time to the twelve runs, which take 342 us at level ``dlrx`` and 389
us at ``dlrx-eco2``. Three repeats of the twelve runs on the draw 8 netlist
took 4.2 to 4.8 s in total before the change and 4.4 to 5.0 s after it at
level ``dlrx``, and 4.8 to 5.4 s before and 4.8 to 5.8 s after at
``dlrx-eco2``, on a shared machine whose load moves the figures by more than
the checks add. The simulated time of the four changed runs is listed below.

========== ========== ========== ========== ==========
Run        dlrx,      dlrx,      dlrx-eco2, dlrx-eco2,
           before     after      before     after
========== ========== ========== ========== ==========
reset_core 66.5 us    67.8 us    75.0 us    76.4 us
reset_phy  18.1 us    18.4 us    23.2 us    23.4 us
reset_ring 9.6 us     9.6 us     12.3 us    12.3 us
xcheck     10.8 us    11.8 us    11.1 us    12.0 us
========== ========== ========== ========== ==========

9.7 PHY FIFO, flit assembly and replay tracker
----------------------------------------------

The survivors of draws 1 to 8 and of the default draw were analysed on the
bench of commit aabfe31, at levels ``dlrx`` and ``dlrx-eco2``. A change that
survives at both levels carries the same number at both. Draw 6's mutant 95
survives only at ``dlrx-eco2``, since the check sets it aside by its
scan-mode rule at ``dlrx``. The twelve survivors and their verdicts are
listed below.

======= ====== ============================================== ================================
Draw    Mutant Change                                         Verdict
======= ====== ============================================== ================================
1       101    the PHY FIFO's write hold keeps                caught by ``reset_phy``
               ``write_wrapped``
2       93     ``write_wrapped`` set at every write but the   caught by ``reset_phy``
               one at index 7
6       0      ``hold_age[1]`` set one edge early             caught by ``xcheck``
default 2      ``hold_age`` ignores the write hold            caught by ``xcheck``
3       17     ``accept`` ignores the flush and the flit      caught by ``xcheck``
               boundary
8       95     ``accept`` ignores the flush                   caught by ``xcheck``
2       107    ``s2_candidate`` at 1 after a reset            caught by ``xcheck``
6       95     the replay timer counts outside a wait too     ``make proof-replay_timer_idle``
2       108    ``candidate`` ignores ``discarding_q``         ``make proof-tracker-pair``
4       94     ``data_withdraw`` ignores ``s2_data``          ``make proof-tracker-pair``
4       32     a run length of 5 predicted as 5               ``make proof-tracker-pair``
7       27     ``low_load`` also at kind NONE                 ``make proof-tracker-pair``
======= ====== ============================================== ================================

After a PHY reset that is low at one edge, the write side of the PHY FIFO
writes again from edge 4, while the read pointer that it sees is the one from
before the reset for about four ``phy_clk`` edges. Mutant 101 keeps the wrap
flag through the hold, so with 8 words written since the last hold the
stale pointer reads as full and the word of edge 4 is dropped. Mutant 93 sets
the flag at the first write, so with 9 words written the word of edge 5 is
dropped, but only at about a quarter of the phases of ``phy_clk`` against
``clk``. Run ``reset_phy`` therefore ends with a replay flit at edges 4 and 5
of one such reset after 8 words, and after 9 words eight times, each begun 0
to 7 word times after a ``clk`` edge. The flit must be taken (interface
specification, section 6.3). The word counts come from the late and early
cases of ``phy_reset_replay`` (4 and 3 words) and from empty control flits.

Run ``xcheck`` ends with a core reset whose host waits with its restart
replay flit. Replay flit 0 is then sent in four ways that must leave
``frm_link_restart`` at 1 (sections 6.2 and 6.3).

1. Word 0 reaches the core side 40 cycles before the guard ends and word 1
   40 cycles after it. Mutant 107 takes the freshness of the idle cycle
   before word 1 in place of that of word 0.
2. Words at edges 4 and 5 of a one-edge PHY reset, and a second one-edge
   reset at edge 7, six times at different phases. The second flush rises
   while word 1 is decided at about three phases in four. Mutants 17 and 95
   accept the flit in the flush and end the restart with no request, so the
   link stops.
3. In capture mode, words at edges 3 and 4 of a one-edge PHY reset. Mutant 0
   writes the word of edge 3.
4. In capture mode, one-edge PHY resets at edges 1 and 5, and words at edges
   6 and 7. Mutant 2 writes both, because the second reset meets the edge
   after the first write hold ends.

The model is fed none of these words, since they arrive inside the guard or
within 5 ns of a PHY reset's release, so the bench's check that
``frm_link_restart`` stays at 1 until the model has taken replay flit 0 reports
each of these mutants first.

The added steps lengthen two runs, as measured with no mutant on in the
check's build of draw 4 (commit aabfe31 against the new bench). The twelve
runs together took 5.6 to 6.5 s before and 6.3 to 7.0 s after at ``dlrx``,
and 5.3 to 6.4 s before and 5.5 to 6.2 s after at ``dlrx-eco2``, on a shared
machine.

============ ============ ==================== ====================
Run          Level        Before               After
============ ============ ==================== ====================
reset_phy    dlrx         18 us, 0.26 s        24 us, 0.46 s
reset_phy    dlrx-eco2    23 us, 0.26 s        29 us, 0.53 s
xcheck       dlrx         11 us, 0.22 s        12 us, 0.22 s
xcheck       dlrx-eco2    11 us, 0.14 s        12 us, 0.21 s
============ ============ ==================== ====================

Both stay well inside their 40 us watchdogs. Every mutant of the default
draw and of draws 4 and 8 that the check reports as caught by ``reset_phy``
or ``xcheck`` is still caught.

Draw 6's mutant 95 uses the harness of the timer proof of section 3. Its
timer parts from the original's only outside a wait, and every wait starts
with a request that loads both. Two lemmas were added to that harness, that a
link restart means discarding and that the guard lasts only within a restart
and before any fresh word. The twin's timer counts only outside a wait and
must find outputs that differ.

The other four mutants change signals that the loop between flit assembly
and tracker keeps harmless, so ``proofs/tracker_pair.sv`` takes both units,
with every other input free, and compares their outputs from the first reset
edge on. The harness and its lemmas are listed below.

============== ======================================================= ==========================
Task           Lemmas and limits                                       Twin that must fail
============== ======================================================= ==========================
candidate      words of kind DISCARD in stage 1 and 2 meet             ``candidate`` is
               ``discarding_q`` at 1                                   ``discarding_q`` alone
withdraw       ``data_withdraw`` compared only where the write-data    ``data_withdraw`` compared
               buffer's ``write_prior_q`` can be 1, which needs a data in every cycle
               flit two cycles before; a control position has none
runlen         the mutant's run length parts for two cycles, until the the mutant's flit assembly
               decision of its flit                                    takes no realign count
low_load       the PHY FIFO's word register in front, ``scan_en`` at   the word register left
               0; the word 0 copy parts only between flits, where the  free
               buffers read it nowhere
============== ======================================================= ==========================

With ``scan_en`` at 1 every gated register loads in every cycle, the word
register included, and the block does not assemble flits. Mutant 27 is
therefore proved for functional operation only, which is where the interface
specification defines the ports (section 1.7).

``make proof-tracker-pair`` takes about 4 minutes, of which the twins take
3, and ``make proof-replay_timer_idle`` 7 s. Both are part of ``make
proofs``.

9.8 Draws with the new checks
-----------------------------

Every draw was run again at both levels on commit e67187d, which holds every
check of sections 9.4 to 9.7, with the command of section 9.2 (run 39 of the
run record). Every run passes with no mutant on in every draw, and every
draw meets both bars at both levels. The survivors left are exactly the
mutants that section 9.3 gives as proved or left, and they carry the same
numbers as before. The figures before the new checks (section 9.2) and after
them are below. They are the same at both levels except where a level is
named.

======= ============ ============ ============ ============ =====================================
Draw    All modules  All modules  Control      Control      Survivors after
        before       after        before       after
======= ============ ============ ============ ============ =====================================
1       30 of 30     30 of 30     17 of 20     20 of 20     none
2       30 of 30     30 of 30     15 of 20     19 of 20     108
3       27 of 30     30 of 30     18 of 20     18 of 20     98, 104
        (``dlrx``),
        28 of 30
4       26 of 30     29 of 30     17 of 20     18 of 20     32, 94, 110
5       30 of 30     30 of 30     19 of 20     20 of 20     none
6       28 of 30     30 of 30     19 of 20     20 of 20     none at ``dlrx``, 95 at ``dlrx-eco2``
                                  (``dlrx``),  (``dlrx``),
                                  18 of 20     19 of 20
7       26 of 30     28 of 30     19 of 20     20 of 20     0, 27
8       24 of 30     28 of 30     19 of 20     20 of 20     9, 26
default 27 of 30     28 of 30     20 of 20     20 of 20     1, 27
======= ============ ============ ============ ============ =====================================

The lowest draw over all modules is now 28 of 30 (draws 7, 8 and the
default), against the bar of 26, and the lowest in control logic 18 of 20
(draws 3 and 4), against 14. Draw 8 no longer misses a bar. The default draw
catches 28 of 30 and 20 of 20 at both levels: mutant 2 of section 3 is now
caught by run ``xcheck``, and mutants 1 and 27 stay, proved by ``make
proof-access-done`` and ``make proof-counter-gate``, which the check does
not count. Of the thirteen changes that survive over all draws and levels,
eleven are proved and two are left with the reasons of sections 9.5 and 9.6. runs/mutants_release_1_4_1.txt
lists every draw's figures of runs 38 and 39 and the survivors' lines.

9.9 Counter reach
-----------------

Each run ends with the highest value that it read back from each counter
(``INFO ... highest count read back``), a print with no ring access of its
own. The highest value over the twelve runs, from the runs with no mutant on
of draw 8 in run 39 (the check's own build), is below with the run that
reads it. A carry point of a counter must lie within this reach, or no run
can show a fault above it.

=================== ========== ========== ============== ===========
Counter             ``dlrx``   ``dlrx-    Run            Highest bit
                               eco2``
=================== ========== ========== ============== ===========
CRC_ERRORS          81         95         ``errors``     6
SEQ_GAPS            54         55         ``reset_phy``  5
REPLAY_REQUESTS     425        458        ``errors``     8
PROTOCOL_ERRORS     45         45         ``proto``      5
OVERRUNS            2          2          ``full``       1
GOOD_FLITS          36,810     36,810     ``wrap``       15
READ_COMMANDS       67,655     67,655     ``wrap``       16
WRITE_COMMANDS      3,885      3,885      ``peak``       11
=================== ========== ========== ============== ===========

A counter counts at most one event a ``clk`` cycle, so bit N needs at least
2\ :sup:`N` events. Bit 20 would take 1.05 million cycles, 0.95 ms of
simulated time, against the 365 us that the twelve runs simulate together,
and bit 31 would take 1.95 s. Every mutant of a counter bit above these
reaches therefore survives a short run.

9.10 Run lengths
----------------

The twelve runs stay the same in number, and every one passes at both
levels in the RTL and in gate simulation (the whole sign-off of run 40).
Their wall times in the check's own bench build are summed below, from the
bench check of release 1.4's sign-off and of run 40, each on a machine
shared with other runs. The simulated time is summed from the runs with no
mutant on of draw 8 in run 39.

============= ============== ============== ==================
Level         Release 1.4    Run 40         Simulated, run 39
============= ============== ============== ==================
``dlrx``      6.44 s         6.56 s         365 us
``dlrx-eco2`` 9.66 s         7.20 s         410 us
============= ============== ============== ==================

The load of the machine moves the wall times by more than the new steps
add. The longest run is ``wrap``, at 73 us of simulated time and 1.5 s of
wall time at ``dlrx``, within its 120 us watchdog. Every run stays far under
the check's limit of 40 s for all twelve together.

10 Release 1.5: the ring reply under a core reset
=================================================

10.1 Assertion
--------------

The ring node holds the assertion ``a_reply_held``. At every ``clk`` edge at
which the ring side's request is up and the acknowledge is up or in either
stage of ``u_acknowledge_sync``, ``reply_status`` and ``reply_data`` must
keep their values at the next edge. The ring side can load the reply at any
ring edge in that window. A zero-delay simulation of the old node shows only
a clean status-1 reply at the ports, so the assertion, and no port check, is
what shows the fault.

The assertion was committed on the old node first (commit 4b6b97e). The
results on both nodes are below.

======================================= ============================== ==============================
Bench                                   Old node (4b6b97e)             Mended node (56caeaa on)
======================================= ============================== ==============================
ring unit bench, real synchronizer      fails at seeds 1 and 2         passes at seeds 1 to 5
ring unit bench, random-resolving       fails at seeds 1 and 2         passes at seeds 1 to 5
synchronizer model
top-level run ``reset_core``, bench of  fails at 38.3 us, in the step  passes
56caeaa and with the new sequence       of an access crossing when a
                                        core reset begins (38.1 us
                                        with the sequence)
new sequence alone, first in the run    fails at the first reset,      passes
                                        926 ns
new sequence, assertions off            passes at the ports, 4 replies passes, 24 with status 0
                                        with status 0 and 20 with
                                        status 1
======================================= ============================== ==============================

The formal reader takes no concurrent assertions, so ``make
proof-access-done`` reads a copy of the node without its checks.

10.2 Core reset before the reply's load
---------------------------------------

Run ``reset_core`` ends with a directed sequence. A clean read and a clean
write of SCRATCH give the ring edge at which the reply is loaded, the fourth
after the request arrives. Then 16 reads and 8 writes follow, each with
``rst_n`` falling in the ring cycle before that edge, at 24 offsets spread
over the cycle. The ring cycle holds 11 ``clk`` periods, so the offsets also
fall at 24 phases of ``clk``, one in each 24th of its period. The reset is
4 ns or 16 ns wide. Every reply must be status 0 with the register's value
(the written data for a write) or status 1 with 0 (the written data for a
write), exactly once within 16 ring cycles, and every trial must be loaded at
the edge of the clean access, or the run fails.

====================== ========================== ==========================
Level                  Reads, status 0 and 1      Writes, status 0 and 1
====================== ========================== ==========================
``dlrx``               16, 0                      8, 0
``dlrx-eco2``          16, 0                      8, 0
====================== ========================== ==========================

Every trial is answered by the done reply, because the core had done the
access before the reset fell. The status-1 arm of the check is reached by
the old node, and by a scratch copy with the resets three ring cycles
earlier, where all 24 replies carry status 1. That copy also fails the
load-edge check, with 23 of 24 trials at the edge, which shows the check
working. The sequence lengthens run ``reset_core`` from 68 to 85 us of
simulated time at ``dlrx`` and from 76 to 93 us at ``dlrx-eco2``, about
0.1 s of wall time in the check's build.

10.3 Proof, coverage and mutants
--------------------------------

The proof of ``access_done`` starts from any state. With the acknowledge
kept, a start with an access armed and the acknowledge up let the mutant's
stray ``access_done`` reach a reply, and the proof failed at step 1. It now
assumes at the start, and proves at every step, that nothing is armed while
an access waits or is acknowledged, which reset and arming preserve. Proof
and reach pass at both levels, and both twins still fail.

Coverage stays at 100% of lines and 99.66% of branches at both levels (632
of 632 and 291 of 292 at ``dlrx``, 638 of 638 and 295 of 296 at
``dlrx-eco2``), with the same uncovered ``else`` of ``if (access_done)`` in
the ring node. The default mutant draw catches 28 of 30 and 20 of 20 at both
levels. Its survivors are mutants 1 and 27, proved by ``make
proof-access-done`` and ``make proof-counter-gate`` as before. The other
draws were not run again.
