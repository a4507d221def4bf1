=================================================
Release 1.3: sign-off and rebuild (runs 30 to 33)
=================================================

Runs 30 to 33 take release 1.3's layout from its candidate (run 29,
runs/run_power_1_3.rst) to the release. Every run was made at the pinned 8
threads. Runs 30 and 33 are clean clones of main with ``build/`` linked to an
empty folder under /var/cache and the lock folder placed beside the clone;
runs 31 and 32 are the work tree's build.

1 Runs
======

==== ========= ================================================ ==================================================
Run  Commit    What was run                                     Result
==== ========= ================================================ ==================================================
30   5d02173   ``make release``, clean clone                    SIGNOFF FAIL, 27 passed; crossings and record
                                                                failed, own checks passed
31   23849a4   flow, whole sign-off with ``--record``, own      SIGNOFF PASS, 28 passed; own clock transition
               checks, feed offsets                             43.4 ps over its bar, data transition 76.5 ps
31a  23849a4   last stage again on run 31's route, four ways    the fourth met both (section 3)
               (scratch clone)
32   16fff08   last stage, whole sign-off with ``--record``,    SIGNOFF PASS, 28 passed; own checks and self-
               own checks, feed offsets                         tests passed
33   a5cc844   ``make release``, clean clone                    SIGNOFF PASS, 29 passed, twice; own, hand-off
                                                                and LEF checks passed
==== ========= ================================================ ==================================================

2 Run 30
========

Run 30 rebuilt commit 5d02173, run 29's flow, from a clean clone in 31 min
to the end of the first sign-off. The sign-off failed two checks:

::

  FAIL  crossings    12 of 13 items passed
  FAIL  record       16 of 17 items passed
  SIGNOFF FAIL dlrx (not signed off): 27 passed; failed: crossings, record; not applicable: frozen, antenna, rebuilt, levels, faults

- **crossings**: ``u_rst_sync_core.reset_stage[1] to
  u_ring.u_core_ready_sync.sync_stage[0]: stage 1 of 2 must feed one
  flip-flop of its own clock and nothing else, and feeds scan_out[15],
  u_ring.u_core_ready_sync.sync_stage[1]``. Chain 15 (``ring_clk``) ended on
  the first stage of the ring's copy of the core reset. The scan stages keep
  first stages off chain ends, but found them by tracing the data input
  through buffers and inverters only, and this stage's input passes the scan
  bypass of the core reset synchronizer (``scan_mode ? rst_in_n :
  reset_stage[1]``), which synthesis mapped into an OA222x2. With the pins
  at release 1.2's places (run 28 on) the chain's order had changed, and
  the flop came last. Commit 23849a4 traces the input through up to 64 gates.
- **record**: ``wire_length_um 3.4613e+05, recorded as 3.7624e+05 (within
  7.52e+03)``. runs/signoff.csv held run 27's figures, whose pins had moved.

The rest passed, with setup +69.6 ps, hold +24.4 ps at SS and +2.6 ps at FF,
51.71 mW (12.08 mW of standard cells) and 46,070 placed cells. Its data
transition read 75.7 ps at ``u_passthru.stage_north[223]/D``. The own checks
and the scan and spare self-tests passed; the release run was not reached.

3 Run 31 and the last stage
===========================

Run 31 is commit 23849a4 in the work tree. The flow placed 45,984 cells and
the whole sign-off with ``--record`` passed:

::

  SIGNOFF PASS dlrx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It read setup +64.4 ps, hold +26.6 ps at SS and +3.9 ps at FF in both
modes, 51.64 mW (12.017 mW of standard cells) and a drop of 1.16%. Two
figures missed the bars of release 1.3:

- The own clock-trunk check at SS read 43.4 ps at
  ``clkbuf_leaf_11_u_wdata__1140_/A`` on ``clknet_1_1__f_u_wdata__1140_``,
  against 43 ps. The clock-tree stage had sized that net's BUFx6f on
  placement wires; four other clock nets read 41.1 to 43.3 ps once routed.
- The sign-off's data transition at SS read 76.54 ps at
  ``u_passthru.stage_north[33]/D``, against 76 ps. A rerun of the sign-off's
  SS timing over all 544 pass-through D pins gave 68.3 ps for the next. The
  run's SPEF net had 24.0 fF, against 15.6 to 18.6 fF for its neighbours,
  because 80 um of its 90 um on M7 ran between two other runs, both
  switching (9.7 fF to ``u_passthru._0451_`` on one side, 9.0 fF to
  ``_0449_`` and ``_0354_`` on the other). ``flow/run_coupling.py`` measures
  that length from the routed DEF, and the six runs over 40 um held the
  first, second, third and fifth worst slews.

