==================================
Release 1.0 from a clean checkout
==================================

Run 16 is release 1.0. Commit b3f27a4 was cloned afresh, its build/ linked
to an empty folder under /var/cache, and ``make release`` run at the pinned
8 threads. The command rebuilt synthesis to GDS, wrote the hand-off views and
their timing and clock-trunk reports, ran the whole sign-off, the project's
own checks and the scan self-test, then the sign-off command's release bars,
and the checks of the hand-off views with their self-test. The release run
(``--release``) passed the record check against runs/signoff.csv, and its
report marks it as a release. The whole command took 37 min of wall time. The lines that decide are
below, and runs/signoff_release.txt holds the sign-off's summary.

::

  whole sign-off   SIGNOFF PASS dlrx: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  own checks       own checks: all passed
  scan self-test   selftest: the broken chain was caught
                   selftest: the gates on scan_mode were caught
  release run      SIGNOFF PASS dlrx: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  hand-off views   handoff views: 16 passed, 0 failed
                   selftest: 13 of 13 planted faults caught
  clock report     Every clock trunk is on M6 and M7 apart from pin access.

The final DEF of run 16 is byte for byte that of run 15, so its figures are
those of run 15 (runs/run_clean_grid.rst). The lock check was not applicable
in the clone only because no lock folder stands beside it. ``signoff lock``
passes in the work tree.

============================= =============== ===============
Figure                        Run 14          Run 16
============================= =============== ===============
Setup WNS, ``clk``, SS        +15.1 ps        +37.4 ps
Hold WNS, SS and FF           +22.4, +1.5 ps  +24.2, +1.9 ps
Clock transition SS, TT, FF   44.8, 31.3,     44.9, 31.1,
                              30.2 ps         30.3 ps
Data transition SS, TT, FF    76.9, 68.4,     73.4, 64.4,
(sign-off)                    64.9 ps         61.9 ps
Drop VDD, VSS                 1.72%, 2.03%    1.06%, 1.17%
Clock skew SS, FF             34.1, 23.2 ps   32.3, 20.0 ps
SLVT share                    3.6%            6.4%
Hold-buffer area              7.2%            7.3%
Placed cells                  51,708          52,360
Line, branch coverage         99.3%, 99.0%    100%, 99.65%
Mutants, all and control      28/30, 19/20    28/30, 20/20
Power                         52.4 mW         52.6 mW
============================= =============== ===============

Excerpts of the hand-off reports are in runs/timing_release.txt (per-clock
slack of each mode and corner, ports against their budgets, the worst setup
path at SS and the worst hold path at FF) and runs/clock_trunks_release.txt.
The drop with the feed grid moved was judged on run 15's layout, which is the
same, and is in runs/feed_offsets.txt.
