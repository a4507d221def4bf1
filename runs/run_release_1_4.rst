============================================================
Release 1.4: the metal-only change dlrx-eco2 (runs 34 to 37)
============================================================

Runs 34 to 37 add ERROR_MASK to release 1.3's routed layout by the stage
of the implementation plan, section 15. Every run was made at the pinned 8
threads on release 1.3's final database of the work tree, whose DEF is byte
for byte run 33's (md5 74d30ebfc959e531318f1fea602e8494). Run 37 is a clean
clone of main with ``build/`` linked to an empty folder under /var/cache and
the lock folder placed beside the clone.

1 Runs
======

==== ========= ================================================ ==================================================
Run  Commit    What was run                                     Result
==== ========= ================================================ ==================================================
34   3f537e2   the stage on the first mapping (work tree),      routed clean in 7 s; 8 of 76 changed nets over
               timing round                                     the stage's aims, 5 over the 76 ps target
35   efa178a   the stage on the revised mapping, timing round,  routed clean; 1 of 79 nets over the 70 ps aim
               whole sign-off of dlrx-eco2, own checks          (72.6 ps); SIGNOFF FAIL, 29 passed, record only
36   c668bba   whole sign-off of both levels with ``--record``, SIGNOFF PASS, 28 passed (``dlrx``, its rows
               the ECO's stage rebuilt, hand-off views, feed    unchanged) and 29 passed (``dlrx-eco2``, 15
               offsets                                          rows added)
37   2b156cd   ``make release``, clean clone                    SIGNOFF PASS, 29 and 30 passed, each twice; own,
                                                                hand-off, LEF and mask-set checks passed
==== ========= ================================================ ==================================================

2 Run 34: the first mapping
===========================

The stage was brought up on the first mapping (commit 3f537e2), which had
one write select and its inverse for all four mask bits, the read select
on one NOR2, the reset from the INVx1 ``u_wdata._2606_`` and the address
match through the spread clump's NAND2. The edit step took 143 rows, the
scratch session held 46,946 nets with 842,249 shapes and routed the 76
changed nets with no marker, and every other net read as in release 1.3's
DEF. The stage's own timing round then gave the changed nets below at SS.

=========================== ==== ========= ==================================
Net                         Pins Slew ps   Driver
=========================== ==== ========= ==================================
``eco2_mask_write``         6    103.0     NOR2x1, four NAND2 and an INV
``eco2_mask_read``          5    101.9     NOR2x1, four AOI21
``u_wdata._2606_``          8    88.6      INVx1 of the reset, four AOI21 added
``eco2_mask_n_3``           4    88.5      SDFHx1 QN, chain link 11 um away
``eco2_mask_write_n``       5    81.5      INVx1, four NAND2
=========================== ==== ========= ==================================

The load and slew estimate (``make eco2-estimate``) was written then and,
run on this mapping, put 9 nets over 76 ps, among them these five and the
two NOR2 nets to the spread clump (80 and 90 ps estimated, 61 ps routed).
Its figures for the five above came within 2 ps of the routed ones.

The mapping was revised (commit 15fed87): the write select and its inverse
in two halves of two bits each, the read select behind the cluster's BUFx2,
the reset from ``net117555``, an INVx6 of the same tree in the cluster, the
address match in the regs cluster with one STATUS term in the NOR2 and INV
form, and each spare chosen again with the weakest drivers' nets weighted
most. The estimate then put every net under 76 ps, the worst at 71.4 ps.
The review table (design review, section 11) and the plan (section 15) were
committed after this, before run 35.

3 Run 35: the revised mapping
=============================

Commit efa178a ran the stage on the revised mapping (152 rows, 46 new nets
and 33 that gain or lose a pin): 33 s from release 1.3's database to the
written ECO database, with no router marker.

::

  [INFO FLW-0212] 152 mapping rows, 150 pins edited, 46 nets created, 33 of 79 changed nets unrouted
  [INFO DRT-0199]   Number of violations = 0.
  def_splice: 79 changed nets routed in, 47773 nets as in the start DEF, 0 new vias
  [INFO FLW-0231] 1 of 79 changed nets miss the slew, setup or hold aim

The one net over the stage's aim of 70 ps is ``eco2_mask_n_3`` at 72.6 ps
at the flow's extraction, a mask flop's QN with its inverter, its STATUS
term and the chain link to ``spare_regs_sdfh_2``; it is under the target of
76 ps and was left. The flow's own setup reading of ``clk`` was +51.7 ps on
a path outside the change (release 1.3 reads the same).

The whole sign-off of ``dlrx-eco2`` on this database passed every check but
the record, which had no row for the level yet:

::

  PASS  frozen       5 of 5 items passed, 503 s
  PASS  equiv        6 of 6 items passed, 785 s
  PASS  mutants      2 of 2 items passed, 1938 s
  PASS  goals        5 of 5 items passed, 0 s
  ERROR record       0 of 1 items passed, 0 s
  SIGNOFF FAIL dlrx-eco2 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

