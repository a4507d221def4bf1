=======================
Gianfar-DLRX releases
=======================

1 Releases
==========

Seven releases of ``dlrx`` are signed off. Each is rebuilt from its commit
by ``make release`` in a clean checkout. Releases 1.2 and 1.4 are ECO levels
on the routed database of the release before: ``dlrx-eco1``, a functional
ECO on release 1.1, and ``dlrx-eco2``, a metal-only change on release 1.3.
The same command rebuilds and signs off such a level after ``dlrx`` at its
commit. Releases 1.0, 1.1 and 1.3 are base layouts of ``dlrx`` alone.
Release 1.5 makes a metal-only change on release 1.3's layout at both
levels, with ``dlrx-eco2`` on top of it.

=========== ========== ======== ===============================================
Release     Commit     Run      Content
=========== ========== ======== ===============================================
1.5         3cdb790    run 44   the ring reply kept through a core reset, by
                                a metal-only change on spare cells of 1.3, at
                                both levels
1.4.1       b7c596e    run 41   release 1.4 with a testbench that runs and
                                meets both mutant bars in every draw
1.4         2b156cd    run 37   ERROR_MASK at 8'h0D, by a metal-only change on
                                spare cells of 1.3
1.3         a5cc844    run 33   new base layout: ERROR_SUMMARY in the RTL,
                                power recovered at its causes, spare cells
1.2         df4afef    run 20   ERROR_SUMMARY and STATUS bit 2, by an ECO on
                                the routed database of 1.1
1.1         0840707    run 18   power and cell recovery at the targets of 1.0,
                                with the findings R1 to R3 of its review
1.0         b3f27a4    run 16   first sign-off at the specification's targets
=========== ========== ======== ===============================================

2 Release 1.5
=============

2.1 Release
-----------

Release 1.5 mends the reply of the register ring node, which a core reset
could change while the ring side was loading it, at both levels. ``dlrx`` is
release 1.3's layout with the change made in metal on spare cells, and
``dlrx-eco2`` is release 1.4's change made on that result. Every cell, its
place and the fill are release 1.3's at both levels. Its figures come from
run 44, a rebuild of commit 3cdb790 from a clean checkout by ``make
release``. The lines that decide are below (runs/signoff_release_1_5.txt).

::

  dlrx layout start              release 1.3's final DEF, md5 74d30ebfc959e531318f1fea602e8494
  dlrx ring reply stage          def_splice: 9 changed nets routed in, 47800 nets as in the start DEF, 0 new vias
                                 the database's own DEF reads as the spliced DEF
  dlrx whole sign-off            SIGNOFF PASS dlrx: 30 passed; not applicable: antenna, rebuilt, levels, faults
  dlrx own checks                own checks: all passed
  dlrx spare self-test           selftest: still_tied, keep_untied, unused_changed and bad_map were caught
  dlrx mask set                  PASS mask set: V1 M2 V2 M3 V3 M4 V4 M5
  dlrx-eco2 stage                def_splice: 79 changed nets routed in, 47776 nets as in the start DEF, 0 new vias
                                 the database's own DEF reads as the spliced DEF
  dlrx-eco2 whole sign-off       SIGNOFF PASS dlrx-eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
  dlrx-eco2 own checks           own checks: all passed
  dlrx-eco2 scan self-test       selftest: the listed spliced spare passed, chain 0 with 766 flops
                                 selftest: the unlisted spliced spare was caught
  dlrx-eco2 mask set             PASS mask set: V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7
                                 selftest: cell_moved exited 1: FAIL 1/0 well drawing below M1 changed
  dlrx release run               SIGNOFF PASS dlrx: 30 passed; not applicable: antenna, rebuilt, levels, faults
  dlrx hand-off views            handoff views: 19 passed, 0 failed; selftest: 19 of 19 planted faults caught
  dlrx-eco2 release run          SIGNOFF PASS dlrx-eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
  dlrx-eco2 hand-off views       handoff views: 19 passed, 0 failed; selftest: 19 of 19 planted faults caught
  dlrx-eco2 LEF                  LEF of dlrx-eco2 equals dlrx's (11517 lines)
  clock reports                  Every clock trunk is on M6 and M7 apart from pin access.

The hand-off LEF of ``dlrx`` equals release 1.3's byte for byte, by a
comparison after run 44 with the LEF that ``make handoff`` rebuilt at
commit 9067c4d.

2.2 Changes
-----------

- RTL (commit 56caeaa): a core reset keeps the ring node's acknowledge up
  while ``request_clk`` is up, so the reply registers cannot change from the
  acknowledge until the ring side drops its request. The ring side then
  sends the done reply, or its own status-1 reply on abort. The assertion
  ``a_reply_held`` in the node checks that the reply registers hold over
  that window (commit 4b6b97e, committed on the old node first).
- Crossing waivers of both levels: the reply's and the request fields'
  reasons state what the RTL keeps. No other register of the node is
  changed by one domain's reset while the other side can sample it
  (design review, section 13).
- Testbench: run ``reset_core`` ends with 24 accesses with ``rst_n`` falling
  in the ring cycle before the reply's load, at 24 phases of ``clk``
  (verification record, section 10.2). The model did not change but for a
  comment.
- Proof: ``make proof-access-done`` holds the invariant that nothing is
  armed while an access waits or is acknowledged, and reads the node without
  its checks.
- Layout: the layout stages rebuild release 1.3 from the RTL with the ring
  node patched back (``eco/ring-reply/base``), and the new stage
  (``eco/ring-reply.mk``) makes the change on three spares of the register
  cluster (implementation plan, section 16). The spare-ECO scripts of
  release 1.4 serve both changes under new names (``flow/spare_eco_*.tcl``).
  ``signoff/dlrx.toml`` reads the synthesis of the block's RTL, holds the
  base layers of release 1.3 under ``[frozen]`` and bounds the change by
  goals.
- Documents: the interface specification states the ring reset's release
  edge (section 6.4) and seven points that it left open (sections 2.6, 2.7,
  5, 6.3 and 6.5), and the integration notes tell the ring master when to
  send after a ring reset (section 3.1).

2.3 Results against the targets of the job
------------------------------------------

The job's targets and the figures that meet them are listed below, from run
44 unless another run is named.