The last stage was run again on run 31's route in a scratch clone (run 31a), each
time judged by the sign-off's ``--only parasitics,electrical,slack`` and
the own clock checks:

============================================== ======================= =====================
Change to the last stage                       Worst data slew at SS   Clock transition SS
============================================== ======================= =====================
none (run 31)                                  76.54 ps                43.4 ps
runs with twice the spacing, marked for the    76.54 ps: the router    not read
incremental route; clock buffers sized up      kept the old wires
as well, with the coupled runs routed first    76.54 ps                40.4 ps
(layout tool's hook)
as well, with the runs' hold from repair       not read: the run's     not read
lifted for the detailed route                  wire was unchanged
as well, with the runs' wires taken off        68.4 ps, at a scan-     40.4 ps
before the incremental session                 enable pin of the
                                               south stage
============================================== ======================= =====================

In the last trial the six runs were routed anew, the worst of them mostly on
M5, no run kept more than 39.4 um coupled on both sides, and the router
moved on from old wire on 13 nets instead of 19. Hold at FF stayed at +3.9
ps and the clock skew at 23.6 and 18.4 ps. Commit 4eb5c18 holds that stage,
with the tool's hook in commit 16fff08.

The drop with the feed grid moved to the twelve alignments was judged on
run 31 (runs/feed_offsets_release_1_3.txt): worst 1.3241% (9.27 mV at
``u_stage.u_sram_1``), against release 1.2's 1.3346%.

4 Run 32
========

Run 32 is commit 16fff08 in the work tree: the last stage with both rules on
run 31's route, then the GDS, pictures, hand-off views and the whole
sign-off with ``--record``, which renewed runs/signoff.csv (commit a5cc844).

::

  SIGNOFF PASS dlrx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The last stage routed again the six coupled runs and sized up five clock
buffers (BUFx6f to BUFx8 on two gated branches of the write-data buffer,
BUFx8 to BUFx12f on three others). The sign-off read:

- setup +64.4 ps at SS; hold +26.6 ps at SS and +3.9 ps at FF in both modes;
- data transition 68.4 ps at SS, at ``u_passthru.stage_south[158]/SE``,
  59.3 ps at TT and 56.3 ps at FF;
- 51.64 mW on the workload, 12.012 mW of it in the standard cells;
- a drop of 1.06% on VDD and 1.16% on VSS; mean ``clk`` arrival 202.4 ps;
- 45,984 placed cells, 7,719.0 um2 of cells, no router or DRC markers.

The own checks passed, with the clock transition at SS 40.4 ps, skew 23.6
ps at SS and 18.4 ps at FF, the hold buffers at 1.4% of the cell area and
SLVT at 3.7% of the cells; the scan and spare self-tests caught their
faults. The power split, instance classes, buffer classes and hand-off
timing kept in runs/ are run 32's. The drop with the feed grid moved was
judged again on run 32: its twelve alignments read as run 31's, worst
1.3241% (runs/feed_offsets_release_1_3.txt).

5 Run 33, the release
=====================

Run 33 is the release: commit a5cc844 cloned afresh, ``build/`` linked to
an empty folder under /var/cache, the lock folder beside the clone, and
``make release`` at the pinned 8 threads. It took 63 min of wall time. Its
synthesized netlist and final DEF are byte for byte those of run 32, so the
figures of section 4 are its own. The lines that decide are below, and
runs/signoff_release_1_3.txt holds the release run's summary.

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

The lock was applicable and passed in both sign-off runs, and the record
check passed against the figures that run 32 wrote. The excerpts of runs 32
and 33 kept in runs/ are listed below.

====================================== ===========================================
File                                   Content
====================================== ===========================================
``signoff_release_1_3.txt``            summary lines of the release run (run 33)
``clock_trunks_release_1_3.txt``       clock-trunk report (run 33)
``timing_release_1_3.txt``             derated timing of the hand-off views
``power_split_release_1_3.txt``        sign-off power by class
``instance_classes_release_1_3.txt``   placed instances by class
``buffer_classes_release_1_3.txt``     repair and slew buffers by inserter,
                                       reason, net class and unit
``feed_offsets_release_1_3.txt``       drop with the feed grid moved
``layout_spares.png``, ``layout.png``  the floorplan with and without the spares
                                       marked
====================================== ===========================================
