=================================================================
Release 1.4.1: the testbench in every mutant draw (runs 38 to 41)
=================================================================

Release 1.4.1 changes the testbench alone. The RTL, the constraints and the
layout are release 1.4's, and every run below uses release 1.3's and release
1.4's final databases of the work tree as they stood. Mutant runs 38 and 39
were made at 3 threads each, four side by side, in a worktree of the named
commit with a ``build/`` of its own, so that later edits of the work tree
could not reach them.

1 Runs
======

==== ========= ================================================ ==================================================
Run  Commit    What was run                                     Result
==== ========= ================================================ ==================================================
38   186eaac   ``--only mutants``, draws 1 to 8 and the         every run passes with no mutant on in every draw;
               default, both levels (new reset drive only)      draw 8 misses the all-modules bar (24 of 30)
39   e67187d   the same, with every new check                   every draw meets both bars at both levels;
                                                                lowest 28 of 30 and 18 of 20
40   d47d744   whole sign-off of both levels with ``--record``, SIGNOFF PASS, 28 passed (``dlrx``) and 29
               work tree, 6 threads each                        passed (``dlrx-eco2``); records rewritten with
                                                                the same values
41   b7c596e   ``make release``, clean clone                    SIGNOFF PASS, 29 and 30 passed, each twice; own,
                                                                hand-off, LEF and mask-set checks passed
==== ========= ================================================ ==================================================

2 Run 38: the reset drive
=========================

A first start of the draws, at 01:15 on commit 186eaac, was stopped after a
minute, before any draw had reached its mutants, so that the review table of
the release could be committed first (design review, section 12). Run 38 then
ran all eighteen draws. The earlier draws of 2, 3 and 7 had stopped at a run
that failed with no mutant on (verification record, section 7.2). With the
reset ports written by module processes, each of them runs to the end at both
levels in 3.5 to 5.5 min:

::

  signoff run signoff/dlrx.toml --only mutants --seed 7 -j 3 --out build/signoff/m-dlrx-s7
  PASS  mutants      2 of 2 items passed, 291 s

An earlier try of the drive wrote the port from ``always @(request)``, which
the check's simulator did not wake from a class task at all, and a comment
that began with the simulator's own name was read as a pragma and stopped
the bench's build in five draws. Both were mended before run 38. The figures
of every draw are in the verification record, section 9.2, and in
runs/mutants_release_1_4_1.txt.

3 Run 39: the new checks
========================

Run 38 left 39 distinct changes as survivors over both levels, and each was
answered unit by unit (verification record, sections 9.3 to 9.7). Each new check was shown to
catch its mutant on the check's own instrumented netlist of the draw, rebuilt
with the new bench, before run 39. Run 39 then gave the figures below; the
survivors left are the eleven changes proved and the two left of section 9.3.

======= ================== ==================
Draw    Run 38             Run 39
======= ================== ==================
1       30/30, 17/20       30/30, 20/20
2       30/30, 15/20       30/30, 19/20
3       27/30 (28/30       30/30, 18/20
        ``dlrx-eco2``),
        18/20
4       26/30, 17/20       29/30, 18/20
5       30/30, 19/20       30/30, 20/20
6       28/30, 19/20       30/30, 20/20 (19/20
        (18/20             ``dlrx-eco2``)
        ``dlrx-eco2``)
7       26/30, 19/20       28/30, 20/20
8       24/30, 19/20       28/30, 20/20
default 27/30, 20/20       28/30, 20/20
======= ================== ==================

Merging the four units' checks met in one place only: two steps at the end
of run ``reset_phy`` were written for it apart, and both now run, the FIFO
count resets first. Every mutant caught by either in its own branch is
caught in run 39.

4 Run 40: the records
=====================

Run 40 ran the whole sign-off of both levels with ``--record`` on the work
tree, whose testbench equals that of run 39. The two runs took 31 and 28 min
at 6 threads each, side by side and beside other work.

::

  SIGNOFF PASS dlrx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS dlrx-eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Both levels wrote their 15 rows of runs/signoff.csv with the values of
release 1.4, so the file did not change: power 51.637 and 51.617 mW, peak
flit interval 2 cycles and release latency 10 cycles at both levels. The
figures of the new bench are below, against release 1.4's sign-off.

==================================== ================== ==================
Figure                               Release 1.4        Run 40
==================================== ================== ==================
mutants, ``dlrx``                    27/30, 20/20       28/30, 20/20
mutants, ``dlrx-eco2``               27/30, 20/20       28/30, 20/20
coverage, ``dlrx``                   100%, 99.66%       100%, 99.66%
coverage, ``dlrx-eco2``              100%, 99.66%       100%, 99.66%
bench wall time, ``dlrx``            6.44 s             6.56 s
bench wall time, ``dlrx-eco2``       9.66 s             7.20 s
gate simulation                      24 of 24 items     24 of 24 items
==================================== ================== ==================

The default draw's survivors are mutants 1 and 27 at both levels, the two
that ``make proof-access-done`` and ``make proof-counter-gate`` prove.

5 Run 41: release 1.4.1 from a clean checkout
=============================================

Run 41 cloned commit b7c596e into an empty folder with ``build/`` linked to
an empty folder under /var/cache and the lock folder beside it, and ran
``make release`` at 8 threads. It took 114 min, beside the CI run of section 6 and other work. Release 1.3's final DEF and
release 1.4's ECO DEF came out byte for byte those of release 1.4
(md5 74d30ebfc959e531318f1fea602e8494 and
20c51ab29f782bab1d4f687213d83e89), and every figure of ``dlrx``'s sign-off
equals run 40's except the bench's own run time. The lines that decide are in
runs/signoff_release_1_4_1.txt.

::

  SIGNOFF PASS dlrx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS dlrx-eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
  handoff views: 19 passed, 0 failed                     (each level)
  selftest: 19 of 19 planted faults caught               (each level)
  LEF of dlrx-eco2 equals release 1.3's (11517 lines)
  PASS mask set: V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7

Each level's whole sign-off and its release run passed, as did the own
checks, the scan, spare and mask-set self-tests and the LEF checks of both.

6 CI
====

``make ci`` ran from a clean clone of commit 827dc22 with an empty home
folder, beside run 41 (load 10.8 on average, 14.7 at most). All ten steps
passed in 756 s. The steps' times are below, against release 1.4's CI,
whose steps ran one after another.

=========================== ============ ============
Step                        Release 1.4  Run of 827dc22
=========================== ============ ============
shared build                --           81 s
ci-function                 173 s        325 s
ci-function-eco2            143 s        326 s
ci-units                    90 s         98 s
sim-xcheck                  3 s          3 s
proofs                      289 s        621 s
ci-flow                     90 s         11 s
check-floorplan-selftest    70 s         76 s
equiv                       19 s         18 s
ci-early                    221 s        217 s
ci-early-eco2               100 s        100 s
whole                       20 min 8 s   12 min 36 s
=========================== ============ ============

The proofs hold six proofs more than in release 1.4 and run in a lane of
their own from the start. The owed-credit proof took 11 min by IC3 before
its lemmas were written, and 39 s in this run by k-induction.
