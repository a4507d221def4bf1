=====================================
Gianfar-DLRX layout runs
=====================================

1 Design
========

``dlrx`` is laid out flat on ASAP7 from placement to GDS by the stages
``cts``, ``route`` and ``eco`` of the Makefile, and the GDS is merged with
KLayout. Setup is judged at SS and hold at SS and FF, both corners being
loaded in one session from the tree on. Each run below was started from the
placed database of its RTL, and every figure is the flow's own, on extracted
parasitics after routing, unless the sign-off column says otherwise. Release
1.2 (level ``dlrx-eco1``, runs 19 and 20) starts instead from release 1.1's
final database, and its RTL column names the commit of the register patch.

2 Runs
======

The table lists every run that decided something. The RTL column names the
commit whose RTL was synthesized. WNS and TNS are the setup figures of
``clk`` at SS, hold is the worst hold slack at SS and at FF, overflow is that
of the last global route, DRC counts the router's markers, and area is the
standard-cell area without fill; ``--`` marks a figure that was not kept.
Runs 22 to 29 give the flow's figures of the final database, and runs 27 and
30 to 33 the sign-off's. Runs 34 to 37 are the metal-only change of release
1.4 on release 1.3's database; its RTL column names the base RTL, and run 34
gives the flow's figures of its stage. Runs 42 to 44 are the metal-only ring
reply change of release 1.5 on the same database, whose RTL (commit 56caeaa)
only the equivalence check reads. Records of the runs follow in section 3.

==== ======= ========== ======= ======= ============ ========== ===== ========== ======== ==========================
Run  RTL     Stage      WNS ps  TNS ps  Hold SS/FF   Overflow   DRC   Area um2   Cells    Result
==== ======= ========== ======= ======= ============ ========== ===== ========== ======== ==========================
1    e87c255 cts        -17.3   -88.6   not judged   none       none  6663.8     45,742   LVT tree, 340 ps latency
2    e87c255 cts        +9.1    0       +19.1/+4.9   none       none  6470.9     43,536   SLVT tree, delay cells
3    e87c255 route      +5.2    0       +28.3/+5.4   0          1     6606.1     46,171   first GDS
4    e87c255 eco        -54.8   -83.6   +29.8/+7.3   0          1     6573.2     47,733   sign-off 1, its figures
5    ca8edcd route      stopped                      2,975      none  7993.9     52,315   grid at 5.4 um, no route
6    ca8edcd route      -14.7   -14.7   +26.7/+2.0   0          1,684 8034.0     53,069   channel mouths full
7    ca8edcd eco        +1.8    0       +13.1/+1.2   0          165   8045.6     52,450   sign-off 2: -4.2 ps
8    71c4172 route      stopped                      831        none  not kept   not kept W1's edge 2,715 > 2,545
9    71c4172 route      +6.3    0       +26.5/+0.3   0          34    8074.9     53,057   129 slew misses
10   71c4172 route      +30.7   0       +24.9/+1.9   0          0     8007.8     52,190   runs held strong
10   71c4172 eco        +30.7   0       +24.9/+2.2   0          0     8007.9     52,190   sign-off 3: drop 5.52%
11   71c4172 eco        +20.5   0       +22.6/+3.3   0          0     7961.3     51,623   M8 on the feeds: 3.16%
12   71c4172 eco        +8.7    0       +23.6/+1.4   0          0     7987.0     51,706   sign-off 4: 26 passed
12   71c4172 sign-off   +15.1   0       +22.4/+1.5   0          0     7887.3     51,706   sign-off 5: SIGNOFF PASS
13   71c4172 eco        +15.1   0       +22.4/+1.5   0          0     7887.6     51,708   own checks pass; SIGNOFF PASS
14   71c4172 sign-off   +15.1   0       +22.4/+1.5   0          0     7887.9     51,708   clean clone, same DEF; PASS
15   71c4172 sign-off   +37.4   0       +24.2/+1.9   0          0     7932.9     52,360   mesh every 3 um, 1.33% moved
16   71c4172 release    +37.4   0       +24.2/+1.9   0          0     7932.9     52,360   release 1.0, clean clone
17   a6e9d0d sign-off   +59.9   0       +27.2/+4.1   0          0     7765.2     47,661   gates, pin, scan order
18   a6e9d0d release    +59.9   0       +27.2/+4.1   0          0     7765.2     47,661   release 1.1, clean clone
19   765a4ba eco1       +47.9   0       +28.3/+4.5   0          0     7773.6     47,753   ECO dlrx-eco1 on run 18
19   765a4ba sign-off   +59.9   0       +27.2/+4.0   0          0     7773.6     47,753   dlrx-eco1: SIGNOFF PASS
20   765a4ba release    +59.9   0       +27.2/+4.0   0          0     7773.6     47,753   release 1.2, clean clone
21   5ae4d48 eco        +46.0   0       +24.1/+4.3   0          0     7752.8     47,443   323 spares and ties
22   5ae4d48 eco        +37.3   --      --           --         --    --         47,435   1.3 start, 13.05 mW est.
23   5ae4d48 eco        +39.5   --      --           --         --    --         47,119   pass-through unbuffered
24   acfb059 eco        +56.5   --      --           --         --    --         47,028   gates, spares: skew 32.9
25   acfb059 eco        +33.9   --      --           --         --    --         47,922   max skew 20: clock 46.6
26   acfb059 eco        +26.8   --      --           --         --    --         46,805   trees evened out
27   acfb059 sign-off   +72.5   0       --/+2.2      --         0     --         47,163   SIGNOFF PASS, pins moved
28   acfb059 eco        +50.0   --      --           --         --    --         48,655   pins of 1.2: cells over
29   acfb059 eco        +58.2   0       +25.2/+3.4   --         --    --         46,070   placer buffering back
30   acfb059 sign-off   +69.6   0       +24.4/+2.6   0          0     7733.7     46,070   clean clone: 2 checks fail
31   acfb059 sign-off   +64.4   0       +26.6/+3.9   0          0     7718.7     45,984   PASS; 43.4 and 76.5 ps
32   acfb059 sign-off   +64.4   0       +26.6/+3.9   0          0     7719.0     45,984   last stage; recorded
33   acfb059 release    +64.4   0       +26.6/+3.9   0          0     7719.0     45,984   release 1.3, clean clone
34   acfb059 eco2       +51.7   0       --           --         0     7719.0     45,984   first mapping; 8 nets slow
35   acfb059 sign-off   +64.4   0       +26.6/+3.9   --         0     7719.0     45,984   dlrx-eco2; record missing
36   acfb059 sign-off   +64.4   0       +26.6/+3.9   --         0     7719.0     45,984   both levels recorded
37   acfb059 release    +64.4   0       +26.6/+3.9   --         0     7719.0     45,984   release 1.4, clean clone
38   acfb059 mutants    --      --      --           --         --    --         --       all draws run; draw 8 24/30
39   acfb059 mutants    --      --      --           --         --    --         --       every draw at both bars
40   acfb059 sign-off   +64.4   0       +26.6/+3.9   --         0     7719.0     45,984   both levels recorded
41   acfb059 release    +64.4   0       +26.6/+3.9   --         0     7719.0     45,984   release 1.4.1, clean clone
42   acfb059 sign-off   +64.4   0       +26.6/+3.9   --         0     7719.0     45,984   ring reply change, both
43   acfb059 sign-off   +64.4   0       +26.6/+3.9   --         0     7719.0     45,984   both levels recorded
44   acfb059 release    +64.4   0       +26.6/+3.9   --         0     7719.0     45,984   release 1.5, clean clone
==== ======= ========== ======= ======= ============ ========== ===== ========== ======== ==========================

