=======================================
Power grid and congestion (runs 5 to 7)
=======================================

The drop is set by the M1 and M2 rails between the M5 straps. A drop
analysis of the placed design (the same activity for each variant, so only
the ratios count) gave the figures below.

=============================== ============== ============== ===============
M5 straps                       M8 straps      VDD drop       VSS drop
=============================== ============== ============== ===============
0.12 um every 10.8 um (stock)   every 20 um    8.28%          7.67%
0.12 um every 10.8 um           every 10 um    8.23%          6.86%
0.12 um every 5.4 um            every 10 um    2.86%          2.59%
0.216 um every 5.4 um           every 20 um    2.57%          2.68%
0.216 um every 5.4 um           every 10 um    2.22%          1.87%
=============================== ============== ============== ===============

Scaled by sign-off's figures for the first grid, straps every 5.4 um would
meet 2.5%. They double the stacks from M2 to M5, however, and with the
larger RTL of ``ca8edcd`` the global route overflowed at the west edge of
W1 (137% of what detailed routing can fill), or routed with 1,684 markers
(run 6). The grid went back to straps every 10.8 um, and run 7 routed with
the layer reserve lowered to 0.05, leaving 165 markers, most of them at the
mouths of channel A.
