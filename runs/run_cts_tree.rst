==================================
Clock tree and hold (runs 1 and 2)
==================================

The first tree, built from LVT buffers, reached the ``clk`` registers after
330 to 347 ps at SS. With 5% OCV and aging, the divergent part of that
latency costs about 20% in hold, and the port budgets count from a
reference register, so the pass-through inputs missed hold by 65 ps at SS
before repair, and 7,712 hold buffers went in. The scan enable had also
been freed for the setup repair, which then chased a 386 ps miss from
``scan_en`` to the ``SE`` pin of a ring clock gate.

The tree was rebuilt from SLVT buffers, the scan enable is now freed for
hold repair alone, and hold repair may use the delay cells HB1 to HB4,
which give about three times the delay of a BUFx2 for their area. The
table below compares the three trees.

======================= ================ ================ ================
Figure                  LVT tree         SLVT tree        SLVT, HB cells
======================= ================ ================ ================
clk latency at SS       330 to 347 ps    269 to 306 ps    269 to 306 ps
Setup WNS at SS         -17.3 ps         +8.0 ps          +9.1 ps
Hold buffers            7,712            8,193            6,706
Hold-buffer area        not counted      9.6%             6.7%
======================= ================ ================ ================
