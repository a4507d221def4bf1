==========================================
Third and fourth sign-off (runs 10 to 12)
==========================================

Run 10 was the first layout of the RTL of ``71c4172`` to reach the whole
sign-off. Timing, transitions, routing, ``drc``, ``lvs``, ``equiv``,
``rtl``, ``crossings`` and ``power`` passed (the last six failed only on
rows of ``signoff/pending`` under which nothing failed any more). Three
items stayed open: ``test=xcheck`` on the synthesized and the final
netlist alike, the static drop, and the record. Run 12 changed the M8
straps for the drop and was signed off whole again. The figures of both
are given below, at the sign-off's own extraction.

=============================== =================== ===================
Figure                          Run 10              Run 12
=============================== =================== ===================
Setup WNS, func, SS             +35.4 ps            +15.1 ps
Hold WNS, func                  +0.85 ps            +1.49 ps
Drop VDD, VSS                   3.17%, 5.52%        1.72%, 2.03%
Cell area                       7908.1 um2          7887.3 um2
Wire length                     356,810 um          357,530 um
Power                           52.4 mW             52.4 mW
Checks passed                   20                  26
=============================== =================== ===================

In run 12 every check passed but ``gatesim`` and ``record``, which stay
open, and ``ir``, which failed only on its two pending rows (they were
written before the run, with the figures of run 11, and were removed after
it). ``test=xcheck`` fails on the synthesized netlist as on the final one
(``frm_link_restart`` still high 48 cycles after replay flit 0), so it
does not come from the layout.

1 Static drop
=============

Straps every 5.4 um instead of 10.8 um had taken VSS only from 6.56% to
5.52%, because the rails and M5 straps add less than 2 mV. The rest was a
level offset, some 15 mV on VSS even in rows right under a feed point,
which came from the M9 run between each feed point and the nearest M8
strap of its net. The feed points lie at y 13.19 um and every 40 um above,
where the VDD straps of M8 passed 2.9 um away and those of VSS 7.1 um away,
and each feed point carries about 5 mA. The M8 pair was therefore laid
across the feed points (run 11), VDD 1.3 um below and VSS 1.3 um above
them, 1 um apart as long M8 wires must be. In run 11 the worst points
moved to the north strip, 16 um above the last M8 pair, and to the pins of
the staging SRAMs, whose current reaches M8 through the 0.12 um M5 straps
alone. Run 12 adds a second set of pairs halfway between, so that M8 pairs
stand every 10 um.

The table below gives the drop of each grid at the sign-off's feed points.

=================================== ============ ============ ===========
Grid                                VDD          VSS          Run
=================================== ============ ============ ===========
M5 every 10.8 um, M8 pair every 20  3.56%        6.56%        7
M5 every 5.4 um, M8 pair every 20   3.17%        5.52%        10
M8 pair across the feed points      3.00%        3.16%        11
M8 pairs every 10 um                1.72%        2.03%        12
=================================== ============ ============ ===========

Run 12 drops most at the pins of the staging SRAMs, 12.1 mV on VDD
(``u_stage.u_sram_1``) and 14.2 mV on VSS (``u_stage.u_sram_0``), both at
x 168.5 um. The second set of pairs doubles the M5 to M8 stacks and their
M6 pads. The global route of run 12 still had no overflow (two gcell edges
over the adjusted capacity, both with free tracks), and the detailed route
left no marker, but setup at SS fell from +20.5 ps (run 11) to +8.7 ps in
the flow.

2 Own checks
============

The own checks of the final database of run 12 gave the figures below.

=============================== ========================== ==========
Check                           Figure                     Result
=============================== ========================== ==========
``clock_trunks`` SS, TT, FF     67.5 um of trunk wire off  miss
                                M6 and M7 (99.4% on them)
Clock transition SS, TT, FF     44.4, 30.6, 29.5 ps        pass
Data transition SS, TT, FF      71.4, 63.1, 59.7 ps        pass
``cell_mix``                    SLVT 3.6%, hold buffers    pass
                                7.2% of the cell area
``clock_skew`` SS, FF           34.1 ps, 23.2 ps           pass
``macro_spans`` SS              2 runs over 40 um without  miss
                                a strong driver
``scan_shift``                  0 chains failed, 0 gated   pass
                                flops changed
=============================== ========================== ==========

The trunks keep 99.4% of their wire on M6 and M7, against 89.4% in run 7,
because the route and ECO stages hold each trunk net to those layers by a
net rule, and the ECO stage routes again every trunk net with wire below
M6 away from its pins. What remains lies on M2 and M4 in the gated
subtrees of ``u_rd_queue`` near the south-east corner (10.3 um on
``clknet_0_u_rd_queue__2519_``), where run 10 had 25.6 um. The two long
runs are read data of ``u_wdata.u_sram_2`` (``_119_`` 43.2 um and
``_124_`` 46.4 um over the macro, 18.3 and 18.5 ps), driven by the SRAM's
own pins, which the route stage did not give a strong driver. Run 10 had
no such run.
