======================
First sign-off (run 4)
======================

The first whole sign-off failed timing on three pass-through inputs
(``pt_in_data[175]`` to ``u_passthru.stage_south[175]``, -54.8 ps at SS),
29 transition pins, one M4 spacing marker between the stacked staging
SRAMs, the static drop (VDD 3.56%, VSS 6.56% against 2.5%), two deck rules
on the power grid (48 markers of M6.W.2, 3 of V7.M7.EN.1), and crossings,
which then had no entries. Hold passed with +29.8 ps at SS and +7.3 ps at
FF, the latter on scan shift paths. The netlist was by then older than the
RTL, so ``rtl`` and ``gatesim`` failed too.

The M6.W.2 markers are the M6 pads of the stacks from M5 to M8, which were
1.6 um tall under the M8 straps; the stacks now keep three rows of cuts.
