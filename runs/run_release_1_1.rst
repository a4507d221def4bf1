==================================
Release 1.1 from a clean checkout
==================================

Run 18 is release 1.1. Commit 0840707 was cloned afresh, its build/ linked
to an empty folder under /var/cache, and ``make release`` run at the pinned
8 threads. The command rebuilt synthesis to GDS, wrote the hand-off views
(with the standalone SDC views of each mode and corner) and their timing and
clock-trunk reports, ran the whole sign-off, the project's own checks and the
scan self-test, then the sign-off command's release bars, and the checks of
the hand-off views with their self-test. The release run (``--release``)
passed the record check against runs/signoff.csv, which run 17 had renewed.
The whole command took 34 min of wall time. The lines that decide are below,
and runs/signoff_release_1_1.txt holds the sign-off's summary.

::

  whole sign-off   SIGNOFF PASS dlrx: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  own checks       own checks: all passed
  scan self-test   selftest: the broken chain was caught
                   selftest: the gates on scan_mode were caught
  release run      SIGNOFF PASS dlrx: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  hand-off views   handoff views: 18 passed, 0 failed
                   selftest: 16 of 16 planted faults caught
  clock report     Every clock trunk is on M6 and M7 apart from pin access.

The synthesized netlist and the final DEF of run 18 are byte for byte those
of run 17, so its figures are those of run 17 (runs/run_recovery.rst). The
lock check was not applicable in the clone only because no lock folder
stands beside it. ``signoff lock`` passes in the work tree.

============================= =============== ===============
Figure                        Run 16          Run 18
============================= =============== ===============
Setup WNS, ``clk``, SS        +37.4 ps        +59.9 ps
Hold WNS, SS and FF           +24.2, +1.9 ps  +27.2, +4.1 ps
Clock transition SS, TT, FF   44.9, 31.1,     35.9, 30.1,
                              30.3 ps         28.9 ps
Data transition SS, TT, FF    73.4, 64.4,     78.4, 70.3,
(sign-off)                    61.9 ps         66.7 ps
Mean ``clk`` arrival SS       262.0 ps        204.4 ps
Drop VDD, VSS                 1.06%, 1.17%    1.07%, 1.17%
Clock skew SS, FF             32.3, 20.0 ps   25.7, 19.5 ps
SLVT share                    6.4%            6.5%
Hold-buffer area              7.3%            1.9%
Placed cells                  52,360          47,661
Line, branch coverage         100%, 99.65%    100%, 99.65%
Mutants, all and control      28/30, 20/20    28/30, 20/20
Power                         52.6 mW         52.8 mW
Standard-cell power           12.94 mW        13.16 mW
============================= =============== ===============

Excerpts of the hand-off reports are in runs/timing_release_1_1.txt (per-clock
slack of each mode and corner, ports against their budgets, the worst setup
path at SS and the worst hold path at FF) and runs/clock_trunks_release_1_1.txt.
runs/instance_classes_release_1_1.txt and runs/power_split_release_1_1.txt
hold the instance count and the power split of run 18, and
runs/net_loads_release_1_1.txt the load report of its RTL. The drop with the
feed grid moved was judged on run 17's layout, which is the same, and is in
runs/feed_offsets.txt.
