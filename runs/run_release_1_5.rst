=========================================================
Release 1.5: the ring reply change (runs 42 to 44)
=========================================================

Release 1.5 mends the ring node's reply under a core reset at both levels
(design review, section 13). The RTL keeps the acknowledge through a core
reset while ``request_clk`` is up, and the layout takes the change in metal
alone on release 1.3's routed database, with ``dlrx-eco2`` made on top as
before.

1 Runs
======

==== ========= ================================================ ==================================================
Run  Commit    What was run                                     Result
==== ========= ================================================ ==================================================
42   295d5d6   ``make signoff``, work tree, 8 threads           SIGNOFF PASS, 30 passed at each level; own,
                                                                scan, spare and mask-set checks passed
43   299af06   whole sign-off of both levels with ``--record``, SIGNOFF PASS, 29 passed at each level; records
               work tree, 8 threads, one after the other        rewritten
44   3cdb790   ``make release``, clean clone                    SIGNOFF PASS, 30 passed at each level, each
                                                                twice; own, hand-off, LEF and mask-set checks
                                                                passed
==== ========= ================================================ ==================================================

2 Cause and mend
================

A core reset cleared the acknowledge while the synchronized request was
still up. The stale branch then wrote ``reply_status`` to 1 at the next
``clk`` edge, which also switched the reply's data to 0, while the ring
side, two ring cycles late in seeing either change, could load
``ring_out_data`` at its next edge. The assertion ``a_reply_held``, put into
the node first (commit 4b6b97e), fails on that node in the ring unit bench
at seeds 1 and 2 and in run ``reset_core`` at 38.3 us. With the
acknowledge kept (commit 56caeaa), both pass (verification record, section
10).

The proof of ``access_done``, which starts from any state, then failed at
step 1: a start with an access armed and the acknowledge up kept the
acknowledge through the reset, and the mutant's stray ``access_done``
reached a reply. The proof now holds the invariant that nothing is armed
while an access waits or is acknowledged, and passes at both levels with its
twins failing.

3 The layout stage
==================

The layout stages rebuild release 1.3 from the block's RTL with the ring
node patched back, and gave release 1.3's final DEF byte for byte (md5
74d30ebfc959e531318f1fea602e8494) from the same synthesized netlist. The
change's stage runs the spare-ECO scripts of ``dlrx-eco2`` on it
(implementation plan, section 16).

The first mapping joined the QN outputs of the acknowledge flop and of the
request synchronizer to a NOR2 12 um away. Its timing round read:

::

  _1836_                               4      81.8      172.4       32.1
  u_ring._042_                         4      79.2      502.9       32.1
  [INFO FLW-0231] 2 of 8 changed nets miss the slew, setup or hold aim

The request now enters through the spare XNOR2 as an inverter, fed from the
existing inverter after the synchronizer, and the acknowledge comes from its
existing inverter. The stage then gave:

::

  [INFO FLW-0212] 10 mapping rows, 9 pins edited, 3 nets created, 6 of 9 changed nets unrouted
  [INFO DRT-0199]   Number of violations = 0.
  def_splice: 9 changed nets routed in, 47800 nets as in the start DEF, 0 new vias
  the database's own DEF reads as the spliced DEF
  [INFO FLW-0231] 0 of 9 changed nets miss the slew, setup or hold aim

The worst changed net reads 67.3 ps of slew (``net113454``), and the flow's
setup and hold stay at release 1.3's +51.7 and +3.8 ps. ``dlrx-eco2``'s
stage applied its 152 rows unchanged on the new start, with 79 nets routed
and no marker, and one changed net over its aim as in release 1.4.

4 Runs 42 and 43
================

Run 42 was the first whole sign-off of both levels on the change. It passed
every check at both levels, with ``frozen`` holding the base layers and the
goals of no cell added, removed, moved or resized, and 9 and 79 nets
rerouted. The change report against release 1.3 gives 3 nets added, 5
reconnected and rerouted, and the tie net ``spare_regs_low_0`` as a
clock net, since it holds a spare flop's CLK pin. The mask set is V1 to M5.
The testbench changed during run 42 (the core-reset sequence of run
``reset_core``), so its function checks do not count for the release.

Run 43 renewed the records of both levels with the final testbench. The
figures below are from it, against release 1.4.1's records.

==================================== ================== ==================
Figure                               Release 1.4.1      Run 43
==================================== ================== ==================
power, ``dlrx``                      51.637 mW          51.637 mW
power, ``dlrx-eco2``                 51.617 mW          51.617 mW
setup and hold slack                 +64.4, +3.9 ps     +64.4, +3.9 ps
synthesized cells, ``dlrx``          26,458             26,279
wire length, ``dlrx``                345,089 um         345,125 um
mutants, both levels                 28/30, 20/20       28/30, 20/20
coverage, both levels                100%, 99.66%       100%, 99.66%
==================================== ================== ==================

The synthesized cells are those of the mended RTL, which only the
equivalence check reads. The placed cells stay 45,984.

5 Run 44: release 1.5 from a clean checkout
===========================================

Run 44 cloned commit 3cdb790 into an empty folder with ``build/`` linked to
an empty folder under /var/cache and the lock folder beside it, and ran
``make release`` at 8 threads. It took 64 min, beside the CI run of section
6. Release 1.3's final DEF came out byte for byte (md5
74d30ebfc959e531318f1fea602e8494), and the final DEFs of both levels equal
those of the work tree's runs 42 and 43 (md5
8c8e4f204993dc862958e9fef7c9aa9c at ``dlrx`` and
4988399181db8d01508998595920d5e8 at ``dlrx-eco2``). The lines that decide
are in runs/signoff_release_1_5.txt, and the change's own reports in
runs/layout_changes_release_1_5.txt, runs/mask_set_release_1_5.txt and
runs/ring_reply_nets_release_1_5.txt.

::

  SIGNOFF PASS dlrx: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS dlrx-eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
  handoff views: 19 passed, 0 failed                     (each level)
  selftest: 19 of 19 planted faults caught               (each level)
  LEF of dlrx-eco2 equals dlrx's (11517 lines)
  PASS mask set: V1 M2 V2 M3 V3 M4 V4 M5                  (dlrx against release 1.3)
  PASS mask set: V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7      (dlrx-eco2 against dlrx)

Each level's whole sign-off and its release run passed, as did the own
checks, the scan, spare and mask-set self-tests and the LEF checks of both.
The hand-off timing reads as release 1.4.1's at both levels: ``clk`` setup
+51.7 ps at SS, hold +4.8, +4.3 and +5.6 ps at FF on ``clk``, ``phy_clk``
and ``ring_clk``. The sign-off's worst data transition at SS is 68.4 ps at
``dlrx`` and 70.1 ps at ``dlrx-eco2`` (71.4 ps in release 1.4).

The hand-off LEF of ``dlrx`` was also compared with release 1.3's, which
``make handoff`` rebuilt in a worktree of commit 9067c4d (release 1.4.1's
sources) after run 44. The two files are equal byte for byte, so both
levels keep release 1.3's abstract.

6 CI
====

``.ci/run`` ran on a clean clone of commit 3cdb790 with an empty home
folder, beside run 44. All ten steps passed in 452 s (7 min 32 s), against
12 min 36 s for release 1.4.1 on a busier machine. The later commits change
documents and the defaults of two reports' make rules. On commit a3088bc,
which holds them, a second clean clone passed all ten steps again in 395 s.

7 Unchecked
===========

The twelve alignments of the feed grid were not run again. The change
touches no supply net, and the drop with the sign-off's feed points reads
as in release 1.4. Mutant draws other than the default were not run again
on the mended node.
