============================================
Run 17: power and cell recovery, release 1.1
============================================

1 Causes read on run 16
=======================

Run 16 (release 1.0) was read again before anything changed. Of its 8,912
hold buffers, 7,177 stood in front of scan inputs in the queues, the FIFO and
the write-data beats, where chains stitched by location linked flops under
different clock gates. Its clock trees had a tree depth of 10 to 12 for
``clk``, because every clock gate stood beside its enable logic, up to 40 um
from its registers, an ICGx1 drove three or four buffer levels under it, and
the ``clk`` pin stood at x = 200 um on the south edge, 310 um from the farthest
registers. The 14,937 ``rebuffer`` cells were spread over some 16,000 nets,
mostly two or three on each, and most were placed by the timing-driven global
placement (placed.v of run 16 holds 13,833 of them). The sign-off's power
table gave 12.94 mW in standard cells, with flops at 4.32 mW.

2 Trials at the clock trees
===========================

Each trial below ran the tree stage alone on one placement of the release 1.0
RTL, at 3 or 4 threads, and was judged by the mean and spread of the ``clk``
arrival at the flops (midway between early and late, placement estimate), the
buffers and the hold buffers of the stage.

=================================================== ========= ====== ======= ======
Trial                                               Mean ps   Spread Buffers Hold
                                                                     (clk)   buffers
=================================================== ========= ====== ======= ======
run 16 settings                                     265.7     33.9   869     8,895
gates ICGx5 at the middle of their registers        218.2     39.0   623     4,333
and ``clk`` pin just east of the bus                202.6     33.7   806     3,885
and slew aim 36 ps                                  207.2     23.3   638     3,991
and slew aim 40 ps                                  205.9     21.8   537     4,307
and skew limit 20 ps                                218.3     28.4   848     4,358
and buffers up to BUFx24                            211.6     34.7   631     4,629
and leaf clusters of 64 within 60 um                204.4     40.9   543     3,972
and leaf buffers under each gate by hand            208.6     29.5   814     4,030
and clustering diameter 15 or 25 um                 221.7,    35.9,  1,573,  5,223,
                                                    211.0     31.9   1,032   4,149
and the builder's own cell choice                   326.5     29.4   874     7,985
gate sizing without the move (ICGx2)                230.4     22.7   766     4,927
=================================================== ========= ====== ======= ======

Inverters in the buffer list gave a tree in which 1,905 flops of ``clk``
were clocked on the falling edge and setup failed by 354 ps, so they stay out.
Two placement settings that were meant to cut the repair buffers of global
placement (slack given for area, a lower price of period for area) changed
their count by about 1%, and repair left out of global placement gave 4.5%
more.

3 Run 17
========

Run 17 took the new RTL (copies of the FIFO read index, the queue head
pointers and the beat count), the gates at their registers as ICGx5, the
``clk`` pin just east of the bus, a slew aim of 33 ps, the scan chains
stitched again along the trees, and a setup margin of 20 ps in the flow. The
margin was chosen after three runs, which gave flow setup slacks of +22.4,
+50.9 and +48.9 ps and 47,435, 47,661 and 47,976 placed cells at 15, 20 and
25 ps. Without a margin one run had ended at +10.6 ps, because the route
stage's setup repair gives slack back for area.

The sign-off of run 17 passed 28 checks and failed only the record check,
against release 1.0's figures::

  fail setup_slack_ns: 0.059857, recorded as 0.037443 (within 0.0182)
  fail synth_cells: 26408, recorded as 25408 (within 508)
  SIGNOFF FAIL dlrx (not signed off): 28 passed; failed: record

The own checks and the scan self-test passed. The figures against run 16
are below.

=================================== ============ ============
Figure                              Run 16       Run 17
=================================== ============ ============
setup WNS ``clk`` SS (sign-off)     +37.4 ps     +59.9 ps
hold WNS SS, FF (sign-off)          +24.2, +1.9  +27.2, +4.1
mean ``clk`` arrival SS (sign-off)  262.0 ps     204.4 ps
clock transition SS                 44.9 ps      35.9 ps
``clk`` skew SS, FF (own check)     32.3, 20.0   25.7, 19.5
placed cells                        52,360       47,661
hold buffers                        8,912        2,038
hold-buffer area                    7.3%         1.9%
repair buffers                      16,483       14,493
standard-cell power                 12.94 mW     13.16 mW
=================================== ============ ============

Standard-cell power did not fall. The 136 copy flops take 0.20 mW, since
they are clocked in every cycle, the port buffers of the pass-through
outputs took 0.29 mW against 0.13 mW, and the repair buffers fell by
0.35 mW. A power recovery pass after global routing (``repair_timing
-recover_power 100`` with the setup margin kept) gave 12.96 mW against
12.98 mW on an earlier build and was taken out again. The mean arrival stays
4.4 ps above its target of 200 ps, as the trials above bound it.