======================================= ========================================= ======
Target                                  Result                                    Met
======================================= ========================================= ======
reply registers unchanged from the      the acknowledge is kept through a core    yes
acknowledge until the ring side takes   reset; ``a_reply_held`` holds in every
the reply or gives up                   run at both levels and in the ring unit
                                        bench
every other place where one domain's    checked; the request fields change one    yes
reset alone changes data that the       ring edge after the request drops at the
other may sample                        earliest, far outside ``access_valid``'s
                                        two ``clk`` cycles, and nothing else was
                                        found
waiver reasons state what the RTL       both levels                               yes
keeps
a test that fails before the mend       ``a_reply_held`` fails on the old node    yes
                                        in the ring unit bench and in run
                                        ``reset_core``; the new sequence fails
                                        there at its first reset
the assertion seen to fail              yes, on the old node (verification        yes
                                        record, section 10.1)
ECO or new layout, sign-off at every    metal-only change at both levels;         yes
level                                   SIGNOFF PASS at both levels, whole and
                                        release, recorded (runs 43, 44); no cell
                                        added, removed, moved or resized; 9 and
                                        79 nets rerouted
README true of the result               README, release 1.5 column                yes
no other work under the issue           the documents' changes of the same        yes
                                        landing are their own job
======================================= ========================================= ======

2.4 Known limits
----------------

- Release 1.3's pending targets stay pending, since the change touches no
  cause of them: standard-cell power (12.01 mW at ``dlrx`` and 11.99 mW at
  ``dlrx-eco2`` against 11.0 mW), the repair and slew buffers (classified,
  some large classes fixed at their causes) and the mean ``clk`` arrival at
  SS (202.4 ps against 200 ps, carried from release 1.1).
- The register cluster keeps one spare gate, an XOR2. A further change there
  must take spares from the spread clump or the clusters further away
  (integration notes, section 13.2).
- With the mended node every trial of the new sequence gets the done reply.
  Its status-1 arm is reached only by the old node and by a scratch copy with
  earlier resets.
- The twelve alignments of the feed grid and the mutant draws other than the
  default were not run again (runs/run_release_1_5.rst, section 7).

2.5 Rebuilding
--------------

In a clean clone of commit 3cdb790, with ``build/`` linked to an empty
folder and the lock folder beside the clone, ``make release`` rebuilds
release 1.3's layout from the RTL with the ring node patched back, makes the
ring reply change on it, makes release 1.4's change on the result, and ends
with the verdicts of section 2.1. It took 64 min at 8 threads for run 44, beside the CI run of the same
commit.

3 Release 1.4.1
===============

3.1 Release
-----------

Release 1.4.1 is release 1.4 with a stronger testbench, at both levels. The
RTL, the constraints, the flow's settings and the layout are release 1.4's,
and ``make release`` rebuilds release 1.3's final DEF and release 1.4's ECO
DEF byte for byte (md5 74d30ebfc959e531318f1fea602e8494 and
20c51ab29f782bab1d4f687213d83e89). Its figures come from run 41, a rebuild
of commit b7c596e from a clean checkout by ``make release``. The lines that
decide are below (runs/signoff_release_1_4_1.txt).

::

  dlrx whole sign-off            SIGNOFF PASS dlrx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  dlrx own checks                own checks: all passed
  dlrx-eco2 stage                def_splice: 79 changed nets routed in, 47773 nets as in the start DEF, 0 new vias
                                 the database's own DEF reads as the spliced DEF
  dlrx-eco2 whole sign-off       SIGNOFF PASS dlrx-eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
  dlrx-eco2 own checks           own checks: all passed
  dlrx-eco2 scan self-test       selftest: the listed spliced spare passed, chain 0 with 766 flops
                                 selftest: the unlisted spliced spare was caught
  dlrx-eco2 spare self-test      selftest: still_tied, keep_untied, unused_changed and bad_map were caught
  dlrx-eco2 mask set             PASS mask set: V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7
                                 selftest: cell_moved exited 1: FAIL 1/0 well drawing below M1 changed
  dlrx release run               SIGNOFF PASS dlrx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  dlrx hand-off views            handoff views: 19 passed, 0 failed; selftest: 19 of 19 planted faults caught
  dlrx-eco2 release run          SIGNOFF PASS dlrx-eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
  dlrx-eco2 hand-off views       handoff views: 19 passed, 0 failed; selftest: 19 of 19 planted faults caught
  dlrx-eco2 LEF                  LEF of dlrx-eco2 equals release 1.3's (11517 lines)
  clock reports                  Every clock trunk is on M6 and M7 apart from pin access.

3.2 Changes
-----------

The testbench and model are not locked for this release. The model did not
change. The testbench changed as below, and release 1.4's bench patch was
carried onto it with its own reset writes moved to the new drive
(``eco/refresh_patch.sh``). The patches still apply with ``patch
--fuzz=0``.

- Reset drive (verification record, section 9.1): the reset ports are
  written by module processes from requests that the class tasks set, so a
  gate between a reset port and a synchronizer's clear in the check's copy
  of the RTL acts at once. ``tests/cases/reset_drive`` shows the cause, and
  runs in CI's unit step.
- Replies: a read answered with status 1 or 2 carries data 0, and a write
  reply carries the written data at every status (interface specification,
  section 4.2).
