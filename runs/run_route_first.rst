======================
Routing (runs 3 and 4)
======================

A non-default rule of twice the width on the M6 and M7 trunks was written
at the least width anyway (``DRT-9973``: the cuts under them cannot grow),
so the rule now doubles the spacing only. Fill stopped on ``DPL-0050``
(no fillers for the LVT implant), since each threshold flavour needs its
own fillers. The SRAM clock buffers loaded their hook nets beyond 45 ps
(``clkbuf_leaf_39_clk/A`` 54.7 ps), and the tree's buffers on those nets are
now sized up after the hook.

The routed extraction showed up to 290 ps of transition on nets at the
mouth of channel A, where the router took 66 to 132 um for spans of 6 to
9 um:

::

  input19837 HB2xp67  net19837  routed length 66.57 um   (84, 3) -> (89, 2)
  u_passthru._0603_   INVx1     routed length 132.4 um   (83, 8) -> (91, 7)

Estimates now use the extraction rules, and the global router holds back a
share of each layer, which cut the routed transition misses from 126 to 41.
The ECO stage took the 84 that were left at the first attempt, but padded
hold on 2,996 ends that met it and lost 70 ps of setup on the reroute; it
now repairs hold only where it fails.
