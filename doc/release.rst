==========================
Gianfar-DLRX release 1.0
==========================

1 Release
=========

Release 1.0 of ``dlrx`` is the downstream OMI frame receiver closed flat on
ASAP7 at 1.1 GHz with six SRAM macros, at the long-life settings of the
specification. Its figures come from run 16, a rebuild of commit b3f27a4 from
a clean checkout by ``make release``: synthesis, floorplan, scan, placement,
clock trees, routing, ECO, GDS, the hand-off views, the whole sign-off, the
project's own checks, the release bars of the sign-off command, and the
checks of the hand-off views. The sign-off command gave the verdicts below.

::

  SIGNOFF PASS dlrx: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The same verdict came from the release run (``signoff run --release``), with
the record check passing against runs/signoff.csv. Lock was not applicable
in the clone only because no lock folder stands beside it.

2 Contents
==========

The release holds the RTL (frozen at commit 71c4172), the testbench and
reference model, the constraints of modes ``func`` and ``shift``, the flow,
and the documents listed in the README. The views below are rebuilt from the
repository by ``make handoff`` and are not committed.

=============== ====================================================
View            Content
=============== ====================================================
GDS             routed layout with the cells merged, SRAMs as empty
                cells
LEF             abstract with pins and obstructions
Liberty         SS and FF timing views, without derates
Netlist         final netlist with 16 scan chains
SPEF            extracted parasitics, SS and FF
SDC             modes ``func`` and ``shift``
Timing reports  derated setup at SS and hold at SS and FF, both modes
Clock trunks    trunk wire by layer, transitions at SS, TT and FF
=============== ====================================================

3 Results
=========

The main figures of run 16 are below. The README gives every target against
its result.

=================================== ===================================
Figure                              Run 16
=================================== ===================================
setup WNS, ``clk``, SS              +37.4 ps
hold WNS, SS and FF                 +24.2 ps, +1.9 ps
static drop, VDD and VSS            1.06%, 1.17% (at most 1.33% with
                                    the feed grid moved)
clock transition, SS, TT, FF        44.9, 31.1, 30.3 ps
power at the workload               52.6 mW
placed cells                        52,360
die                                 221.40 x 111.78 um
=================================== ===================================

4 Known limits
==============

The limits below are known at release.

- The SRAMs have a typical Liberty view only. Their timing at SS and FF is
  that view derated, and their power is that view plus the specification's
  figures, so every figure that rests on them is an estimate.
- The kit gives the SRAMs no layout. The GDS holds each as an empty cell,
  and the memory provider's layout is merged at the chip level.
- The Liberty views carry no derates. Their port arcs are up to 48.7 ps
  faster at SS than the sign-off's derated port timing (integration notes,
  section 2.3).
- ASAP7 has one set of extraction rules, so the SS and FF SPEF files are one
  extraction.
- Three figures sit close to their bars and pass: the SS clock transition
  (44.9 ps against 45 ps), hold at FF (+1.9 ps) and the free M3 tracks
  of channel B (535 for 534 facing pins).
- Mutants 2 and 3 survive the testbench, since neither changes a port. Each
  has a k-induction proof in ``make proofs`` (verification record, section
  3), and the proof of mutant 2 models the synchronizers as ideal.
- The ECO gave up the doubled-spacing rule on one of the 442 clock trunk
  nets to keep it on M6 and M7. No target asks for that rule.

5 Rebuilding
============

From a clean checkout, with ``build/`` linked to an empty folder, the release
is rebuilt by one command, which ends with the verdicts above.

::

  make release

It took 37 min of wall time at 8 threads for run 16. ``make ci`` is the
shorter test command of the repository.