- New steps, each after its run's own stimulus: ``wrap`` (the
  write-data buffer's slot counts), ``order`` (reserved command bits,
  one entry freed from a full staging buffer, back-to-back release latency),
  ``reset_phy`` (one-edge PHY resets at given FIFO counts, the first word
  after a release), ``reset_ring`` (the first packet after a release),
  ``reset_core`` (accesses answered with status 1 when the core never
  acknowledges) and ``xcheck`` (capture-mode resets and replay flit 0 at the
  guard's end and in a flush).
- Every run ends with the highest value read back from each counter.
- Six new proofs in ``make proofs``, and the counter-gate and
  ``access_done`` proofs also on release 1.4's register unit.

Runs ``workload``, ``peak`` and ``latency`` keep their stimulus. Ten runs
with no mutant on print what they printed before at both levels, apart from
the counter line; ``reset_core`` and ``xcheck`` differ in one count each, as
the verification record, section 9.1, explains.

3.3 Results against the targets of the job
------------------------------------------

The job's targets and the figures that meet them are listed below. Mutant
figures come from runs 38 and 39, sign-off figures from run 40 (the whole
sign-off of both levels with ``--record``) and run 41.

======================================= ========================================= ======
Target                                  Result                                    Met
======================================= ========================================= ======
reset drive with a minimal case that    ``tests/cases/reset_drive``: class drive  yes
fails with the old drive and passes     FAIL, process drive PASS, in the check's
with the new                            build options
no task of ``bench_steps`` writes a     only three module processes write them,   yes
reset port, in tb/ and in the patched   in both files
copy
draws 2, 3 and 7 run to the end, every  every run passes with no mutant on in     yes
run passing with no mutant on, both     every draw at both levels (runs 38, 39)
levels
every draw meets 26 of 30 and 14 of 20  lowest 28 of 30 (draws 7, 8, default)     yes
at both levels                          and 18 of 20 (draws 3, 4)
default draw at least 27 of 30 and 20   28 of 30 and 20 of 20 at both levels      yes
of 20 at both levels
every survivor answered                 13 changes left over all draws and        yes
                                        levels: 11 proved by ``make proofs``
                                        with failing twins, 2 left with their
                                        reasons
                                        (verification record, 9.3)
counter reach recorded                  verification record, 9.9                  yes
RTL, constraints, flow and layout       unchanged; both final DEFs rebuilt byte   yes
unchanged                               for byte (run 41)
workload, peak and latency stimulus     unchanged; power 51.637 mW, interval 2    yes
kept, power and cycle figures as 1.4    cycles, latency 10 cycles, the recorded
                                        rows rewritten with the same values
at most twelve runs, all under 40 s in  twelve runs, 6.56 s at ``dlrx`` and       yes
the check's build, RTL and gates        7.20 s at ``dlrx-eco2`` in run 40
                                        (6.44 and 9.66 s for release 1.4);
                                        gate simulation passes at both levels
coverage at least 100% and 99.66%       100% (632 of 632) and 99.66% (291 of      yes
                                        292) at ``dlrx``, 100% (638 of 638) and
                                        99.66% (295 of 296) at ``dlrx-eco2``
patches apply with ``--fuzz=0``         yes, refreshed with each bench change;    yes
                                        ``make eco2-sources`` in run 41
``make ci`` under 20 min, nothing       12 min 36 s from a clean clone with an    yes
dropped                                 empty home folder, all ten steps (20 min
                                        8 s before)
pictures with labels and legend inside  legend redrawn inside both pictures, the  yes
                                        ERROR_MASK label found inside the die and
                                        left
SIGNOFF PASS at both levels, recorded   run 41, both levels, whole and release    yes
======================================= ========================================= ======


3.4 Known limits
----------------

- Two survivors are left rather than proved. Draw 4's mutant 110 lets a
  ring access complete with status 0 when a core reset begins within one
  ``clk`` period of the ring edge that samples an access the core has
  already done, which section 6.5 of the interface specification allows.
  Draw 8's mutant 9 decodes opcode 2'b11 as a write, and only a malformed
  flit carries that opcode, which is never released. No proof was written
  for it.
- The sign-off does not count the proofs of ``make proofs``, so its default
  draw reports mutants 1 and 27 as survivors.
- Two proofs cover functional operation alone (``scan_en`` at 0): the write
  queue's entry bit (draw 8's 26) and the flit assembler's ``low_load``
  (draw 7's 27).
- Run ``order`` sends commands with reserved bits set, which a host must
  send as 0, to show that the queues pass every bit on as received.
- Release 1.3's pending targets other than the mutants stay pending:
  standard-cell power against 11.0 mW, the repair and slew buffers, and the
  mean ``clk`` arrival against 200 ps. The default draw's 28 of 30 now meets
  release 1.3's mutant target on the same RTL.

3.5 Rebuilding
--------------

From a clean checkout of commit b7c596e, with ``build/`` linked to an empty
folder and the lock folder beside the clone, ``make release`` rebuilds
release 1.3 and release 1.4 and ends with the verdicts of section 3.1. It
took 114 min of wall time at 8 threads for run 41, beside the CI run and
other work.

``make ci`` builds the shared prerequisites first and then runs its steps
in three lanes side by side, with the proofs in a lane of their own. From a
clean clone of commit 827dc22 with an empty home folder, all ten steps
passed in 12 min 36 s (20 min 8 s for release 1.4), while run 41 used 8
threads beside it (load 10.8 on average). The proofs' lane was the longest,
at 621 s after the 81 s shared build. The commits after 827dc22 change only
documents and records.

4 Release 1.4
=============

4.1 Release
-----------

Release 1.4 adds the register ERROR_MASK at 8'h0D (interface specification,
section 5.2) to release 1.3's routed layout by a metal-only change, the
level ``dlrx-eco2``. Every cell, its place and the fill stay as release 1.3
has them; only wires and vias change. Its figures come from run 37, a
rebuild of commit 2b156cd from a clean checkout by ``make release``, which
rebuilds and signs off ``dlrx`` first and then ``dlrx-eco2``. The lines that
decide are below (runs/signoff_release_1_4.txt).

::

  dlrx whole sign-off            SIGNOFF PASS dlrx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  dlrx own checks                own checks: all passed
  dlrx-eco2 stage                def_splice: 79 changed nets routed in, 47773 nets as in the start DEF, 0 new vias
                                 the database's own DEF reads as the spliced DEF
  dlrx-eco2 whole sign-off       SIGNOFF PASS dlrx-eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
  dlrx-eco2 own checks           own checks: all passed
  dlrx-eco2 scan self-test       selftest: the listed spliced spare passed, chain 0 with 766 flops
                                 selftest: the unlisted spliced spare was caught
  dlrx-eco2 spare self-test      selftest: still_tied, keep_untied, unused_changed and bad_map were caught
  dlrx-eco2 mask set             PASS mask set: V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7
                                 selftest: cell_moved exited 1: FAIL 1/0 well drawing below M1 changed
  dlrx release run               SIGNOFF PASS dlrx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  dlrx hand-off views            handoff views: 19 passed, 0 failed; selftest: 19 of 19 planted faults caught
  dlrx-eco2 release run          SIGNOFF PASS dlrx-eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
  dlrx-eco2 hand-off views       handoff views: 19 passed, 0 failed; selftest: 19 of 19 planted faults caught
  clock reports                  Every clock trunk is on M6 and M7 apart from pin access.
  LEF                            LEF of dlrx-eco2 equals release 1.3's (11517 lines)
                                 LEF outline and 1496 pin shapes equal release 1.2's

