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
parasitics after routing, unless the sign-off column says otherwise.

2 Runs
======

The table lists every run that decided something. The RTL column names the
commit whose RTL was synthesized. WNS and TNS are the setup figures of
``clk`` at SS, hold is the worst hold slack at SS and at FF, overflow is that
of the last global route, DRC counts the router's markers, and area is the
standard-cell area without fill. Records of the runs follow in section 3.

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
==== ======= ========== ======= ======= ============ ========== ===== ========== ======== ==========================

3 Records
=========

Each run that decided something has a record of its own, listed below.

=========================== ========================================
File                        Record
=========================== ========================================
``run_cts_tree.rst``        Clock tree and hold (runs 1 and 2)
``run_route_first.rst``     Routing (runs 3 and 4)
``run_signoff_1.rst``       First sign-off (run 4)
``run_grid_congestion.rst`` Power grid and congestion (runs 5 to 7)
``run_signoff_2.rst``       Second sign-off (run 7)
=========================== ========================================

4 Open
======

The hand-off of each open item is in ``signoff/pending``. The items that
need a change outside the layout stages are these:

- the staging SRAMs abut, and the pin ``rd_out[0]`` of ``u_stage.u_sram_0``
  lies 48 nm from the obstruction of ``u_stage.u_sram_1`` (a gap of two rows
  in the floorplan cures it);
- the RTL that followed ``ca8edcd`` (the replay and overrun changes) did
  not route in this floorplan: 2,715 nets must cross the line x = 88.9 um
  at the west edge of W1, where the global router counts 2,545 tracks, so
  the layout of run 7 keeps the RTL of ``ca8edcd``;
- channel A and the strips at its mouths hold more logic than the tracks at
  the west edge of W1 can serve, which blocks the denser M5 grid that the
  drop needs;
- 1,348 um of the 12,757 um of trunk wire (10.6%) lies below M6, most of
  it on M4 and M5 in the subtrees behind the queue clock gates, because the
  router keeps the clock layer range only as far as it can.
