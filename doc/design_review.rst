==========================
Gianfar-DLRX design review
==========================

1 Scope
=======

The architecture plan was reviewed before design work against the owner's
requirements. Each finding below is a concrete case that failed on the plan,
with the fix that the plan and this repository took and the test or run that
covers it. A second review of the plan added the cases of section 5. Later
changes of the architecture get the same review.

Severity is *serious* where the case loses or corrupts data or hangs the link,
and *minor* where it breaks a budget or a rule without loss.

2 Ordinary operation
====================

The findings on normal traffic are listed in the table below.

===== ============================================== ======== ============================================== ==============================
ID    Failing case                                   Severity Fix                                            Test or run
===== ============================================== ======== ============================================== ==============================
OP-1  The kit's macro model ORs each write into the  serious  Own macro models (write replaces the word,     bench ``workload`` (every slot
      old word and drives X when idle, so a reused            read data valid only in the cycle after a      rewritten with the complement
      slot reads back as old OR new.                          read), named for sign-off. The wrappers        of its old data), gate-level
                                                              capture in that cycle.                         runs, four-state ``xcheck``
OP-2  The ack count left out control flits, so a     serious  The ack count is the numbered flits that the   bench ``workload`` (read-only
      read-only stream acked nothing and the sender           closing control flit makes good.               stretch, acks summed), message
      stalled after 4,095 flits.                                                                             model invariant
OP-3  A replay could not restart inside a write run. serious  The replay flit carries the rest of the run    bench ``errors``, message
                                                              length and reloads the flit count. Slots are   model
                                                              fixed at release and survive a rollback.
OP-4  Independent queues lose the order of a read    minor    Both command outputs carry a release order     bench ``order``
      and a write to one address.                             number (interface section 3.4).
OP-5  Staging write and speculative read collided    minor    Write and read at the same offset after word 0 assertion in the staging buffer,
      on the single port at the peak rate.                    and word 1; backlog reads yield to writes.     runs ``peak`` and ``workload``;
                                                                                                             pipeline model
===== ============================================== ======== ============================================== ==============================

3 Limits, errors and mode changes
=================================

The findings on resets, errors and test modes are listed in the table below.

===== ============================================== ======== ============================================== ==============================
ID    Failing case                                   Severity Fix                                            Test or run
===== ============================================== ======== ============================================== ==============================
ER-1  A core reset alone reached the PHY side late,  serious  The FIFO is one reset unit for both resets,    bench ``reset_core``; crossing
      so stale words were read after the reset.               cleared on each side through a synchronizer.   check
ER-2  Counters in the ring domain undercounted a     serious  Registers and counters are in the core domain  bench ``proto``
      burst of protocol errors and had no reset.              and reset by ``rst_n``; ring accesses cross by
                                                              request and acknowledge.
ER-3  Output valids stayed high at the first edge    minor    Reset synchronizers assert at once and gate    bench ``reset_core``,
      after a reset was asserted.                             every strobe at the ports.                     ``reset_ring``
ER-4  A test enable driven from ``scan_mode`` made   minor    ``scan_en`` drives the clock gates' test       scan capture simulation
      the clock-gate enables untestable.                      enable.
===== ============================================== ======== ============================================== ==============================

4 Budgets
=========

The findings on timing, area and electrical budgets are listed in the table
below.

===== ============================================== ======== ============================================== ==============================
ID    Failing case                                   Severity Fix                                            Test or run
===== ============================================== ======== ============================================== ==============================
BU-1  The SRAMs, with only a typical view, had the   serious  The SRAM masters take 1.166 late and 0.90      sign-off ``sdc`` check
      cells' derates.                                         early.
BU-2  The drawn core was at 55.9%, not 53%.          minor    The outline is derived from the measured area  floorplan script and the
                                                              and the macro sizes by query.                  floorplan check in CI
BU-3  The pass-through's run over the macros missed  minor    No unbuffered run over a macro above 40 um;    unbuffered-span report
      80 ps without a strong driver.                          BUFx12f or stronger drives the bus runs.
BU-4  The unit table gave synthesized counts as      minor    The table gives synthesized cells, and         first synthesis report
      placed counts.                                          placement adds about 25%.
BU-5  A 25 fF macro clock pin on a shared leaf       minor    Each macro clock pin has its own BUFx16f or    clock-trunk report
      buffer broke 45 ps at SS.                               larger leaf buffer.
===== ============================================== ======== ============================================== ==============================

5 Second review
===============

The second review of the plan raised the cases below. Each is settled in the
interface specification and covered as listed.

===== ============================================== ======== ============================================== ==============================
ID    Failing case                                   Severity Fix                                            Test or run
===== ============================================== ======== ============================================== ==============================
SR-1  A reset that ends between word 0 and word 1    serious  While discarding, every pair of consecutive    bench ``reset_phy``
      left the receiver off the flit boundary, so             words is checked as a replay flit, which gives
      the replay flit never passed and the link               the word phase back.
      hung.