4.2 How the change is made
--------------------------

Release 1.3's RTL, testbench, model, constraints and layout scripts are
unchanged, so ``make`` still rebuilds its routed database, whose final DEF
run 37 rebuilt byte for byte (md5 74d30ebfc959e531318f1fea602e8494). The
change is a set of patches in ``eco/dlrx-eco2/``, applied to copies in
``build/`` by ``make eco2-sources``. The testbench and model patches were
written from the specification's section 5.2 before the RTL patch and apart
from it (verification record, section 8). The ECO stage then works on
release 1.3's final database:

1. The patched copy is synthesized with release 1.3's script. The netlist is
   the reference of the equivalence check, and none of its cells is placed.
2. The change is mapped by hand onto 46 spares of the regs cluster
   (implementation plan, section 15). The mapping file sets one pin a row,
   and the stage turns it into net edits: 150 pins, 46 new nets, and 10
   pins of existing cells moved to them.
3. The four mask flops hang on ``clknet_leaf_51_clk``, which no clock gate
   feeds, take the reset through their next-state gate, and are spliced into
   chain 4 after ``access_done``.
4. The 79 changed nets lose their wires and are routed in a scratch session
   in which every other net's wiring is held as special wiring. Their
   wiring is spliced into the patched DEF, which must read as release 1.3's
   for every other net, and encoded into the patched database, whose own
   DEF must read as the spliced one.
5. A timing round runs in a session of its own on the written database.
   Nothing was mended: no cell can be added, and no changed net missed the
   targets.
6. The hand-off views are written from the change's database.

The design review, section 11, lists the change's cases with their tests,
and the goal bounds of the sign-off configuration (nothing added, removed,
moved or resized, at most 79 nets rerouted) were committed before its first
recorded run.

4.3 Results against the targets of the job
------------------------------------------

The table gives each target of release 1.4 against release 1.3 (run 33) and
run 37. The specification's limits also hold, as the README shows.

=================================== =============== ================ =============== =========
Figure                              Release 1.3     Target           Release 1.4     Met
=================================== =============== ================ =============== =========
SIGNOFF PASS, both levels,          29 passed       pass, lock       29, 30 passed   yes
recorded                                            applicable,
                                                    frozen passed
setup WNS of ``clk`` at SS          +64.4 ps        at least +50 ps  +64.4 ps        yes
hold WNS at SS and FF, both modes   +26.6, +3.9 ps  at least +2 ps   +26.6, +3.9 ps  yes
data transition at SS               68.4 ps         at most 76 ps    71.4 ps         yes
clock transition at SS (own)        40.4 ps         at most 43 ps    40.4 ps         yes
``clk`` skew at SS, FF (own)        23.6, 18.4 ps   at most 24.6,    23.6, 18.4 ps   yes
                                                    19.4 ps
mean ``clk`` arrival at SS          202.4 ps        at most 202.9 ps 202.4 ps        yes
(sign-off)
standard-cell power at the workload 12.01 mW        at most 12.13 mW 11.99 mW        yes
drop at the worst feed alignment    1.3241%         at most 1.3373%  1.3240%         yes      
used spare flops on a chain, shift  --              every one; pass  4 of 4, chain   yes
simulation                                                           4 at 769, pass
spare check by pins, with its       --              fails on each    passed; each    yes
self-test                                           fault            fault caught
mask set                            --              below M1, M8,    V1 to M7;       yes
                                                    M9 unchanged;    below M1, M1,
                                                    M1 only at       V7, M8, M9
                                                    mapped pins      unchanged
LEF                                 --              byte for byte    equal           yes
                                                    1.3's
line and branch coverage            100%, 99.66%    not lower        100%, 99.66%    yes
mutants, all modules and control    27/30, 20/20    the bars; a      27/30, 20/20;   yes
                                                    survivor in the  none in the
                                                    new logic gets   new logic
                                                    a better test
cells added, removed, resized,      --              0                0, 0, 0, 0      yes
moved
nets rerouted                       --              at most 79       79              yes
=================================== =============== ================ =============== =========

The data transition rose by 3.0 ps, at the scratch register's clock gate on
the scan-enable net that took the mask flops' four SE pins. The standard-
cell power fell by 0.02 mW because the patched testbench's workload run
differs (it writes the mask); the layout adds no cell. The three surviving
mutants are release 1.3's (verification record, section 8), and no mutant
of the default draw falls in the mask logic.

4.4 Known limits
----------------

The limits of release 1.3 (section 5.4) still hold, and its pending targets
stay pending: standard-cell power against 11.0 mW, the repair and slew
buffers at their causes, the mutants of all modules against 28 of 30, and
the mean ``clk`` arrival against 200 ps. In addition:

- The regs cluster is spent but for two NOR2, an XOR2 and an XNOR2. A
  further change to the register unit takes spares 17 um away or more
  (integration notes, section 12.2).
- Every spare is an x1 cell. The worst changed net reads 72.6 ps at the
  flow's extraction (a mask flop's QN with four pins), under the target but
  close to it, and a further load on these nets would need a spare buffer.
- The same-edge outcome of a mask write and a summary event is proved on
  the patched register unit (``make proof-error-mask``), not tested at the
  ports, which cannot time it.
- The mask-set report tells a via enclosure from other M1 geometry by place
  only, and cannot say which net a via at a mapped pin joins; LVS and the
  equivalence check judge that (check notes, section 16).

4.5 Rebuilding
--------------

From a clean checkout of commit 2b156cd, with ``build/`` linked to an
empty folder and the lock folder beside the clone, ``make release`` rebuilds
release 1.3 and then release 1.4, and ends with the verdicts of section 4.1.
It took 131 min of wall time at 8 threads for run 37. The commits
after 2b156cd change the prerequisite of the CI rule ``ci-early-eco2``,
which on a clean clone had found no synthesized netlist, and documents and
records; none changes a build result.

``make ci`` now also runs the function checks of the patched copies, the
ERROR_MASK proof and the early run of ``dlrx-eco2`` on its synthesized
netlist. It took 896 s for the CI of release 1.3. From a clean clone of
commit 323c2c0 with an empty home folder, all ten steps passed in 20 min
8 s, against the 20 min that CI aims at.

5 Release 1.3
=============

5.1 Release
-----------

