==================================
Release 1.2 from a clean checkout
==================================

Run 20 is release 1.2. Commit df4afef was cloned afresh, its build/ linked to
an empty folder under /var/cache, the lock folder placed beside the clone,
and ``make release`` run at the pinned 8 threads. The command rebuilt release
1.1 from synthesis to GDS with its hand-off views and signed it off with the
own checks, then applied the ECO ``dlrx-eco1`` to its final database, wrote
the ECO's GDS, picture and hand-off views, and signed it off with its own
checks, the scan self-test and the change report. It then ran the release
bars of the sign-off command and the checks of the hand-off views at both
levels, the clock-trunk reports and the LEF comparison. Both release runs
(``--release``) passed the record check against runs/signoff.csv, whose rows
run 19 had renewed. The whole command took 68 min of wall time. The
lines that decide are below, and runs/signoff_release_1_2.txt holds the
sign-off summaries.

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

Release 1.1's final DEF of run 20 is byte for byte that of run 18, and the
ECO's synthesized netlist and final DEF are byte for byte those of run 19, so
the figures of run 19 (runs/run_eco1.rst) are those of release 1.2. The
drop with the feed grid moved was judged on run 19's layout
(runs/feed_offsets_release_1_2.txt), whose worst alignment reads 1.3346%, as
release 1.1's did.

The excerpts of run 20 kept in runs/ are listed below.

====================================== ===========================================
File                                   Content
====================================== ===========================================
``signoff_release_1_2.txt``            summary lines of both release runs
``timing_release_1_2.txt``             derated timing of the ECO's hand-off views
``clock_trunks_release_1_2.txt``       clock-trunk report of the ECO's layout
``instance_classes_release_1_2.txt``   placed instances by class
``power_split_release_1_2.txt``        sign-off power by class
``layout_changes_release_1_2.txt``     what the ECO changed against release 1.1
====================================== ===========================================