Its figures against release 1.3 (run 33) are below.

================================ ==================== ====================
Figure                           Release 1.3          Run 35 (dlrx-eco2)
================================ ==================== ====================
setup WNS ``clk`` at SS          +64.4 ps             +64.4 ps
hold at SS, FF                   +26.6, +3.9 ps       +26.6, +3.9 ps
data transition at SS            68.4 ps              71.4 ps
mean ``clk`` arrival at SS       202.4 ps             202.4 ps
clock skew at SS, FF (own)       23.6, 18.4 ps        23.6, 18.4 ps
power, total and standard cells  51.64, 12.01 mW      51.62, 11.99 mW
drop VDD, VSS                    1.06%, 1.16%         1.06%, 1.16%
wire                             345,089 um           345,464 um
nets rerouted                    (none)               79 (goal at most 79)
cells added, removed, moved,     (none)               0, 0, 0, 0
resized
mutants, all and control         27/30, 20/20         27/30, 20/20
================================ ==================== ====================

The worst data transition is now ``u_regs.u_scratch_gate.u_icg/SE`` on the
scan-enable net ``net101407``, which took the four SE pins of the mask flops
(estimated 61.8 ps with 60 ps at the buffer's input). The power workload
differs from release 1.3's, since the patched testbench writes the mask in
run ``workload``. The three surviving mutants are release 1.3's; none lies
in the new logic. The own checks passed on the same database: every trunk
on M6 and M7, clock transition 40.4 ps, data transition at the flow's
extraction 72.6 ps, the scan shift simulation with 11,370 of 11,370 scan
flops on the chains and chain 4 at 769 flops, inverting as before, and the
spare check with the mapping's pins. The mask-set report put V1 to M7 in
the mask set, with every layer below M1, M1 itself, M8 and M9 unchanged.

4 Run 36: the records
=====================

Run 36 ran the whole sign-off of both levels with ``--record`` on the work
tree, after the testbench revision of commit c6246e7 (draw 5's mutant 103
caught again) and after the stage's final step was changed to encode the
changed nets' wiring into the edit step's database (commit 6db68d0). Read
back from the DEF, the database had given the hand-off extraction about 15%
more resistance on unchanged clock nets and a mean ``clk`` arrival at SS of
207.1 ps in the hand-off constraints, against 202.7 ps on release 1.3's
database; with the encoded wiring the reference registers, their arrivals
and every hand-off slack are release 1.3's. The DEF and GDS did not change.

::

  SIGNOFF PASS dlrx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS dlrx-eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``dlrx`` wrote its rows of runs/signoff.csv with the values they had, and
``dlrx-eco2`` added its 15. The figures equal run 35's; the patched
testbench's coverage stayed at 100% of lines and 99.66% of branches, and its
mutants at 27 of 30 and 20 of 20. The two runs took 29 and 27 min at 8
threads beside other work.

5 Run 37: release 1.4 from a clean checkout
===========================================

Run 37 cloned commit 2b156cd into an empty folder with ``build/`` linked to
an empty folder under /var/cache and the lock folder beside it, and ran
``make release`` at 8 threads. It took 131 min. Release 1.3 was rebuilt with
its final DEF byte for byte run 33's (md5 74d30ebfc959e531318f1fea602e8494),
and the ECO's final DEF equals the work tree's of run 36 (md5
20c51ab29f782bab1d4f687213d83e89). Both levels signed off in the whole run
and in the release run, the record check passing against runs/signoff.csv
(runs/signoff_release_1_4.txt):

::

  SIGNOFF PASS dlrx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS dlrx-eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
  pass  frozen/base_layers         0 changes
  pass  goals/nets_rerouted        79 (at most 79)

The own checks of both levels passed, and so did the scan, spare and
mask-set self-tests, the hand-off view checks (19 of 19, with 19 of 19
planted faults caught at each level), the clock-trunk reports, the LEF
check of release 1.3 and the ECO's byte comparison with it. The mask set
(runs/mask_set_release_1_4.txt) is V1 and M2 to M7 with the vias between,
and the hand-off timing equals release 1.3's (runs/timing_release_1_4.txt).
The drop at the twelve feed alignments was run on the work tree's layout of
run 36, whose DEF run 37 rebuilt: worst 1.3240% on VSS, release 1.3
1.3241% (runs/feed_offsets_release_1_4.txt).

Not run in run 37: the feed offsets, the estimate and the change report,
which read the layout as it stands and were run on the work tree (commit
2b156cd's DEF). ``make ci`` was run on a clean clone of 2b156cd with an
empty home folder: nine of ten steps passed in 19 min 48 s, and
``ci-early-eco2`` failed because its rule's prerequisite, a variable of the
ECO's make include, was empty where the rule is read. Commit 3d5d059 names
the phony ``eco2-synth`` instead, and the step then passed on that clone in
1 min 50 s. A clean clone of commit 323c2c0, the documents of this release
added, then passed all ten steps in 20 min 8 s.