Release 1.3 is the block's next base layout, on every layer. It takes release
1.2's register ERROR_SUMMARY and STATUS bit 2 into the RTL, testbench and
model, recovers standard-cell power at its causes, and places spare cells
for a later metal-only change. Its figures come from run 33, a rebuild of
commit a5cc844 from a clean checkout by ``make release``. The lines that
decide are below (runs/signoff_release_1_3.txt).

::

  dlrx whole sign-off       SIGNOFF PASS dlrx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  dlrx own checks           own checks: all passed
  dlrx scan self-test       selftest: the broken chain was caught
                            selftest: the gates on scan_mode were caught
  dlrx spare self-test      selftest: spare_removed, input_untied, cut_off and no_list were caught
  dlrx release run          SIGNOFF PASS dlrx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  dlrx hand-off views       handoff views: 19 passed, 0 failed
                            selftest: 17 of 17 planted faults caught
  clock reports             Every clock trunk is on M6 and M7 apart from pin access.
  LEF                       LEF outline and 1496 pin shapes equal release 1.2's
                            selftest: the LEF with a pin on another layer was told apart

5.2 Changes
-----------

The design review, section 10, lists the cases of this release with their
tests. The changes:

- RTL, testbench and model: release 1.2's patches applied to the base
  (commit 5ae4d48), the three ERROR_SUMMARY proofs on the base register
  unit, and the level ``dlrx-eco1`` retired from main.
- Clock gating: 17 new gates put 513 flops of the register unit, the queue
  head pointers, the beat count and the replay timer behind their enables
  (implementation plan, section 7.2); the proofs of ``make proofs`` read the
  gated unit.
- Power at its causes (implementation plan, section 14): pass-through ports
  without port buffers, the placer's own buffering taken back before it is
  kept, the scan-enable tree built with BUFx12f upper levels and held from
  setup repair, SLVT drivers for the runs over the macros, and the trees
  evened out again after the leaf buffers are sized.
- Spare cells (implementation plan, section 13): 290 spares in five clusters
  and eight clumps, tied by 33 tie cells, with their own check, power class
  and hand-off list.
- Pins: every pin at release 1.2's place, from the pin table of its LEF, and
  ``make lef-check`` on the hand-off LEF.
- Last stage: the pass-through runs coupled on both sides over 40 um are
  routed again, and clock nets over 41 ps at a sink get the next buffer size.
- Scan: a synchronizer's first stage is found through the gates before it, so
  that no chain ends on one.

5.3 Results against the targets of the job
------------------------------------------

The table gives each target of release 1.3 against release 1.2 (run 20) and
run 33. The specification's limits also hold, as the README shows.

=================================== =============== ================ =============== =========
Figure                              Release 1.2     Target           Release 1.3     Met
=================================== =============== ================ =============== =========
SIGNOFF PASS, ``dlrx``, recorded    29 passed       pass, lock       29 passed       yes
                                                    applicable
standard-cell power at the workload 13.15 mW        at most 11.0 mW  12.01 mW        pending
repair and slew buffers             14,505 cells,   classified       12,301 cells,   classified;
                                    3.08 mW         before and       3.15 mW         causes
                                                    after, large                     pending
                                                    classes at their
                                                    causes
placed cells, spares and gates in   47,753          at most 48,000   45,984          yes
hold-buffer area                    1.9%            at most 5%       1.4%            yes
setup WNS of ``clk`` at SS          +59.9 ps        at least +50 ps  +64.4 ps        yes
hold WNS at SS and FF, both modes   +27.2, +4.0 ps  at least +2 ps   +26.6, +3.9 ps  yes
data transition at SS               78.4 ps         at most 76 ps    68.4 ps         yes
clock transition at SS (own)        35.9 ps         at most 43 ps    40.4 ps         yes
``clk`` skew at SS, FF (own)        25.7, 19.5 ps   at most 27.7,    23.6, 18.4 ps   yes
                                                    21.5 ps
drop at the worst feed alignment    1.3346%         not above        1.3241%         yes
                                                    1.3346%
line and branch coverage            100%, 99.66%    not lower        100%, 99.66%    yes
mutants, all modules and control    28/30, 20/20    not lower        27/30, 20/20    pending,
                                                                                     20/20 yes
mean ``clk`` arrival at SS          204.4 ps        reported, not    202.4 ps        yes
(sign-off)                                          above 204.4 ps
spare cells                         --              at least 250,    290, 28 flops,  yes
                                                    24 flops; check, 33 ties; check
                                                    class and list   and its self-
                                                                     test pass
LEF pins and outline                --              equal to 1.2's   equal           yes
=================================== =============== ================ =============== =========

The standard-cell power fell by 1.14 mW, and the causes that remain are
given in the implementation plan, section 14.4: chiefly the setup repair
after the clock tree at its 45 ps margin (6,917 buffers, 1.28 mW), the data
path across the macro column, the command selects into both queues, and the
pass-through stages. The RTL fixes that the implementation plan, section
12.5, proposes for the second and third were not made in this release.