3 Records
=========

Each run that decided something has a record of its own, listed below.

============================== ==============================================
File                           Record
============================== ==============================================
``run_cts_tree.rst``           Clock tree and hold (runs 1 and 2)
``run_route_first.rst``        Routing (runs 3 and 4)
``run_signoff_1.rst``          First sign-off (run 4)
``run_grid_congestion.rst``    Power grid and congestion (runs 5 to 7)
``run_signoff_2.rst``          Second sign-off (run 7)
``run_floorplan_crossing.rst`` Floorplan for the crossing nets (runs 8 to 10)
``run_signoff_3.rst``          Third and fourth sign-off (runs 10 to 12)
``run_signoff_final.rst``      Recorded sign-off of run 12
``run_eco_own_checks.rst``     ECO for the own checks (run 13)
``run_clean_grid.rst``         Clean rebuild and the supply mesh (runs 14, 15)
``run_release.rst``            Release 1.0 from a clean checkout (run 16)
``run_recovery.rst``           Power and cell recovery, tree trials (run 17)
``run_release_1_1.rst``        Release 1.1 from a clean checkout (run 18)
``run_eco1.rst``               ECO dlrx-eco1 on release 1.1 (run 19)
``run_release_1_2.rst``        Release 1.2 from a clean checkout (run 20)
``run_spares.rst``             Spare cells for release 1.3 (run 21)
``run_power_1_3.rst``          Power, pins and closure of release 1.3 (runs 22 to 29)
``run_release_1_3.rst``        Release 1.3: sign-off and rebuild (runs 30 to 33)
``run_release_1_4.rst``        Release 1.4: the metal-only change (runs 34 to 37)
``run_release_1_4_1.rst``      Release 1.4.1: the testbench in every mutant draw
                               (runs 38 to 41)
``run_release_1_5.rst``        Release 1.5: the ring reply change (runs 42 to 44)
============================== ==============================================

4 Open
======

Runs 16, 18, 20, 33, 37, 41 and 44 left no open item of the sign-off
command, of its release bars or of the own checks, so ``signoff/pending``
stays removed. The known limits of the releases and the targets that stay
pending are listed in doc/release.rst, sections 2.4, 3.4, 4.4, 5.3, 5.4,
6.4, 7.3, 7.5 and 8.4: for releases 1.3 to 1.5 the standard-cell power
(12.01 and 11.99 mW against 11.0 mW), the repair and slew buffers
(classified, but only some large classes fixed at their causes) and the mean
``clk`` arrival carried from release 1.1. The mutants of all modules at the
default draw (27 of 30 against 28 in releases 1.3 and 1.4) read 28 of 30
with the testbench of release 1.4.1 and after.