SR-2  Under read backpressure a slot's write data    serious  A slot is presented only after the write       bench ``order``
      reached the scheduler before the write command          command that names it has been transferred.
      that names it.
SR-3  An asynchronous clear of the FIFO's pointers   serious  Each side of the FIFO sees the other side's    bench ``reset_phy``; crossing
      from the other domain's reset changed signals           reset through a synchronizer, so the clear is  check
      that running logic was sampling.                        synchronous to its own clock. The scheduler
                                                              and framer are in the core reset domain.
SR-4  After a core reset alone the receiver asked    serious  ``frm_link_restart`` is held after a core      bench ``reset_core``
      for a replay that the host could not serve,             reset until a replay flit with number 0 is
      and the link hung.                                      accepted, and the host restarts its numbering.
SR-5  Overlapping ring accesses, or a reply meeting  minor    The ring carries one packet at a time, and the ring unit bench, overlapping
      through traffic, lost a packet.                         outcome of a breach is stated.                 accesses and through traffic
===== ============================================== ======== ============================================== ==============================

6 Changes after the plan
========================

The work since the review changed the architecture in the ways below. Each
was forced by a run or a test, which the table names. Section 7 gives the
review of these changes.

============================================ ================================ ==============================
Change                                       Cause                            Test or run
============================================ ================================ ==============================
PHY FIFO without raw clears from the other   a short pulse can be missed and  unit FIFO bench, bench
domain's reset                               a cleared pointer jumps in Gray  ``reset_phy`` and
                                                                              ``reset_core``
Channels of 20 um, column at 22%, W3 and the 2,716 nets over 2,545 tracks at  layout runs 8 to 10
staging macros back to back                  W1's west edge
M5 straps every 5.4 um, M8 pairs every 10 um drop of 3.56% and 6.56% with     layout runs 7 to 12
                                             M5 every 10.8 um and M8 pairs
                                             every 20 um (run 7)
Restart guard of ``REPLAY_TIMEOUT`` cycles   a replay flit from before a core protocol model F-1, bench
after a core reset                           reset was taken                  ``reset_core``
============================================ ================================ ==============================

Cases CR-1 and CR-3 of the review changed two of these again. The channels
are now 20.47 um wide with the column at 21.56%, and M8 and M9 form a mesh
of 2 um straps, VDD and VSS in turn every 3 um.

7 Review of the changes after the plan
======================================

The four changes of section 6 were reviewed against the requirements, the
implementation plan, the interface specification and the run records. The
review raised the cases below. Each was run as listed, and the design was
changed at its cause where a case failed.

===== ============================================== ======== ============================================== ==============================
ID    Failing case                                   Severity Fix                                            Test or run
===== ============================================== ======== ============================================== ==============================
CR-1  The drop passed only where the chip's feed     serious  M8 and M9 straps of 2 um, VDD and VSS in       feed grid moved in x and y
      points fell on the M8 pairs, which had been             turn every 3 um, so that no feed point is      (``make feed-offset``), run 15
      laid across the feed points of the analysis.            more than 3 um from an M8 strap of its rail.
      With the feed grid moved 5 um north, VSS read           The drop of run 15 is at most 1.33% at the 13
      3.02% against 2.5%.                                     alignments judged (integration notes,
                                                              section 5).