The repair and slew buffers are classified before and after (implementation
plan, sections 12 and 14.3), but only some large classes were fixed at their
causes: the buffers that met their limits as placed (3,398 to 884, the
placer's own buffering), the scan-enable tree's upper levels, and the
pass-through port buffers. The CRC class was tried without FAx1 and not
kept, the command queues, flit assembler, FIFO read data and write-data
classes stand, and the setup repair after the clock tree grew to the
largest class. That target is therefore pending.

The default mutant draw leaves three survivors. Mutants 1 and 2 are those of
releases 1.1 and 1.2, and mutant 27, new with the register unit's gates,
holds counter 3's clock gate open, which changes no register value; ``make
proof-counter-gate`` proves it, but the sign-off does not count a proved
mutant as caught (verification record, sections 3 and 7.4). The draws at
seeds 1 to 8 are recorded in section 7 of that record; their no-mutant failures at draws 2,
3 and 7 come from the check's own gate on a reset synchronizer's clear, not
from the design.

5.4 Known limits
----------------

The limits of release 1.1 (section 7.5) still hold, and the standard-cell
power and mean ``clk`` arrival stay pending. In addition:

- Hold at FF is +3.9 ps in both modes, 1.9 ps above its bar of +2 ps, as
  release 1.2's +4.0 ps was.
- The flow's power estimate reads 1 to 2% under the sign-off; ideas were
  ranked by it, and the bar is judged only at sign-off (implementation plan,
  section 14.1).
- The last stage finds coupled runs by geometry on the routed DEF. Its limit
  of 40 um was set on one layout (run 31), and a run coupled over less on
  both sides is not routed again.
- The spare flops are tied off the clock and the chains. Using one needs a
  metal-only change of its clock, reset and scan path as the implementation
  plan, section 13.5, describes, which has not been tried on this database.

5.5 Rebuilding
--------------

From a clean checkout of commit a5cc844, with ``build/`` linked to an empty
folder and the lock folder beside the clone, ``make release`` rebuilds
release 1.3 and ends with the verdicts of section 5.1. It took 63 min of
wall time at 8 threads for run 33.

6 Release 1.2
=============

6.1 Release
-----------

Release 1.2 adds the register ERROR_SUMMARY at 8'h0C and STATUS bit 2
(interface specification, section 5.1) by a functional ECO on the routed
database of release 1.1. The ECO is the level ``dlrx-eco1``, with its own
sign-off configuration, which holds it to the block's limits, to a frozen
table against release 1.1's final layout and to goals of its own. Release
1.1's RTL, testbench, model, constraints and layout scripts are unchanged, so
the same build still makes release 1.1's database, byte for byte. Its figures
come from run 20, a rebuild of commit df4afef from a clean checkout by
``make release``, which signs off ``dlrx`` and then ``dlrx-eco1``. The lines
that decide are below.

::

  dlrx whole sign-off       SIGNOFF PASS dlrx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  dlrx own checks           own checks: all passed
  dlrx scan self-test       selftest: the broken chain was caught
                            selftest: the gates on scan_mode were caught
  dlrx-eco1 whole sign-off  SIGNOFF PASS dlrx-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
  dlrx-eco1 own checks      own checks: all passed
  dlrx-eco1 scan self-test  selftest: the broken chain was caught
                            selftest: the gates on scan_mode were caught
  dlrx release run          SIGNOFF PASS dlrx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  dlrx hand-off views       handoff views: 18 passed, 0 failed
                            selftest: 16 of 16 planted faults caught
  dlrx-eco1 release run     SIGNOFF PASS dlrx-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
  dlrx-eco1 hand-off views  handoff views: 18 passed, 0 failed
                            selftest: 16 of 16 planted faults caught
  clock reports             Every clock trunk is on M6 and M7 apart from pin access.
  LEF                       LEF of dlrx-eco1 equals release 1.1's (11517 lines)
                            selftest: the LEF with a changed pin layer was told apart

6.2 How the change is made
--------------------------

The change is a patch of the register unit in ``eco/dlrx-eco1/``, with
patches of the testbench and the reference model written beforehand from the
specification alone. ``make eco1-sources`` applies them to copies in the build
folder, which the ECO's design file names. The ECO's stage then does the
following on release 1.1's final database.

1. The patched copy is synthesized with release 1.1's script.
2. The registers whose next state differs from release 1.1's synthesis are
   found by value (five changed, four added), their cones (113 cells) are
   copied in by register name, and the dead gates of the old cones (49
   cells) are removed.
3. The new cells are placed in free sites, with every start cell locked.
4. The four added flops are scan flops in one run on chain 3, and hang on two
   ungated ``clk`` leaf nets of the register unit.
5. The changed nets are routed again, slew and timing are repaired without
   touching a start cell (24 buffers), and fill is put back around the new
   cells.
6. The final views and the hand-off views are written.

The design review, section 9, lists the ECO's cases with their tests, and the
derivation of its goal bounds. Run 19 (runs/run_eco1.rst) records the stage's
attempts.

6.3 Results against the targets of the job
------------------------------------------

The table below gives each target of release 1.2 against release 1.1 and run
20.

=================================== =============== ================ =============== =========
Figure                              Release 1.1     Target           Release 1.2     Met
=================================== =============== ================ =============== =========
SIGNOFF PASS, ``dlrx``              28 passed       pass, recorded   29 passed       yes
SIGNOFF PASS, ``dlrx-eco1``         --              pass, recorded   30 passed       yes
setup WNS ``clk`` at SS             +59.9 ps        at least +50 ps  +59.9 ps        yes
hold WNS at SS and FF, both modes   +27.2, +4.1 ps  at least +2 ps   +27.2, +4.0 ps  yes
data transition SS, TT, FF          78.4, 70.3,     80 ps, the       78.4, 70.3,     yes
(sign-off)                          66.7 ps         pass-through     66.7 ps
                                                    run at most 78.4
clock transition at SS (own)        35.9 ps         at most 43 ps    35.9 ps         yes
``clk`` skew at SS, FF (own)        25.7, 19.5 ps   at most 26.7,    25.7, 19.5 ps   yes
                                                    20.5 ps
standard-cell power                 13.16 mW        at most 13.29 mW 13.15 mW        yes
drop at the worst feed alignment    1.3346%         at most 1.3479%  1.3346%         yes
added flops on a scan chain         --              all, and the     4 of 4, shift   yes
                                                    shift simulation simulation
                                                    passes           passes
LEF                                 --              same as 1.1      byte for byte   yes
hand-off view checks                18 of 18        pass             18 of 18        yes
coverage, lines and branches        100%, 99.65%    not below 1.1    100%, 99.66%    yes
mutants caught                      28/30, 20/20    bars met         28/30, 20/20    yes
cells added, removed                --              at most 145, 49  141, 49         yes
cells moved, resized                --              0, 0             0, 0            yes
nets rerouted (sign-off)            --              at most 650      353             yes
=================================== =============== ================ =============== =========

The chains keep their polarity and every length but chain 3's, which grows
from 765 to 769 flops (integration notes, section 9.3). The mutant draw of
release 1.2 holds no mutant in the new logic, so none needed a new test. The
three rules that the ports cannot show are proved by ``make proofs``, each
with a twin that fails (verification record, section 4). The base layers
changed on 0.12% of the sites, as the integration notes, section 9.2, give in
full.

6.4 Known limits
----------------

The limits of release 1.1 (section 7.5) still hold, and its three pending
targets stay pending. In addition:

- The ECO's setup repair stops at 45 ps at the flow's own extraction, which
  reads release 1.1 at +50.9 ps. The worst ECO path there, on the overrun
  counter, is at +47.9 ps, and the sign-off reads the block at +59.9 ps on
  another path.
- The cones of the changed registers are found by random values (4,096
  vectors each). A change that no vector shows would be left out, and the
  equivalence check of the final netlist against the patched synthesis would
  then fail, as it did not here.
- Two bench runs fail with no mutant on under the mutant draw's seeds 3 and 7
  (verification record, section 5), on release 1.1's bench as well.

6.5 Rebuilding
--------------

From a clean checkout of commit df4afef, with ``build/`` linked to an
empty folder, ``make release`` rebuilds release 1.1's database, signs it off,
applies the ECO and signs off ``dlrx-eco1``. It took 68 min of wall time
at 8 threads for run 20.

::

  git checkout df4afef
  make release

Main no longer carries the level ``dlrx-eco1``, so release 1.2 is rebuilt
from its release commit alone, with the lock folder of its time beside the
clone. That lock is made of the four files below, copied from commit df4afef
at the same relative paths. The current lock holds release 1.2's testbench
and model instead, as the table shows.

================================= =========================== ===============
File                              Lock of release 1.2's time  Current lock
================================= =========================== ===============
``tb/dlrx_tb.sv``                 release 1.1's               release 1.2's
``model/dlrx_ref_pkg.sv``         release 1.1's               release 1.2's
``signoff/dlrx.limits.toml``      held                        held, unchanged
``signoff/dlrx-eco1.limits.toml`` held                        not held
================================= =========================== ===============

At commit df4afef release 1.2's testbench and model exist only as the
patches under ``eco/dlrx-eco1/``, which ``make eco1-sources`` applies to
copies in the build folder, while ``tb/`` and ``model/`` hold release 1.1's
files. With the current lock beside a clean clone of that commit, ``signoff
lock`` therefore reports the lines below, and ``signoff run
signoff/dlrx-eco1.toml --only lock`` fails the same way. The pending item
passes, with no pending rows.

::

  fail files: 2 of 3 locked files are missing or changed: model/dlrx_ref_pkg.sv, tb/dlrx_tb.sv
  LOCK FAIL

The lock check is the only result that the current lock changes. Because a
whole sign-off that includes it then fails, ``make release`` at that commit
stops after the sign-off and own checks of ``dlrx``, before the ECO level.

7 Release 1.1
=============

7.1 Release
-----------

Release 1.1 recovers the cells and hold buffers that repair spent in release
1.0, and fixes the findings of the release 1.0 review: hand-off constraints
that read no file (R1), the ring breach outcomes tested in the ring unit
bench (R2), and the clock transitions at the gated roots (R3). Its figures
come from run 18, a rebuild of commit 0840707 from a clean checkout by
``make release``. The sign-off command gave the verdict below, the release
run (``signoff run --release``) gave the same with the record check passing
against runs/signoff.csv, and the own checks and the checks of the hand-off
views passed.

::

  SIGNOFF PASS dlrx: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Lock was not applicable in the clone only because no lock folder stands
beside it. ``signoff lock`` passes in the work tree, where the lock now also
holds the testbench and the reference model.

7.2 Changes
-----------

The changes below were made at the causes measured on run 16. The design
review, section 8, lists each with its test.

- The FIFO read index, the queue head pointers and the write-data beat count
  have copies, each driving one slice of its multiplexer (136 flops). The
  worst setup path of run 16 ran from one select register through ten
  buffers to 256 word bits.
- The floorplan takes the frozen outline as fixed figures. The starting
  utilization is now 53.5%.
- Each clock gate stands at the middle of its registers as an ICGx5, and the
  ``clk`` pin stands just east of the pass-through inputs, where release 1.0
  had it at the die's east end.
- The scan chains are stitched again along the clock trees after they are
  built, with 16 chains of unchanged lengths.
- Setup repair keeps a margin of 20 ps in the flow.
- The hand-off SDC views are written per mode and corner with the port
  delays' reference registers resolved, and read no file.

7.3 Results against the targets of the job
------------------------------------------

The table below gives each target of release 1.1 against release 1.0 and
run 18. The bars of the specification's limits also hold, as the README
shows.

=================================== =============== =============== =============== =========
Figure                              Release 1.0     Target          Release 1.1     Met
=================================== =============== =============== =============== =========
standard-cell power at the workload 12.94 mW        at most 11.0 mW 13.16 mW        pending
placed cells                        52,360          at most 48,000  47,661          yes
hold-buffer area                    7.3%            at most 5%      1.9%            yes
mean ``clk`` arrival at SS          262 ps          at most 200 ps  204.4 ps        pending
(sign-off)
setup WNS of ``clk`` at SS          +37.4 ps        at least +37 ps +59.9 ps        yes
hold WNS at SS and FF               +24.2, +1.9 ps  at least +2 ps  +27.2, +4.1 ps  yes
clock transition at SS              44.9 ps (clk),  at most 43 ps   35.9, 32.3,     yes
                                    43.1 ps                         27.7 ps
                                    (phy_clk)
``clk`` skew at SS and FF (own      32.3, 20.0 ps   not above       25.7, 19.5 ps   yes
check)
static drop, worst alignment        1.33% (9.32 mV) not above 1.33% 1.3346%         no
                                                                    (9.34 mV)
line and branch coverage            100%, 99.65%    not lower       100%, 99.65%    yes
mutants caught                      28/30, 20/20    not lower       28/30, 20/20    yes
=================================== =============== =============== =============== =========

Three targets are pending. The worst drop over the moved feed grids
(runs/feed_offsets.txt) reads 1.3346% on VSS at the staging SRAM S1, 0.02 mV
above release 1.0's 9.32 mV (about 1.331%) at the same alignment. Both read
1.33% at the two decimals of the target, and it is listed as pending because
it is the higher of the two. The grid did not change,
and the current of the staging SRAMs, which sets that figure, is the
specification's. The layout change moved it by less than a thousandth of the
supply, and no attempt was made to win it back.

Standard-cell power rose from 12.94 to 13.16 mW.
The split below, from the sign-off's power run, shows why. Flops take
4.59 mW, almost all of it the internal power of their clock pins, which no
change of this job reaches: the 544 pass-through flops alone take 0.92 mW,
clocked in every cycle by the specification. The repair buffers fell by
0.35 mW, the hold buffers by 0.04 mW, and the clock tree's switching power,
which the wire to 11,368 clock pins sets, stayed at 1.38 mW. The 136 copy
flops take 0.20 mW, since they are clocked in every cycle, and more port
buffers stayed on the pass-through outputs (0.29 mW against 0.13 mW). The attempts that bear on power were the
new clock structure, the scan order, the register copies and a power
recovery pass after global routing (12.96 mW against 12.98 mW without it),
and none reaches 11.0 mW.

The mean ``clk`` arrival fell from 262 to 204.4 ps, 4.4 ps above its target.
Three attempts bear on it: the gates at their registers (262 to 218 ps by the
placement estimate), the ``clk`` pin moved (218 to 203 ps), and the
clustering, slew and cell settings of the tree builder and leaf buffers
placed under the gates by hand (202 to 222 ps, none lower). What limits it is
the tree builder's binary tree of 8 to 10 levels over the 230 um (Manhattan)
from the pin to the farthest registers, at 22 to 30 ps a level at SS
(implementation plan, section 7).

7.4 Power by class
------------------

The table below splits the standard-cell power of the two releases by the
classes of the instance count (``make power-split`` on the sign-off's power
run). The macros add 18.62 mW from their Liberty view and 21 mW of the
specification in both releases.

============================= ============ ============
Class                         Release 1.0  Release 1.1
============================= ============ ============
flops                         4.320 mW     4.586 mW
repair and slew buffers       3.436 mW     3.086 mW
clock tree                    2.546 mW     2.518 mW
logic                         2.104 mW     2.151 mW
port buffers                  0.387 mW     0.605 mW
hold buffers                  0.147 mW     0.106 mW
scan-link buffers             0            0.103 mW
scan-enable tree              0.002 mW     0.001 mW
standard cells                12.942 mW    13.156 mW
total of the sign-off         52.56 mW     52.77 mW
============================= ============ ============

7.5 Known limits
----------------

The limits of release 1.0 below still hold, but for the SS clock transition
and hold at FF, which now pass with room. In addition:

- The hand-off SDC views name reference registers that the layout tool finds
  nearest the mean clock arrival. The sign-off's own timer may choose other
  registers within 1 ps of the mean (integration notes, section 2.4).
- The power, mean-arrival and worst-drop targets are pending, as section
  4.3 says.
- The data transition sits close to its bar and passes: 78.4 ps at SS against
  80 ps, on the D pin of a pass-through flop of the north stage, at the end
  of its run over the macros (71.3 ps by the project's own check).

7.6 Rebuilding
--------------

From a clean checkout of commit 0840707, with ``build/`` linked to an empty
folder, ``make release`` rebuilds release 1.1 and ends with the verdicts of
section 7.1. It took 34 min of wall time at 8 threads for run 18. Release 1.0
is rebuilt the same way from commit b3f27a4.

8 Release 1.0
=============

8.1 Release
-----------

Release 1.0 of ``dlrx`` is the downstream OMI frame receiver closed flat on
ASAP7 at 1.1 GHz with six SRAM macros, at the long-life settings of the
specification. Its figures come from run 16, a rebuild of commit b3f27a4 from
a clean checkout by ``make release``: synthesis, floorplan, scan, placement,
clock trees, routing, ECO, GDS, the hand-off views, the whole sign-off, the
project's own checks, the release bars of the sign-off command, and the
checks of the hand-off views. The sign-off command gave the verdicts below.

::

  SIGNOFF PASS dlrx: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The same verdict came from the release run (``signoff run --release``), with
the record check passing against runs/signoff.csv. Lock was not applicable
in the clone only because no lock folder stands beside it.

8.2 Contents
------------

The release holds the RTL (frozen at commit 71c4172), the testbench and
reference model, the constraints of modes ``func`` and ``shift``, the flow,
and the documents listed in the README. The views below are rebuilt from the
repository by ``make handoff`` and are not committed.

=============== ====================================================
View            Content
=============== ====================================================
GDS             routed layout with the cells merged, SRAMs as empty
                cells
LEF             abstract with pins and obstructions
Liberty         SS and FF timing views, without derates
Netlist         final netlist with 16 scan chains
SPEF            extracted parasitics, SS and FF
SDC             modes ``func`` and ``shift``
Timing reports  derated setup at SS and hold at SS and FF, both modes
Clock trunks    trunk wire by layer, transitions at SS, TT and FF
=============== ====================================================

8.3 Results
-----------

The main figures of run 16 are below. The README gives every target against
its result.

=================================== ===================================
Figure                              Run 16
=================================== ===================================
setup WNS, ``clk``, SS              +37.4 ps
hold WNS, SS and FF                 +24.2 ps, +1.9 ps
static drop, VDD and VSS            1.06%, 1.17% (at most 1.33% with
                                    the feed grid moved)
clock transition, SS, TT, FF        44.9, 31.1, 30.3 ps
power at the workload               52.6 mW
placed cells                        52,360
die                                 221.40 x 111.78 um
=================================== ===================================

8.4 Known limits
----------------

The limits below are known at release.

- The SRAMs have a typical Liberty view only. Their timing at SS and FF is
  that view derated, and their power is that view plus the specification's
  figures, so every figure that rests on them is an estimate.
- The kit gives the SRAMs no layout. The GDS holds each as an empty cell,
  and the memory provider's layout is merged at the chip level.
- The Liberty views carry no derates. Their port arcs are up to 48.7 ps
  faster at SS than the sign-off's derated port timing (integration notes,
  section 2.3).
- ASAP7 has one set of extraction rules, so the SS and FF SPEF files are one
  extraction.
- Three figures sit close to their bars and pass: the SS clock transition
  (44.9 ps against 45 ps), hold at FF (+1.9 ps) and the free M3 tracks
  of channel B (535 for 534 facing pins).
- Mutants 2 and 3 survive the testbench, since neither changes a port. Each
  has a k-induction proof in ``make proofs`` (verification record, section
  3), and the proof of mutant 2 models the synchronizers as ideal.
- The ECO gave up the doubled-spacing rule on one of the 442 clock trunk
  nets to keep it on M6 and M7. No target asks for that rule.

8.5 Rebuilding
--------------

From a clean checkout, with ``build/`` linked to an empty folder, the release
is rebuilt by one command, which ends with the verdicts above.

::

  make release

It took 37 min of wall time at 8 threads for run 16. ``make ci`` is the
shorter test command of the repository.
