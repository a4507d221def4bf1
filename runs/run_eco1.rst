=======================================
ECO dlrx-eco1 on release 1.1 (run 19)
=======================================

Run 19 is the functional ECO of release 1.2 on release 1.1's final database,
in the work tree's build folder. The patched copy was synthesized with the
release 1.1 script, and ``flow/eco_cones.py`` compared it with release 1.1's
synthesis by value. Synthesis had reshaped logic all over the design for the
small change, so a comparison of cells found 5,736 registers with other
cones. By value only the five registers of the patch differ
(``access_read_data[3:0]``, ``access_no_register``), and four are new
(``error_summary[3:0]``). Their cones hold 113 cells. The ECO stage then took
20 s at 8 threads.

1 Attempts
==========

Three attempts stopped or were discarded before the stage settled. Each cause
and fix is listed below.

======= ================================================ ================================================
Attempt What was seen                                    Fix
======= ================================================ ================================================
1       ODB-0440 on the first added flop: an output net  own prefix ``eco1_output_`` for such nets
        took a name that the cones already used
2       check of the start cells: repair had shifted     start cells locked through the whole repair
        ``scan_en_tree_0_252`` by two sites to make room round, not only while new cells are legalized
        for a resized neighbour
3       hold repair padded 99 endpoints of release 1.1   margins set at the ECO's targets, 45 ps setup
        with 72 hold buffers: its margin of 8 ps lay     and 3 ps hold at the flow's extraction, below
        above release 1.1's own +4.5 ps at FF            release 1.1's +50.9 and +4.5 ps
======= ================================================ ================================================

2 Result
========

The stage swept 49 dead cells of the old cones (12 of them repair cells of
release 1.1), routed 268 nets again, and found 113 slew misses at SS on the
first extraction. They sat on register outputs that the cones load, such as
``u_ring.held_address[0]`` at 134 ps. One repair round added 24 buffers and
sized 10 new cells, and left no slew or load miss. No hold repair was needed.
The worst setup path at the flow's extraction moved from +50.9 to +47.9 ps,
on the overrun counter (``u_regs.counter[129]`` to ``counter[137]``), whose
bit 1 now also feeds the new read multiplexer.

The whole sign-off of ``dlrx-eco1`` with ``--record`` gave the line below.

::

  SIGNOFF PASS dlrx-eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  frozen       7 of 7 items passed; placement: frozen.except allows 49 changes; clock_tree: 4 changes
  goals        cells_added=141 cells_removed=49 cells_resized=0 cells_moved=0 nets_rerouted=353

The figures against release 1.1 are listed below.

============================= =============== ===============
Figure                        Release 1.1     Run 19
============================= =============== ===============
Setup WNS, ``clk``, SS        +59.9 ps        +59.9 ps
Hold WNS (sign-off)           +4.1 ps         +4.0 ps
Power at the workload         52.77 mW        52.76 mW
Standard-cell power           13.16 mW        13.15 mW
Clock skew SS, FF (own)       25.7, 19.5 ps   25.7, 19.5 ps
Clock transition SS, TT, FF   35.9, 30.1,     35.9, 30.1,
                              28.9 ps         28.9 ps
Data transition SS (own)      71.3 ps         71.3 ps
Hold-buffer area              1.87%           1.87%
Scan flops                    11,362          11,366
Cell area                     7765.2 um2      7773.6 um2
============================= =============== ===============

The own checks passed on the ECO's layout, the scan shift simulation among
them (16 chains, 11,366 flops, chain 3 at 769). The hand-off views of the
ECO passed 18 of 18 checks and the self-test caught 16 of 16 planted faults.
The LEF equals release 1.1's byte for byte.

3 Not checked here
==================

Run 19 is not a clean rebuild. The release run of section 2 of the release
notes rebuilds both levels from a clean checkout.
