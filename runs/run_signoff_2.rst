=======================
Second sign-off (run 7)
=======================

Run 7 was signed off whole, and the table below holds the report's
main lines. Timing, the tree and the constraints come out as below, at the
sign-off's own extraction.

=============================== ===================
Figure                          Sign-off
=============================== ===================
Setup WNS, func, SS             -4.2 ps (1 endpoint)
Hold WNS, func, SS and FF       +20.4 ps, +2.2 ps
clk mean latency, SS and FF     275 ps, 178 ps
Clock skew, clock pin slew      30.9 ps, 30.5 ps
Port skew                       20.3 ps
Placed cells, utilization       52,450, 62.7%
Wire length, router markers     384,697 um, 193
=============================== ===================

``clocks``, ``sdc``, ``constrained``, ``exceptions``, ``grid``, ``macros``,
``placement`` and ``structure`` pass. The M6.W.2 and V7.M7.EN.1 markers of
sign-off 1 are gone. Routing, ``lvs``, ``drc`` and the transitions fail at
the mouths of channel A. The netlist of the layout is that of ``ca8edcd``,
while the RTL, the bench and the synthesized netlist had moved on by the
time of the run, so ``equiv``, ``rtl``, ``gatesim`` and the workload behind
``power`` and ``ir`` judged unlike versions; the drop was therefore not
measured on this layout. The crossings that the entries leave open are the
paths from ``rst_n`` and ``ring_rst_n`` through the clear arcs of the reset
synchronizers.
