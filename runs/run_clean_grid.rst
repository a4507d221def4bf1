==================================================
Clean rebuild and the supply mesh (runs 14 and 15)
==================================================

1 Clean rebuild of run 13 (run 14)
==================================

Commit 5829c29 was cloned afresh, its build/ linked to an empty folder under
/var/cache, and ``make signoff`` run at the pinned 8 threads. It took 20 min
5 s of wall time, synthesis to GDS about 3 min of it, and ended as below.

::

  SIGNOFF PASS dlrx: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  own checks: all passed
  selftest: the gates on scan_mode were caught

The synthesized netlist and the final DEF were byte for byte those of run
13, so every figure repeated. The lock check was not applicable in the clone
only because no lock folder stands beside it. The three figures that sat on
their bars stayed where they were.

=============================== =============== ===============
Figure                          Run 13          Run 14
=============================== =============== ===============
Setup WNS, func, SS             +15.1 ps        +15.1 ps
Hold WNS, FF                    +1.5 ps         +1.5 ps
Clock transition, SS            44.8 ps         44.8 ps
Drop VDD, VSS                   1.72%, 2.03%    1.72%, 2.03%
Placed cells                    51,708          51,708
Verdict                         SIGNOFF PASS    SIGNOFF PASS
=============================== =============== ===============

2 Feed alignment and the supply mesh (run 15)
=============================================

The review of the grid (case CR-1) asked for the drop with the chip's feed
grid moved. ``make grid-trial`` rebuilds the supply grid of other settings on
the routed layout of run 13, and ``make feed-offset`` runs the sign-off
command's ``ir`` check on a copy of the configuration whose feed points are
moved and set on the nearest M9 strap of their rail. With the feed grid of
run 13 moved 5 um north, VSS read 3.02%, because each feed point then sat
5 um from the nearest M8 pair.

Neither M8 nor M9 carries signals, so both became a mesh of 2 um straps,
VDD and VSS in turn every 3 um. No feed point is then more than 3 um from an
M8 strap of its rail. With M5 straps kept every 5.4 um the trial read 1.05%
and 1.30% with the feed points halfway between two M8 straps of VSS. With M5
every 10.8 um (case CR-4) it read up to 2.47%, and the grid of run 13 with
M5 every 10.8 um read 2.92% and 2.93%, both as a trial and routed in full.
The routed variant ran at 4 threads beside run 15, so it is a trial, not a
repeatable run. The M5 pitch stays at 5.4 um.

The vias of those M5 straps take M3 tracks in the channels, four for each
via column, which left 525 and 526 free tracks for 534 facing pins (case
CR-3). The channels are now 20.47 um wide, with the macro column starting at
21.56% of the core width instead of 22%, and the floorplan check counts the
blocked tracks: 543 and 535 are free.

Run 15 is the full layout of commit 0f00335. Synthesis to GDS took 3 min 2 s.

=============================== =============== ===============
Figure                          Run 14          Run 15
=============================== =============== ===============
Setup WNS, func, SS (sign-off)  +15.1 ps        +37.4 ps
Hold WNS, SS and FF (sign-off)  +22.4, +1.5 ps  +24.2, +1.9 ps
Clock transition, SS            44.8 ps         44.9 ps
Drop VDD, VSS                   1.72%, 2.03%    1.06%, 1.17%
Worst drop, feed grid moved     3.02% (trial)   1.33%
Free M3 tracks, channels A, B   525, 526        543, 535
Placed cells                    51,708          52,360
Cell area                       7887.9 um2      7932.9 um2
Wire length                     357,430 um      366,970 um
Router markers, DRC, LVS        clean           clean
=============================== =============== ===============

The drop at each shift of the feed grid is in runs/feed_offsets.txt. The
first whole sign-off of run 15 passed every check but ``record``, since
setup and wire length had moved more than 2% from the figures recorded for
run 13. The SS clock transition of 44.9 ps still sits on the 45 ps bar, and
hold at FF on 1.9 ps. Both pass, and neither was moved.
