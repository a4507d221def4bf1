==============================================
Floorplan for the crossing nets (runs 8 to 10)
==============================================

Run 8 placed the RTL of ``71c4172`` (25,414 synthesized cells) in the
floorplan of run 7. The global route stopped on ``GRT-0116`` with a total
overflow of 831, most of it on M6 (585), and the router counted more nets
across the west edge of W1 than tracks:

::

  [WARNING GRT-1285] 2715 nets must cross the edge of the area from (0.0, 0.0)
    to (88.9, 111.8) um, but at these settings the router counts 2545 tracks
  [INFO GRT-9011] Tightest area (88.9, 87.8) (91.2, 90.1) um: 135% of what
    detailed routing can fill; 3.8% of the die is above 100%.

A count of the placed nets whose pins lie on both sides of a line gives the
same figure at W1's edge, but far less at every other line through the
column, so the column as such was not the limit. Channel A held 4,777 cells
at 55% density, and 518 of them were buffers on the 272 pass-through runs
from the south strip to the north strip. Placement repair had found each
run too slow behind its ``INVx1`` and buffered it in the nearest rows, which
are those of channel A beside W1. Each buffered run then crossed the edge of
W1 twice.

1 Changes
=========

The floorplan and placement were changed as follows.

- Channels A and B are 19.98 um wide. Each faces 2 x 266 signal pins on M4,
  and each pin needs a vertical M3 track (0.036 um) to leave the edge, which
  asks for 19.15 um. The floorplan stops when a channel is narrower.
- W3 and the staging macros stand back to back 2 um apart, like W1 and W2,
  since neither edge has pins. The column starts at 22% of the core width,
  which leaves the logic west and east of it at 40% and 55% density.
- The staging macros stand 1.20 um apart, the first offset of at least two
  rows on both the row and the M4 grid.
- Global placement sees a density limit of 40% in the strips 6 um deep at
  each channel mouth and in a 3 um band along the pin edge of W1 and W3. The
  limits are removed before legalization, which takes them for hard
  blockages over the taps.
- The pass-through pins and both stages start 4 um east of W1's west edge.
- The inverter between the two pass-through stages is an ``INVx13`` at the
  top of the south strip, in the south stage's group, and is kept from
  repair for the rest of the flow.
- The M5 straps stand every 5.4 um, with the same width (0.12 um). The
  drop that followed, and the M8 changes that it led to, are in the record
  of the third and fourth sign-off.
- The clock trunk nets carry a per-net layer rule (M6 to M7) through the
  hook of the layout tool, and the detailed router stops after ten rounds.

2 Results
=========

Run 9 had all of these changes, but its pass-through inverters were
released from repair after placement, outside the south stage's group, and
without the mouths reaching over W1. The tree stage then shrank
them to ``INVx1`` and moved them next to their north flops, which left the
runs to the south flops, and the router took detours through the north
mouth of channel A:

::

  net _1230_  stage_north[229]/QN -> load_slew27969/A  M7 54.7 um for an 8 um span
  max slew    u_passthru.stage_north[136]/D  207.2 ps (at most 80)

A first detailed route of run 9, without the round limit and the trunk
rule, was stopped after eleven minutes, in which it had held four to six
markers for several rounds. The table below
compares the three runs at the routing stage.

=============================== ============== ============== ==============
Figure                          Run 8          Run 9          Run 10
=============================== ============== ============== ==============
Nets across W1's west edge      2,716          1,363          1,139
Global route overflow           831            0              0
Tightest area                   135%           129%           121%
Global route length             464,834 um     462,493 um     443,347 um
Runs over SRAMs made strong     not reached    183            22
Router markers                  not reached    34             0
Slew misses (flow)              not reached    129            4
Setup WNS at SS                 not reached    +6.3 ps        +30.7 ps
Hold WNS at SS and FF           not reached    +26.5, +0.3 ps +24.9, +1.9 ps
=============================== ============== ============== ==============

The tightest area of run 10 lies over W2 (115.1, 47.9 um), away from the
mouths. The four slew misses were clock pins behind the gates
``u_rd_queue.g_entry[6].u_gate.u_icg`` and ``u_ring.u_reply_gate.u_icg``
(46.7 ps at most). The ECO stage gives such a gate the next size and routes
again the trunk nets that left M6 and M7, which took the off-layer trunk
wire from 75.5 um to 25.6 um. The rest lies on M4 in the gated subtrees of
``u_rd_queue`` near the south-east corner, where the router keeps leaving
the layer range.