CR-2  The guard exceeds the link's round trip, so    minor    The specification states the recovery time,    bench ``reset_core``
      the host's first restart replay flit after a            516 <= R <= 516 + T_rep cycles from the
      core reset is always discarded, and the                 release, and the model and the bench check
      recovery time was not stated.                           it (516 to 607 cycles for the bench's host).
CR-3  The channel width allowed one M3 track for     minor    The floorplan check counts the tracks that the floorplan check and its
      each facing pin, but the M2 to M5 via columns           supply vias take (four a via column), and the  self-test, run 15
      of the M5 straps take tracks too, which left            channels are 20.47 um wide: 543 and 535 free
      525 and 526 free tracks for 534 pins.                   tracks for 534 pins.
CR-4  The plan gave the cause of the M5 change with  minor    The plan is corrected (section 8). The grid    grid trials on run 13, routed
      figures measured at 5.4 um, and the grid with           with M5 every 10.8 um read 2.92% and 2.93%     variant, run 15
      M5 every 10.8 um and M8 pairs every 10 um was           routed, and up to 2.47% even with the new
      never run.                                              mesh, so M5 stays at 5.4 um.
===== ============================================== ======== ============================================== ==============================


8 Changes of release 1.1
========================

Release 1.1 recovers the power and cells that repair and hold buffering
spent in release 1.0, from the causes measured on run 16, and fixes the
findings R1 to R3 of the release 1.0 review. The table below lists each
change with its cause and the test or run that judges it. Each change was
listed here before the first routed run of the new structure.

===== ============================================== ============================================== ==============================
ID    Change                                         Cause                                          Test or run
===== ============================================== ============================================== ==============================
RC-1  Outline given as fixed figures                 The core was derived from the cell area at     floorplan check after each RTL
                                                     53%, and 1% less area would have moved the     change (starting utilization,
                                                     rows, the macro column and the channel vias.   channel tracks)
RC-2  Copies of the FIFO read index, the queue head  One select register reached 256 word bits      bench, coverage, mutants;
      pointers and the beat count, each driving one  through ten buffers (worst path of run 16),    FIFO proof with a lemma per
      slice of its multiplexer                       and the load report put these registers first. copy; equivalence of the
                                                     Each copy has its original's reset and         placed netlist; scan shift
                                                     enable, joins the scan chains, and is proved   simulation
                                                     equal to it.
RC-3  Clock gates of ICGx5 at the middle of their    Gates beside their enable logic, up to 40 um   clock-trunk check at 43 ps,
      registers, and the core clock pin just east    from their registers, needed three or four     trunk layers, own skew check at
      of the pass-through bus                        buffer levels, and the pin at the die's east   SS and FF, clock insertion at
                                                     end put the far registers 310 um away; up to   SS
                                                     eleven levels lay between clk and a flop.
RC-4  Scan chains stitched again after the clock     7,200 hold buffers stood in front of SI pins,  chain lengths (floorplan check
      trees, along leaf nets and gated subtrees      because neighbours in a chain sat in different on the final DEF), shift-mode
                                                     gated subtrees.                                hold at SS and FF, scan shift
                                                                                                    simulation and its self-test
RC-5  Hand-off constraints that read no file (R1)    The views sourced the sign-off's helper by an  view check ``sdc_standalone``
                                                     absolute path.                                 and its self-test
RC-6  Breach outcomes in the ring unit bench (R2)    The stated outcome of a breach was tested      ring unit bench, four mutants
                                                     nowhere.                                       of a copy of the ring node
===== ============================================== ============================================== ==============================

9 Review of release 1.2 (dlrx-eco1)
===================================

Release 1.2 adds ERROR_SUMMARY and STATUS bit 2 (interface specification,
section 5.1) as a functional ECO on release 1.1's routed database. The
items below were listed before the first ECO run, each with the test or run
that judges it.

===== ============================================== ============================================== ==============================
ID    Case                                           Decision                                       Test or run
===== ============================================== ============================================== ==============================
E-1   A bit set from the counter (a count that       Each bit takes the registered event that its   bench runs errors, proto,
      rises) misses an event at a saturated or a     counter adds, at the same edge, and never the  full, reset_phy against the
      cleared counter                                count itself                                   model
E-2   Three rules cannot be told apart at the ports: Stated as properties of the patched register   ``make proofs`` (error
      an event against a clearing write, at a        unit and proved by induction, each with a      summary tasks), each twin must
      saturated count, at a counter being cleared    twin that breaks the rule                      fail
E-3   8'h0C answered status 2 in release 1.1, and    The only release 1.1 check that the change     bench run proto; 8'h0D must
      the base bench reads it as an address without  alters: the patched bench starts its           still answer status 2
      a register                                     addresses without a register at 8'h0D
E-4   Added flops need a clock without a new gate    Each joins the nearest clk leaf net that       own skew check at SS and FF
      or buffer level                                already clocks registers of the register unit  (at most 1 ps over 25.7 and
                                                     and has no clock gate up to the clk port       19.5 ps), clock-trunk check at
                                                                                                    43 ps
E-5   Added flops must be scanned without flipping   One run of four flops ahead of the register    scan shift simulation on the
      a chain or breaking shift-mode hold            unit's chain flop nearest to them, with that   ECO netlist, chain lengths,
                                                     flop's scan enable; four inversions keep the   shift-mode hold at SS and FF
                                                     chain's polarity
E-6   The base layers change although no start cell  New cells take free sites, where fill cells    layout change report (cells,
      moves                                          are taken out; swept cells leave sites that    sites and wire by layer)
                                                     new fill closes; start fill elsewhere keeps
                                                     its names and places
E-7   Frozen exceptions                              Placement lets through the dead gates of the   sign-off frozen check with
                                                     old cones, which are removed; the clock tree   each exception's reason
                                                     lets through the added flops as new sinks
E-8   The goal bounds of the ECO                     Derived in section 9.1 from the cone, the      sign-off goals cells_added,
                                                     layout's additions per flop and an allowance   cells_removed, cells_moved,
                                                     for the router's neighbours                    cells_resized, nets_rerouted
E-9   The copied cones must equal the patched RTL    Changed registers are found by value between   sign-off equiv (against the
      and a change that no random vector shows       the two syntheses; a missed change fails the   patched synthesis) and rtl
      would be left out                              equivalence check
===== ============================================== ============================================== ==============================

9.1 Goal bounds
---------------

The bounds were derived from the patched synthesis and the start database
before the first ECO run. The patched synthesis changes five registers
(``access_read_data[3:0]`` and ``access_no_register``) and adds four
(``error_summary[3:0]``). Their cones hold 113 cells, which take 73
existing nets (71 register, macro and gate outputs and two ports) as inputs.
Taking the five changed registers' data pins off their old cones leaves 49
cells of the start database dead (37 of synthesis and 12 of repair, 5.39 um2).

============== ===== ========================================================================
Figure         Bound Derivation
============== ===== ========================================================================
cells_added    145   113 cone cells and 4 flops; 4 hold buffers for each added flop (its data
                     input and its scan input, at SS and FF); 12 repair buffers (a tenth of
                     the cone) for the loads that the cones add to existing nets
cells_removed  49    the dead cells of the old cones; the start's other cells keep their size
                     and place, so repair removes none
cells_moved    0     start cells are locked while new cells are legalized
cells_resized  0     start cells are held from sizing during repair
nets_rerouted  650   about 320 nets whose pins change (117 new, 73 inputs of the cones, about
                     60 inputs of the swept cells, the 5 old data nets, up to 4 clock leaf
                     nets, the scan enable and chain nets, about 60 nets of repair buffers),
                     and as many again for neighbouring nets that the detailed router rips up
                     and routes again around the new wires
============== ===== ========================================================================

10 Review of release 1.3
========================

Release 1.3 is a new base layout. It takes release 1.2's register into the
RTL, recovers standard-cell power at its causes and places spare cells for a
later metal-only change. The items below were listed before its first run,
each with the test or run that judges it.

===== ============================================== ============================================== ==============================
ID    Case                                           Decision                                       Test or run
===== ============================================== ============================================== ==============================
N-1   The lock holds release 1.2's bench and model   The ECO's three patches are applied to the     sign-off lock, design and
      and no longer the ECO level's limits, so the   base and the dlrx-eco1 level is retired in     bench at ``dlrx``, and
      lock check fails until the base equals them    the same landing, before any other change      ``signoff lock``
N-2   Release 1.2 must stay buildable after the      Its release commit keeps its own sources and   ``signoff lock`` at that
      level is retired                               make command; what the lock check reports      commit, reported in the
                                                     there is stated                                release notes
N-3   A mutant on a clock gate's clock pin adds a    The first differing signal is traced from the  ``--only mutants`` at seeds 3
      zero-delay step on that clock alone, so other  waveforms of the failing and passing runs      and 7, seeds 1 to 8 recorded
      draws may fail with no mutant on               before any RTL change                          in the verification record
N-4   Gating the register unit must not change a     Each flop group has a gate whose enable        bench, coverage, mutants at
      count, a clear or a reset                      covers its event, its clearing write and the   the default draw, equivalence
                                                     synchronous reset                              and the sign-off rtl check
N-5   The register-unit proofs would keep reading    The proofs read the gated unit with its gate   ``make proofs``, every twin
      an ungated model                               cells and test enable                          must fail
N-6   Spare flops would join a chain or stop the     Spares carry a name prefix that the scan       scan shift simulation, the
      scan stages on a clock that reaches no clock   stages and the constraint checks leave out,    spare check (no spare on a
      port                                           with the reason written there                  chain), chain lengths
N-7   Spares must not load the clock tree or be      Spare inputs and clock pins are tied, outputs  spare check on the final
      changed by repair                              open, gates held from repair and sizing, and   database and its self-test
                                                     flops held once the tree is built
N-8   The spare pool and the new clock gates must    The pool is sized in the implementation plan   instance classes of the final
      fit under 48,000 placed cells                  after the buffers recovered are counted        database
N-9   The flow's power estimate loads other views    One calibration against release 1.2's          sign-off power on the workload
      and wires than the sign-off, so it cannot      sign-off figure; ideas are judged by their     (the bar), power split by
      judge the 11.0 mW bar                          change from release 1.2 at placement or        class
                                                     global route
N-10  Recovered buffers must not cost setup, hold,   Each fix is taken at its cause and judged      sign-off slack, clocks and
      transition or skew                             from the clock tree on for skew, hold and      electrical, own skew and
                                                     clock transition                               clock-trunk checks
N-11  The pass-through run over the macros reads     The run is routed on a layer of lower          sign-off electrical, data
      78.4 ps at its D pin, above the 76 ps target   resistance, not buffered inside the column     transition at SS
===== ============================================== ============================================== ==============================

10.1 Outcome
------------

The outcome of each item on release 1.3's layout (run 32, rebuilt as run 33)
is below.

===== ==========================================================================
ID    Outcome
===== ==========================================================================
N-1   Landed first (commits 5ae4d48 to 44b099f). ``signoff lock`` passes in the
      work tree, and the lock check of the whole sign-off passes.
N-2   ``signoff lock`` at df4afef with the current lock reports ``LOCK FAIL`` on
      the testbench and model, as the release notes, section 6.5, explain.
N-3   Confirmed as the check's own instrumentation, on a reset synchronizer's
      clear rather than a clock gate's clock (verification record, section 7);
      no design change.
N-4   Bench 17 of 17, coverage 100% and 99.66%, equivalence and the RTL check
      pass; mutants 27 of 30 and 20 of 20, the third survivor being the held-open
      counter gate of N-5.
N-5   ``make proofs`` passes on the gated unit, every twin fails, and
      ``make proof-counter-gate`` proves the held-open gate equivalent.
N-6   11,366 of 11,366 scan flops on the chains, the 28 spare flops off them,
      shift simulation passes; the floorplan check's self-test catches a spare
      on a chain. A chain end on a synchronizer's first stage behind the reset
      bypass was found by run 30's sign-off and fixed in the scan stages.
N-7   The spare check passes on the final database, and its self-test catches a
      removed spare, an untied input and two unreadable inputs.
N-8   45,984 placed cells with the spares, ties and new gates.
N-9   Scale 1.162 from run 20; the estimate read 1 to 2% under two later
      sign-offs. The bar is judged at sign-off: 12.01 mW, pending.
N-10  Setup +64.4 ps, hold +3.9 ps at FF, skew 23.6 and 18.4 ps, clock
      transition 40.4 ps after run 31's 43.4 ps was mended in the last stage.
N-11  The lower-layer rules failed (runs/run_power_1_3.rst, section 2). The run
      that read 76.5 ps coupled to other wire on both sides over 80 um; the last
      stage routes such runs again, and the worst data slew is 68.4 ps.
===== ==========================================================================

11 Review of release 1.4 (dlrx-eco2)
====================================

Release 1.4 adds ERROR_MASK (interface specification, section 5.2) by a
metal-only change on release 1.3's routed layout. Cells, their places and the
fill stay as release 1.3 has them, and only wires and vias change. The
mapping onto spare cells is given in the implementation plan, section 15. The
items below were listed before the first recorded run of the ECO stage, each
with the test or run that judges it.

====== ============================================= ============================================== ==============================
ID     Case                                          Decision                                       Test or run
====== ============================================= ============================================== ==============================
E2-1   The register rules: write of bits 3:0, bits   Bench and model patches written from section   patched bench (12 runs),
       31:4 dropped, STATUS bit 2 masked, summary    5.2 before the RTL patch; the same-edge rule   ``make proof-error-mask``
       and counters unchanged, resets, 8'h0D at      proved on the patched register unit            (twin must fail), equivalence
       status 0, 8'h0E at 2, same-edge outcome                                                      with the patched synthesis
E2-2   The regs cluster holds 10 NAND2, and the      One STATUS term as NOR2 and INV, two OAI21     spare check on the ECO's DEF
       change needs 12 NAND2 functions               with A2 tied low as NAND2; no spare from       judging pins, equivalence
                                                     another cluster or clump
E2-3   Every spare is an x1 cell, and a NOR2x1       Estimate of each new net and each net that     ``make eco2-estimate`` (all
       driving five pins read 103 ps in the bring-   gains a load before the route; the mask        under 76 ps), the stage's
       up route                                      write, its inverse and the read select split   timing round, sign-off
                                                     or buffered, the reset taken from the INVx6    electrical at SS
                                                     of its tree in the cluster
E2-4   The mask flops need a clock that runs in      ``clknet_leaf_51_clk``, which no clock gate    own clock-skew and clock-trunk
       every write of 8'h0D and in every cycle of    feeds, 6 um from the flops; the register       checks on the ECO database,
       the synchronous core reset                    therefore holds its value by a mux of spares   sign-off clocks, mean arrival
E2-5   Reset, scan splice and shift hold of the      Reset enters the mask's next state through     scan shift simulation, the
       mask flops                                    AOI21 B; the four flops stand between          chain lengths and polarities,
                                                     ``access_done`` and ``waiting`` of chain 4,    sign-off hold in shift mode,
                                                     all on the same leaf; an even number keeps     crossings (no chain ends on a
                                                     the chain's polarity                           synchronizer)
E2-6   Frozen exceptions                             None: no cell is added, removed, resized or    sign-off frozen, goals
                                                     moved, and fill is kept
E2-7   The router moves the wires of nets it was     The 79 changed nets (46 new, 33 with a pin     ``def_splice.py`` refuses a
       not asked to route, clock trunks included     added or removed, the four tie nets among      net outside the mapping whose
                                                     them) are routed in a scratch session with     DEF entry differs; goal
                                                     every other wire held as special wiring;       nets_rerouted at most 79
                                                     nets_rerouted is bounded by that count
E2-8   Release 1.3's bench reads 8'h0D as an         The probe moves to 8'h0E and the STATUS bit 2  verification record, section
       address without a register, and STATUS bit    checks compare with the model, which holds     8; base bench still passes at
       2 as the OR of the summary                    the mask; no other base check changes          ``dlrx``
E2-9   The scan trace and the hand-off view check    Both read the mapping's used spares and count  scan self-test and hand-off
       skip every cell with the spare prefix         them as scan flops; an unlisted spare flop on  check self-test with one
                                                     a chain fails                                  spliced spare
E2-10  Extraction drops the router's patches, and    The database and DEF are written before any    the splice's comparison with
       a DEF written from a database that lost them  extraction; timing runs in its own session     release 1.3's DEF
       would shorten nets outside the mapping        on the written database
E2-11  Layers below M1, M8 and M9 must not change,   The mask-set report compares the merged        ``make mask-set`` and its self-
       and M1 only by via enclosures at the          shapes of both GDS files by layer              test on a GDS with one cell
       mapping's pins                                                                               moved
====== ============================================= ============================================== ==============================

11.1 Outcome
------------

The outcome of each item on the change's layout (run 36, rebuilt as run 37)
is below.

====== ==========================================================================
ID     Outcome
====== ==========================================================================
E2-1   The patched bench passes its twelve runs on the patched RTL and fails all
       twelve, on ERROR_MASK checks alone, on release 1.3's register unit. The
       same-edge proof passes and its twin fails. Equivalence and the rtl check
       pass against the synthesized patched copy.
E2-2   46 spares of the regs cluster, two OAI21 among them as NAND2 and one
       STATUS term as NOR2 and INV; the spread clump was not needed. The spare
       check by pins passes, and its self-test catches each planted fault.
E2-3   The first mapping gave five nets over 76 ps in run 34 (up to 103.0 ps).
       The revised one estimated all under 76 ps (worst 71.4 ps), and the
       routed worst reads 72.6 ps at the flow's extraction and 71.4 ps at
       sign-off, where the worst pin is the scratch gate's SE on the scan
       enable that the mask flops joined.
E2-4   The worst clock transition stays 40.4 ps at SS, and the skew 23.6 and
       18.4 ps at SS and FF; the mean ``clk`` arrival at SS stays 202.4 ps. The
       clock-trunk report runs among the ECO's own checks and finds every
       trunk on M6 and M7.
E2-5   The scan shift simulation passes with chain 4 at 769 flops, inverting as
       before. Hold in shift mode passes at +3.9 ps at FF, and crossings pass.
E2-6   None was needed: frozen passes its five items, with cells added,
       removed, moved and resized at 0.
E2-7   79 nets rerouted, at the bound. The splice found every other net's DEF
       entry equal to release 1.3's.
E2-8   As listed in the verification record, section 8; the base bench passes
       at ``dlrx``.
E2-9   Both self-tests pass with the spliced spare listed and fail with it
       unlisted; on the change's netlist both count 11,370 scan flops.
E2-10  The database is written before extraction, and the final database
       carries the changed nets' wiring encoded from the splice. Read back
       from the DEF instead, it had shifted the hand-off views' clock
       arrivals by 4.4 ps (run 36).
E2-11  The mask set is V1 to M7. Every layer below M1, M1 itself, V7, M8 and M9
       are unchanged, and the report's self-test fails on a GDS with one cell
       moved.
====== ==========================================================================

12 Review of release 1.4.1
==========================

Release 1.4.1 changes the testbench alone, at both levels. The RTL, the
constraints and the layout stay those of release 1.4. The items below were
listed before the first full mutant run of the release, each with the run or
proof that covers it. Mutant numbers are the check's own, of the default draw
unless a draw is named.

====== ============================================= ============================================== ==============================
ID     Case                                          Decision                                       Test or run
====== ============================================= ============================================== ==============================
T1-1   The check's copy of the RTL puts a zero-      Every reset port is written by a module        ``tests/cases/reset_drive``
       delay gate between a reset port and a         process from a request that the class tasks    (class drive fails, process
       synchronizer's clear. Written from a class    set, and the task returns once the port has    drive passes, in the unit
       task, the port clears that flop only at the   the value. Pulse widths and phases stay as     step of CI); draws 2, 3 and 7
       next clock edge, so draws 2, 3 and 7 fail     they are. No other port reaches an             run in full at both levels
       with no mutant on                             asynchronous clear or a clock pin
T1-2   Counters: bits that no short run reaches in   The highest count read back from each counter  table of counter reach in the
       the 32-bit saturating counters                is recorded with its run; a survivor on a bit  verification record; runs
                                                     within that reach gets a check, one beyond it  ``errors``, ``proto``,
                                                     is left with the cycles it would need          ``full``
T1-3   Enables: a clock-gate enable held open saves  Answered by a proof with a failing twin        ``make proof-counter-gate``
       no power but changes no output (counter 3's   where the next value equals the held value;    (mutant 27); new proofs where
       gate, mutant 27)                              any enable that a port can show gets a check   a draw adds such an enable
T1-4   Resets: a lost reset of a register that no    Proved where no port can show it; otherwise a  ``make proof-access-done``
       port shows before it is written again         check in the first cycle after each kind of    (mutant 1); runs
       (``access_done``, mutant 1)                   reset                                          ``reset_core``,
                                                                                                    ``reset_phy``,
                                                                                                    ``reset_ring``
T1-5   Data bits held across a phase that ports      A check at the phase where the bit shows, if   ``make proof-phy_fifo_hold``
       seldom see: the PHY FIFO's write hold         the ports can reach it. The write hold shows   (mutant 2), and a run with
       (mutant 2), bit 4 of the write-data           only with a PHY reset low at one edge, which   ``scan_mode`` at 1 and a PHY
       buffer's ``used_commit`` (draw 6)             ``scan_mode`` at 1 allows; the buffer's bit    reset of one edge; the write-
                                                     needs 16 or more beats in use at a rollback    data buffer filled past 16
                                                                                                    beats in run ``full``
T1-6   A mutant that shows only in scan mode is set  Same verdict at both levels: caught by a run   draw 6 (``discarding_q`` in
       aside at ``dlrx`` and left a survivor at      in capture mode where the ports can show it,   ``timer_one_q``)
       ``dlrx-eco2``                                 else left with the reason
T1-7   The bench grows and its runs lengthen         At most twelve runs, under 40 s together in    bench check at both levels,
                                                     the check's build; the workload, peak and      with times before and after;
                                                     latency runs gain passive port checks alone,   power and cycle figures
                                                     so power and cycle figures stay release 1.4's  compared with release 1.4's
====== ============================================= ============================================== ==============================

Draws 2, 3 and 7 ran in full for the first time with the new reset drive, on
commit 186eaac at both levels. Their survivors are listed below, with the
same numbers at both levels unless one is named. Draw 3's mutant 1 survives
at ``dlrx`` alone, because the patched register unit of ``dlrx-eco2`` moves
the draw there.

====== ============================================= ============================================== ==============================
ID     Case                                          Decision                                       Test or run
====== ============================================= ============================================== ==============================
T1-8   Draw 2: the PHY FIFO's wrap flag inverted     A check where each flag shows: the FIFO        runs ``errors``, ``full``,
       (93), bit 0 of the write-data buffer's        wrapping at its last entry, the buffer's       ``reset_core``; a proof only
       ``used_commit`` (94), the replay tracker's    count at a rollback, a discard flit at a core  where no port shows the change
       candidate in reset and with ``discarding_q``  reset and outside a discard, staged entries
       held (107, 108), the staging buffer's         at a core reset
       ``written_q`` reset inverted (109)
T1-9   Draw 3: the no-register read value (1, at     A read with status 1 or 2 must carry data 0    run ``proto`` (mutant 1); the
       ``dlrx``), the PHY synchronizer's first       (interface specification, section 4.2); the    others as their class above
       stage held at 1 (16), the replay tracker's    first word taken after a PHY reset timed to
       ``accept`` held at 1 (17), the staging        the edge; replay and reset cases as for
       buffer's overrun kept through a reset (98),   draw 2
       the write-data buffer's reset pointer (104)
T1-10  Draw 7: the write-data buffer's owed credits  Credits owed past 32 at once; a ring reset     runs ``full``, ``xcheck``,
       past 32 (0) and its ``used_back`` constant    in capture mode; the flit assembler's first    ``reset_ring``; a proof only
       (18), the ring synchronizer's port in scan    data flit after other kinds; the ring node's   where no port shows the change
       mode (5), the flit assembler's data-flit      start wait timed from a ring reset
       load (27), the ring node's start wait (102)
====== ============================================= ============================================== ==============================

12.1 Outcome
------------

The outcome of each item after the new checks (run 39, commit e67187d) is
below. The verification record, section 9, gives every survivor with its
verdict.

====== ==========================================================================
ID     Outcome
====== ==========================================================================
T1-1   The case fails with the class drive and passes with the process drive.
       Draws 2, 3 and 7 run to the end at both levels with every run passing
       with no mutant on, both with the new drive alone (run 38) and with the
       new checks (run 39).
T1-2   No survivor of any draw lies on a bit of the eight register counters.
       Each counter's highest value read back is recorded with its run
       (verification record 9.9).
T1-3   Counter 3's gate (default draw's 27) stays proved, now at both levels.
       No draw holds another enable of that kind as a survivor.
T1-4   ``access_done`` (default draw's 1) stays proved, now at both levels. The
       reset synchronizer mutants of draws 3, 4, 6, 7 and 8 are caught by
       checks of the first word or packet after a release, and in capture
       mode, in runs ``reset_phy``, ``reset_ring`` and ``xcheck``.
T1-5   The write hold (default draw's 2) is caught by run ``xcheck`` with
       ``scan_mode`` at 1 and one-edge PHY resets. The write-data buffer's
       count bits (draws 2, 4 to 8) are caught by new steps at the end of run
       ``wrap``, and the staging buffer's full count (draw 1) in run
       ``order``, where one entry is freed from a full buffer. Two data bits
       that no port can show are proved (``alloc_ptr`` reset, ``owed_q``
       bit 5) and one is left (the unpacker's opcode bit, draw 8).
T1-6   Draw 6's mutant 95 is proved by ``make proof-replay_timer_idle`` and
       takes that one verdict at both levels.
T1-7   Twelve runs, every one passing at both levels. Workload, peak and
       latency keep their stimulus. Run times are in the verification record,
       section 9.10.
T1-8   Draw 2: 93 caught by ``reset_phy``, 94 by ``wrap``, 107 by ``xcheck``,
       109 by ``order``; 108 proved by ``make proof-tracker-pair``.
T1-9   Draw 3: 1 caught by ``proto`` (commit aabfe31, before this row was
       written), 16 by ``reset_phy``, 17 by ``xcheck``; 98 and 104 proved.
T1-10  Draw 7: 5 caught by ``xcheck``, 18 by ``wrap``, 102 by ``reset_core``;
       0 and 27 proved.
====== ==========================================================================

13 Review of release 1.5 (ring reply)
=====================================

Release 1.5 mends the reply of the register ring node, which a core reset
could rewrite while the ring side was loading it. The RTL keeps the
acknowledge up through a core reset until the synchronized request drops,
and both levels take the change as a metal-only change on their routed
layouts. The items below were listed after a working sign-off of both
levels (run 42). They were committed two minutes after the recorded runs
(run 43) had started, before any of their results.

====== ============================================= ============================================== ==============================
ID     Case                                          Decision                                       Test or run
====== ============================================= ============================================== ==============================
R5-1   A core reset clears the acknowledge while     The acknowledge is kept through a core reset   assertion ``a_reply_held`` in
       ``request_clk`` is up, and the stale branch   while ``request_clk`` is up. The stale branch  the ring node; ring unit bench
       rewrites ``reply_status`` one cycle later.    cannot fire until the ring side has dropped    (fails on the old node); run
       The ring side sees the acknowledge and the    its request, and the ring side sends the done  ``reset_core`` with resets in
       core's state two ring cycles late and can     reply or its own status-1 reply on abort       the ring cycle before the
       load the reply from registers that changed                                                   reply's load
R5-2   Other data that one domain's reset alone      The ring reset clears ``busy`` and the         crossing waivers of both
       changes under the other domain's sampling     request but not the request fields. A take     levels state what the RTL
                                                     reloads them one ring edge (10 ns) after the   keeps; ring unit bench with
                                                     request drops at the earliest, and             random ring and core resets
                                                     ``access_valid`` needs ``request_clk``, which  and the synchronizer model
                                                     drops within two ``clk`` cycles. No other      that resolves changing inputs
                                                     register of the node is changed by a reset     at random
                                                     while the other side can sample it
R5-3   An acknowledge kept through a reset could     The ring side ends every access by complete    runs ``reset_core`` and
       hold the handshake                            or abort and drops its request, which drops    ``reset_ring``; ring unit
                                                     the acknowledge two ``clk`` cycles later. A    bench, 73 to 89 core resets
                                                     new request waits for the acknowledge to       a seed
                                                     fall as before
R5-4   A proof that starts from any state can meet   The ``access_done`` proof assumes at its       ``make proof-access-done``:
       an armed access with the acknowledge up,      start, and proves at every step, that nothing  proof and reach pass at both
       which the kept acknowledge then holds         is armed while an access waits or is           levels, twins fail
                                                     acknowledged; reset and arming preserve it
R5-5   The change must not move a cell: the taped    Spare cells of the register cluster, next to   ``[frozen]`` with
       base layers of release 1.3 stay, at both      the node, wired by metal alone. ``dlrx-eco2``  ``base_layers`` at both
       levels                                        applies its own mapping unchanged on top, so   levels; goals of no cell
                                                     the two mappings must share no spare           added, removed, moved or
                                                                                                    resized, 9 and 79 nets
                                                                                                    rerouted; mask-set report
R5-6   The new nets add load and wire to the node's  Aims of the stage's timing round: slew 70 ps,  ``make ring-timing``; sign-off
       own flops                                     setup +50 ps, hold +3 ps on every changed net  slack and electrical checks
R5-7   The register cluster runs out of spares       Recorded with the pool that is left            integration notes, section
                                                                                                    12.2
R5-8   The RTL change moves the mutant draw          The bars must hold at both levels with the     sign-off mutants at both
                                                     default draw                                   levels
====== ============================================= ============================================== ==============================

13.1 Outcome
------------

The outcome of each item after the release run (run 44, commit 3cdb790) is
below.

====== ==========================================================================
ID     Outcome
====== ==========================================================================
R5-1   ``a_reply_held`` fails on the old node in the ring unit bench and in run
       ``reset_core``, and holds on the mended node in every run at both
       levels. All 24 trials of the new sequence get the done reply
       (verification record, section 10).
R5-2   Nothing else found. The waivers of the reply and of the request fields
       state what the RTL keeps, and the crossings check passes at both
       levels.
R5-3   Every access of the bench and of the unit bench ends with one reply,
       and no run hangs.
R5-4   The proof and reach pass at both levels, and the twins fail. Without
       the start assumption the proof failed at step 1.
R5-5   ``frozen`` passes at both levels; no cell is added, removed, moved or
       resized, and 9 and 79 nets are rerouted. The mask set of ``dlrx`` is
       V1 to M5 against release 1.3, and the LEF is release 1.3's byte for
       byte.
R5-6   The first mapping missed the slew aim on two flop outputs (81.8 and
       79.2 ps) and was changed before any sign-off run. Every changed net
       now meets the aims, the worst at 67.3 ps. Setup and hold read as
       release 1.4.1's.
R5-7   One XOR2 is left in the register cluster (integration notes, section
       13.2).
R5-8   The default draw catches 28 of 30 and 20 of 20 at both levels, with
       the same two proved survivors.
====== ==========================================================================
