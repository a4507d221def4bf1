==============================
Gianfar-DLRX layout checks
==============================

1 Design
========

Gianfar-DLRX (``dlrx``) is laid out flat on ASAP7 for a 909 ps core clock,
with six SRAM macros in one column and full scan in 16 chains (0 to 11 on
``clk``, 12 to 14 on ``phy_clk``, 15 on ``ring_clk``). The scan flops are
SDFH cells, which have only QN, so every stage of a chain inverts.

Sign-off judges timing, transitions, routing, power and the decks. The checks
in this document cover the rules of the implementation plan and the design
review that sign-off does not measure: the layers of the clock trunks, the
drivers of the SRAM clock pins, the cell mix, the skew of each tree, the wire
runs over the macros, and scan shift and capture in simulation. The
clock-trunk report also repeats sign-off's electrical figures (the worst clock
and data transitions at each corner), because the trunk report must show them,
and gives the clock insertion of each clock. Each check reads one database or
netlist, prints a short report with its main figure on a ``FIGURE`` line, and
exits non-zero on a miss. A check that cannot measure its figure, because the
database has no wires, no clock tree or no parasitics, fails too.

2 Checks
========

The table below lists each check, by the name of its script, with its bar,
its inputs, and the bad input on which it was seen to fail.

==================== ================================ ============================ ====================================
Check                Bar                              Reads                        Seen to fail on
==================== ================================ ============================ ====================================
``clock_trunks``     no trunk wire off M6 and M7      routed database, Liberty of  the placed database, which has no
                     outside pin access, each SRAM    the corner, parasitics, at   wires, a trial route without a
                     clock pin alone on a BUFx16f     SS, TT and FF                layer rule for trunks, with 2,805
                     or larger, clock transitions                                  um off M6 and M7 and the SRAM pins
                     at most 43 ps (45 ps in                                       on BUFx12f, the final database of
                     release 1.0), data transitions                                run 7 (200.0 ps of data transition
                     at most 80 ps, and a flop                                     at SS, and 43.6 ps on a ``clk``
                     arrival for every clock                                       trunk with the clock bar lowered
                                                                                   to 40 ps), a trial route with
                                                                                   every trunk on M6 and M7 (49.3 ps
                                                                                   on a ``clk`` trunk at SS), and
                                                                                   release 1.0's final database at
                                                                                   the 43 ps bar (44.9 ps at SS)
``cell_mix``         SLVT at most 35% of the cells,   database and floorplan       a copy of the placed database with
                     hold buffers under 8% of the     database                     every RVT cell made SLVT and every
                     cell area, and starting                                       buffer named as a hold buffer,
                     utilization 53% +- 1                                          against the placed database as
                                                                                   floorplan (87.7%, 24.0%, 58.6%)
``clock_skew``       spread of the flops' clock       database with a tree, SS or  the placed database, which has no
                     arrivals at most 5% of the       FF Liberty, parasitics       tree, and a trial tree with 88.8 ps
                     period, at SS and at FF                                       on ``clk`` at SS after routing
``macro_spans``      no run over 40 um across an      database, SS Liberty,        the placed database (6 runs)
                     SRAM without a buffer or         parasitics
                     inverter of drive 12 or more
``scan_shift``       every chain returns its stream   netlist, the kit's cell      ``make scan-selftest``, with one
                     after its length, and no flop    models, the SRAM models,     link tied low, with the gates'
                     behind a gate held low changes   a change's spare mapping     test enable moved to ``scan_mode``,
                     in capture, and no spare flop                                 and with a spare flop spliced into
                     on a chain outside the mapping                                a chain but not mapped
``spares``           every planned spare and tie      DEF beside the database,     ``make spares-selftest``, with one
                     with its master, fixed place     the placement's planned      spare flop removed, one gate input
                     and tied inputs, outputs open,   list, the LEF views, the     off its tie, a DEF cut off inside
                     no spare flop on a chain, none   route stage's congestion     its components, and no planned
                     in a pass-through region or a    report, a change's spare     list, and the four cases of a
                     congested gcell, and the pins    mapping                      mapping in section 15
                     of a change's mapping
==================== ================================ ============================ ====================================

3 Running
=========

``make own-checks`` runs every check on the final database and on the
netlist written beside it, each even when an earlier one failed, and ends
with the list of checks that failed. ``DB=`` names another database (an
``.odb``, or a ``.def`` that is read with the build's LEF files), and
``NETLIST=`` another netlist. The floorplan database of the build gives the
starting utilization. The layout tool and the simulator run on three threads.
``SPARE_MAP=`` names the spare mapping of a change made on spares, which the
spare check, the scan simulation and the hand-off check then follow
(section 15). Without it every check judges the layout as in release 1.3.

Each check leaves its files in ``build/checks/NAME``, where NAME is the
database's file name without its extension, as listed below.

=================================== ==================================================
File                                Contents
=================================== ==================================================
``clock_trunksSS.log``, ``.rpt``    the tool's log at each corner (also TT and FF),
                                    and every trunk net, worst first, with the 20
                                    slowest pins of each group of transitions
``cell_mix.log``                    the tool's log
``clock_skewSS.log``, ``FF.log``    the tool's log at each corner
``macro_spansSS.log``, ``.rpt``     the tool's log, and every run over the SRAMs
``scan/chains.txt``                 chain lengths, polarities and clocks
``scan/scan.log``                   the simulator's log
``scan_cases/``                     the broken netlists of ``make scan-selftest``
``spares.log``                      the spare check's report
``spare_cases/``                    the faulty DEFs of ``make spares-selftest`` and
                                    the check's log on each, with those of a
                                    mapping in ``spare_cases/mapped/``
=================================== ==================================================

A timing check reads the Liberty views of its corner (SS, TT or FF, where
the SRAMs have one view for all three) and the functional constraints, with
propagated clocks once the tree is built. Parasitics come from the SPEF named
by ``CHECK_SPEF``, from extraction when the database is routed, or from the
placement estimate.

Extraction stops on a layout with opens or shorts. Every timing check then
fails at once, except ``clock_trunks``, which still reports the trunk layers
and fails for want of transitions. A SPEF extracted with the faults kept can
be given by ``CHECK_SPEF`` to see the transitions of such a layout.

4 Clock trunks
==============

A clock net is any net reached from a clock port through buffers, inverters
and clock gates. As the implementation plan defines it (section 7), a trunk
net feeds only buffers and inverters, also behind a gate, and a net that
reaches a register, a clock gate or an SRAM is a leaf net.

For each trunk net, the wire segments are summed by layer. A segment below M6
that lies wholly within 2 um of a pin of its net is pin access and is counted
apart. The distance takes in the via stacks and jogs at a pin, and the short
nets between a buffer and its neighbour. Every other segment must lie on M6
or M7, and the figure ``clock_trunk_off_layer_um`` is the length that does
not. The per-net table gives the M6 and M7 share of each trunk.

For review finding BU-5, each SRAM clock pin must be the only load of its
net, and a buffer of drive 16 or more (BUFx16f, BUFx24) must drive it.

The report also gives the transitions at one corner, and ``make own-checks``
runs it at SS, TT and FF. These figures repeat those of sign-off's electrical
check for the trunk report, and sign-off still judges every pin. A clock pin
is an input on a clock net, that is a sink pin or a buffer or inverter input,
and the clock pins are grouped by clock and by trunk or leaf net. Every other
pin and every port apart from the clock ports is a data pin. The worst
transition of each group is listed with its pin and net, against the bars
below, which lie at or under the limits of the constraints.

========== ======== ======== =============================== ==============================
Pins       Limit    Bar      Figure                          Lowered by
========== ======== ======== =============================== ==============================
Clock      45 ps    43 ps    ``clock_transition_ps_CORNER``  ``CHECK_CLOCK_TRANSITION_PS``
Data       80 ps    80 ps    ``data_transition_ps_CORNER``   ``CHECK_DATA_TRANSITION_PS``
========== ======== ======== =============================== ==============================

A bar can be lowered from the environment, to see the check fail on a good
database. A value above the limit is refused, and the check fails. For
release 1.1 the Makefile exports ``CHECK_CLOCK_TRANSITION_PS`` at 43, so that
``make own-checks`` and ``make clock-report`` hold every clock transition to
43 ps, 2 ps under the limit, and the gated roots keep a margin. Release 1.0's
final database fails that bar at SS, with 44.9 ps at
``clkbuf_0_u_rd_queue__2506_/A``, and its ``phy_clk`` root
``clkbuf_0_u_phy_fifo__2081_/A`` is over it too, at 43.1 ps.

The check also gives the clock insertion of each clock at its corner. It
takes the arrival at the clock pin of every rising-edge flop of the clock,
midway between the early and the late arrival with the derates of the
constraints, as the port budgets take it. The mean of these arrivals is
reported, with the latest late arrival and its flop. The SRAMs and the clock
gates are left out, and a clock without a flop arrival fails the check. The
figures are ``clock_insertion_mean_ps_CLOCK_CORNER`` and
``clock_insertion_late_ps_CLOCK_CORNER``, and the hand-off clock report shows
them at SS. The mean lies within 1 ps of the sign-off's own mean arrival
(for ``clk`` at SS, 262.2 against 262.0 ps on release 1.0's layout and 205.3
against 204.4 ps on that of run 17).

5 Cell mix
==========

The shares below are counted over the standard cells other than taps, fill
and decap cells.

======================== ============================================== ==========
Figure                   Counted as                                     Bar
======================== ============================================== ==========
SLVT share               cells named ``*_ASAP7_75t_SL``, by count       at most 35%
Hold-buffer share        cell area of hold buffers                      under 8%
Starting utilization     floorplan database                             53% +- 1
Final utilization        checked database                               reported
======================== ============================================== ==========

Hold buffers are the instances named ``hold`` and a number, which is how hold
repair names the buffers it inserts, and every delay cell (``HB*``), wherever
it came from. Utilization counts the standard cells (without taps, fill and
decap) and the macros over the core area, as the floorplan is sized
(implementation plan, section 6.1). The figure is
``hold_buffer_area_pct``.

6 Clock skew
============

The check takes the arrival of the clock at every flop's clock pin at one
corner, midway between the early and the late arrival with the derates of
the constraints, as the port budgets take it. Insertion delay is the least,
mean and greatest of these arrivals, and skew is their spread. The SRAM
clock pins are listed with their offset from the mean, because they hang on
the register tree.

The port budgets count from the mean clock arrival at the registers, and
sign-off holds the registers on port paths within 5% of the period of that
mean. When the arrivals of all flops of a clock lie within 5% of the period
of each other, every flop, on a port path or not, lies within that distance
of the mean, and the tree leaves 92% of the period to logic beside the 3%
setup uncertainty. The bounds are therefore as follows.

========== ========== ============
Clock      Period     Skew bound
========== ========== ============
clk        909 ps     45.5 ps
phy_clk    1,250 ps   62.5 ps
ring_clk   10 ns      500 ps
========== ========== ============

The check runs once at SS and once at FF, and its figure is ``clk_skew_SS_ps``
or ``clk_skew_FF_ps``.

7 Macro spans
=============

A net is one unbuffered run, and its length is that of its wire over the
outline of one SRAM, the longest over the six. On a routed net, the wire
segments over each outline are summed. Without wires, the straight line from
the driver to each load is clipped to each outline and the longest counts,
and the report says so. Since every SRAM is 16.72 um wide, only runs along
the column can pass 40 um. Before the tree is built, the nets of the clock
ports and clock gates are left out.

Review finding BU-3 allows no run over 40 um unless a strong cell drives it.
A buffer or inverter of drive 12 or more is strong: at SS these drive at
least as hard as BUFx12f (about 0.55 ps/fF at the largest loads), and
INVx11 and smaller do not. The figure ``weak_macro_runs`` counts the long
runs with a weaker driver. The transition at each long run's slowest load is
shown at SS and marked above 80 ps, but it fails nothing here, since
sign-off's electrical check judges it.

8 Scan shift and capture
========================

``tests/scan/scan_chains.py`` traces every chain of the netlist backward
from its ``scan_out`` through SI and QN, across buffers and inverters, and
writes an include for the testbench with each chain's length and polarity
(the flop count plus the inverters, modulo 2), the clock gates, and the
flops behind each gate. A trace that does not end at the chain's own
``scan_in`` is noted, and the chain then fails in simulation.

The testbench ``tests/scan/scan_shift_tb.sv`` holds ``scan_en`` and
``scan_mode`` at 1 and the resets inactive, and runs each domain's clock at
100 MHz. Each chain gets a stream of 128 bits, one at each rising edge. The
first 64 bits are 0 except bit 8 + 3i for chain i, a walking 1 that pins down
the length and the order of the chains, and the last 64 alternate. After
rising edge k, the output of a chain of length n must show stream bit
k - n + 1, inverted when the chain inverts.

For review finding ER-4, the testbench then forces every clock gate's
functional enable low, sets ``scan_en`` to 0 and gives each domain one
capture edge. No flop behind a gate may change, and some flop on a free clock
must, which shows that the edge was there. The figures are
``scan_failed_chains`` and ``capture_gated_flops_changed``.

The netlist runs on the simulator without specify blocks, so every cell has
zero delay. The kit ships RVT cell models only, and the LVT and SLVT cells
get renamed copies of them in the build folder. The SRAMs use the project's
own models, and taps, fill and decap cells the kit's empty ones.

Spare flops (implementation plan, section 13) have their scan input and
clock pin tied until a change uses them. The trace counts them apart, as
flops off the chains, and the testbench leaves them out. A spare flop that a
change's mapping uses (section 15) is traced, shifted and captured like any
other scan flop, and fails the trace when it is on no chain. A spare flop
found on a chain but not in the mapping stops the trace with a ``FAIL`` line
naming it, because the chain would shift and pass with it.

``make scan-selftest`` writes two broken copies of the netlist, by
``tests/cases/broken_chain.py`` (the first chained flop's SI tied to 0) and
``tests/cases/gates_on_scan_mode.py`` (every gate's test enable on
``scan_mode``, the failing case of ER-4), and passes only when the first
fails in shift and the second in capture. It then splices an unused spare
flop into a chain by ``tests/cases/spliced_spare.py`` and simulates the copy
twice. With the splice in its mapping the run must pass with that chain one
flop longer, and without it the trace must fail.

9 Results of release 1.1
========================

Every check passes on the final database of run 17, the candidate layout of
release 1.1, and on its netlist, with the clock bar at 43 ps. The figures
are given below beside those of release 1.0 (run 16), whose checks passed at
the 45 ps bar. The insertion of release 1.0 is that of the present check run
on its final database, which fails the 43 ps bar (section 4).

============================================ ====================== ======================
Figure                                       Release 1.0 (run 16)   Run 17
============================================ ====================== ======================
trunk wire off M6 and M7 (um)                0.00                   0.00
trunk nets of clk, phy_clk, ring_clk         374, 60, 8             260, 31, 5
worst clock transition SS, TT, FF (ps)       44.9, 31.1, 30.3       35.9, 30.1, 28.9
worst data transition SS, TT, FF (ps)        69.9, 58.1, 55.0       71.3, 58.9, 56.0
clk insertion at SS, mean, latest (ps)       262.2, 313.5           205.3, 244.4
phy_clk insertion at SS, mean, latest (ps)   150.9, 180.5           115.8, 134.2
ring_clk insertion at SS, mean, latest (ps)  108.4, 123.4           82.0, 93.7
SLVT share of the cells                      6.4%                   6.5%
hold buffers, share of the cell area         7.34%                  1.87%
starting utilization                         53.0%                  53.5%
final utilization                            62.2%                  61.5%
clk skew SS, FF (ps)                         32.3, 20.0             25.7, 19.5
phy_clk skew SS, FF (ps)                     13.1, 12.4             5.8, 6.0
ring_clk skew SS, FF (ps)                    10.0, 6.3              4.6, 3.5
runs over 40 um across an SRAM, and weak     269, 0                 259, 0
scan flops on the 16 chains                  11,226                 11,362
failed chains                                0                      0
gated flops changed in capture               0                      0
free flops changed in capture                506                    494
============================================ ====================== ======================

Much of the fall in hold buffers comes from the scan chains, which are
stitched again after the clock trees so that neighbours on a chain share a
leaf clock net. The scan self-test of run 17 caught both planted faults. With
one link tied low, chain 0 fails in shift, and with the gates' test enable on
``scan_mode``, 5,191 flops behind gates held low change in capture.

10 First results
================

The checks were run on the placed database, before the clock tree and
routing, and on the first final database, with the results below.

==================== =============================================== ===============================================
Check                Placed database                                 Final database
==================== =============================================== ===============================================
Clock trunks         fail, no wires yet, and the SRAM clock pins     fail, 296 um of trunk wire off M6 and M7 (95%
                     still on the ``clk`` port net                   of the ``clk`` trunks on M6 and M7), SRAM pins
                                                                     each on a BUFx16f
Cell mix             pass, SLVT 8.2%, hold buffers 0%, starting      fail, hold buffers 9.2% of the cell area, SLVT
                     utilization 53.1%, final 58.6%                  8.4%, starting 53.1%, final 62.7%
Clock skew           fail, no clock tree yet                         pass, ``clk`` 41.5 ps at SS and 30.8 ps at FF
Macro spans          fail, 6 weak runs, the scan-enable tree         fail, 21 weak runs of 40.0 to 61.4 um, 20 on
                     (51.1 um on BUFx4) and five data nets of 40.6   BUFx2 to BUFx10 and one from an input port
                     to 44.0 um on BUFx3 to BUFx10
Scan shift, capture  pass, 16 chains of 528 to 690 flops (114 on     pass, the same chains, and 527 free flops
                     ``ring_clk``), 54 gates over 6,985 flops held   changed in capture
                     in capture while 528 free flops changed
==================== =============================================== ===============================================

On the final database, the hold buffers are mostly delay cells (HB1 to HB4)
that hold repair inserted. The trunk wire off M6 and M7 lies mainly on M5
(255 um of the ``clk`` trunks), in 24 nets.

The clock-trunk report on the final database of run 7 gives the figures
below. Extraction stops on the 150 connection faults of that layout, so the
transitions come from a SPEF extracted with the faults kept and given by
``CHECK_SPEF``. At SS the data pins match the layout flow's own electrical
report pin for pin. The trunks carry 836.0 um of wire off M6 and M7 (92.4% of
the ``clk`` trunks on M6 and M7, 100.0% of ``phy_clk``, 95.9% of
``ring_clk``), at most 52.1 um on one net. The report therefore fails at every
corner, on the trunk layers and on the data transitions.

======= ========== =========================================== ========= ==========================
Corner  Clock ps   Worst clock pin                             Data ps   Worst data pin
======= ========== =========================================== ========= ==========================
SS      43.6       ``clkbuf_0_u_rd_queue__2498_/A`` (trunk)    200.0     ``load_slew41919/A``
TT      31.1       ``u_passthru.stage_south[247]$_DFF_P_/CLK`` 158.6     ``load_slew41919/A``
                   (leaf)
FF      29.4       ``clkbuf_2_0_0_u_wdata__1106_/A`` (trunk)   153.9     ``pt_out_data[238]`` (port)
======= ========== =========================================== ========= ==========================

11 Hand-off and floorplan checks
================================

Three checks judge the hand-off views and the floorplan beside the layout
checks above. Each is seen to fail on planted faults by its self-test.

==================== ==================================== ====================================
Check                Judges                               Seen to fail on
==================== ==================================== ====================================
``handoff_views``    ports, pin edges and layers, corner  19 planted faults, one a view, in
                     and clocks of each Liberty view, its ``make handoff-check-selftest``,
                     port arcs against the sign-off's,    among them an SDC view that sources
                     SPEF nets, scan chains, SRAM black   the sign-off's helper again, a
                     boxes, the SDC views (derates,       spare list with one spare a site
                     commands as in the constraints, no   off its place, a spare flop spliced
                     file read, and every port delay      into a chain but not mapped, and an
                     with its clock and a flip-flop       unused spare marked as used; the
                     clock pin as reference) and the      same splice, mapped, must pass
                     list of spare cells (integration
                     notes, section 2.2)
``clock-report``     the clock-trunk check at SS, TT and  a trial route with 2,805 um of trunk
                     FF, written as the hand-off report   wire off M6 and M7, and the placed
                     ``clock_trunks.rpt`` with the clock  database, which writes no tables
                     insertion at SS, whose last line
                     says whether every trunk is on M6
                     and M7
``check_floorplan``  channel tracks: the free M3 tracks   channels one M3 pitch narrower, one
                     of each channel, after those that    more via column, a floorplan
                     the supply vias take, against its    without its via definitions, and a
                     534 facing pins (plan, section 6.3), chained flop named as a spare, in
                     and the chains, with the spare       ``make check-floorplan-selftest``
                     flops off them
==================== ==================================== ====================================

The Liberty views carry no derates, so their port arcs may lie below the
sign-off's, by the derates alone. The arc check therefore fails a view arc
that exceeds the sign-off's by more than 5 ps, or a median arc under 80% of
the sign-off's, which a view of the other corner (40% or more apart) breaks.

12 Checks of release 1.2
========================

The ECO of release 1.2 (level ``dlrx-eco1``) was judged by the same own checks
on its final database (``make eco1-own-checks``, files in
``build/checks/dlrx-eco1``) and by the hand-off view checks on its views
(``make eco1-handoff-check``). The checks below were added for the ECO
itself. All of them run at the release commit df4afef, where the level is
built (release notes, section 6.5).

Main no longer carries the level. ``eco1-sources``, ``eco1-cones-selftest``,
the start-cell check of the ECO stage and ``eco1-lef-check`` were retired
with it. ``layout-changes`` and its self-test remain. The report now compares
``START_DEF`` (by default the build's final layout) with the later layout that
``CHANGES_FINAL_DEF`` names, and stops when that variable is not given. The
self-test needs no second layout, because it plants its cases in copies of
``START_DEF``.

The table below lists the checks as they stood at df4afef.

======================== ==================================== ====================================
Check                    Judges                               Seen to fail on
======================== ==================================== ====================================
``eco1-sources``         every hunk of each patch applies     a patch with one changed context
                         exactly to its release 1.1 file      line (run by hand on a scratch copy)
``eco1-cones-selftest``  the comparison of two syntheses:     release 1.1's netlist against itself
                         the changed and added registers,     must change nothing; a netlist cut
                         and no changed output port           off inside a statement and one with
                                                              the driver of ``frm_proto_err``
                                                              changed must be refused
start cells in the ECO   no start cell moved or changed its   attempt 2 of run 19, where repair
stage                    master, after legalization and each  had shifted a scan-enable buffer by
                         repair round (FLW-113)               two sites
``eco1-lef-check``       the LEF of the ECO equals release    a copy with one pin on another
                         1.1's byte for byte                  layer
``layout-changes``       cells added, removed, resized and    ``make layout-changes-selftest``: a
                         moved, nets rerouted, wire by layer  copy with one cell of each kind of
                         and the sites whose occupant         change and one net rerouted, a fill
                         changed, between two DEFs            swap, and six damaged copies
======================== ==================================== ====================================

13 Spare cells
==============

The spare check (``checks/spares.py``) reads the DEF written beside the
checked database, the planned list that the placement stage writes when it
inserts the spares (``spares.tsv``), the LEF views and the route stage's
congestion report. It holds the layout to the list as below, and a check
that cannot read the list, the DEF or the report fails.

==================================== ==================================================
Item                                 Miss
==================================== ==================================================
presence                             a planned spare or tie is not in the DEF, or an
                                     instance with the spare prefix is not planned
master and place                     another master, place or orientation than
                                     planned, or a status other than fixed
tied inputs                          an input of a spare is not on the net of its
                                     planned tie, or the planned inputs are not all
                                     the inputs of the master
open outputs                         an output of a spare has a load, or a tie drives
                                     a pin that is no planned input of it
scan                                 a spare flop's SI is off its tie or its QN has a
                                     load, which would put it on a chain
keep-out areas                       a spare overlaps a pass-through region or a
                                     congested gcell of the route stage's report
==================================== ==================================================

It prints the spares by master and by region, and the figures
``spare_cells``, ``spare_flops`` and ``spare_ties``. With ``--handoff`` it
also writes the hand-off list of spares, and only when it passes.

``make spares-selftest`` writes three faulty copies of the DEF by
``tests/cases/spare_cases.py`` and must see each fail with its own message,
and the check must stop on a missing list. On the final DEF of run 21 the
four cases gave the lines below, and the DEF itself passed.

::

  MISS spare_regs_sdfh_0 is missing from the DEF
  MISS spare_regs_nand2_0 input A is not tied to spare_regs_tiehi_0 (unconnected)
  FAIL cannot read build/checks/final/spare_cases/cut_off.def: no END COMPONENTS
  FAIL cannot read the planned list: [Errno 2] No such file or directory: ...

The cases of a change's mapping follow in section 15.

On run 21 the check passed with 290 spares (28 flops) and 33 ties. The route
stage's report listed 5 congested gcells, all at x = 89.5 to 90.1 um in the
pass-through strips below and above W1, and the nearest spare stood 9.6 um
from one of them.

14 Checks of release 1.3
========================

Release 1.3 adds the checks below to the release target, besides the spare
check of section 13.

======================== ==================================== ====================================
Check                    Judges                               Seen to fail on
======================== ==================================== ====================================
``lef-check``            the hand-off LEF's outline and every ``make lef-check-selftest``: a copy
                         pin shape (layer, rectangle) equal   of the LEF with its first M5 pin on
                         the table that the floorplan places  M4
                         the pins from, which
                         ``flow/lef_pins.py`` wrote from
                         release 1.2's LEF (run 20)
======================== ==================================== ====================================

Two rules of the layout stages were added after sign-off runs failed, and
are judged by the sign-off command and the own checks, not by a check of
their own:

- The scan stages end no chain on a synchronizer's first stage, which they
  now find through up to 64 gates of its data input. Run 30 ended chain 15
  on ``u_ring.u_core_ready_sync.sync_stage[0]``, behind the scan bypass of
  the core reset synchronizer, and the sign-off's crossings check failed on
  it; run 31 passed it.
- The last stage routes again the pass-through runs that
  ``flow/run_coupling.py`` finds with other wire on both neighbouring tracks
  over more than 40 um, and sizes up the tree buffer of a clock net that
  reads over 41 ps at a sink. Both are judged by the sign-off's electrical
  check and the own clock-trunk check at SS (runs/run_release_1_3.rst).

15 Changes made on spares
=========================

A metal-only ECO wires spare cells of the start layout into the design and
moves pins of existing cells onto new nets. Its spare mapping
(``eco/LEVEL/spare_map.tsv``) gives one row for each pin whose connection the
change sets, in five tab-separated columns: ``edit``, ``instance``, ``pin``,
``net`` and ``was``. Lines that start with ``#`` are comments, and the first
other line is that header. Names are the database's, without the DEF's
escapes. A spare is used when a row names it, and every input of a used spare
must have a ``join`` or ``keep`` row. The four edits are listed below.

========= ==================================== ======================= =================
Edit      Pin                                  ``net``                 ``was``
========= ==================================== ======================= =================
join      input of a used spare                the net it joins        its tie net
drive     output of a used spare               the new net it drives   ``-``
keep      input of a used spare left unused    its tie net             its tie net
move      input of an existing cell            the net it moves to     the net it left
========= ==================================== ======================= =================

With ``SPARE_MAP=``, ``make own-checks`` gives the mapping to the spare check
(``--map``) and to the scan simulation, ``make handoff-check`` to the hand-off
check (``--spare-map``), and the hand-off list gets a sixth column, ``used``
or ``-``. The planned list and congestion report stay those of the start
layout (``SPARE_LIST=`` and ``SPARE_CONGESTION=`` when the ECO is built in
another folder).

The spare check reads the mapping before the DEF and stops on a line it
cannot read, on an edit of another kind, on a pin that the master lacks, on
a spare that is not planned, on a ``was`` that is not the spare's tie net,
and on a used spare with an input that has no row. On the DEF it then
judges each row as below, and holds every unused spare to section 13 with
``unused spare changed:`` before its message.

========================================== ==================================================
Fault                                      Message
========================================== ==================================================
joined input still on its tie              ``used input I/P is still on its tie net``
kept input off its tie                     ``left-over input I/P of a used spare is off its
                                           tie net``
moved pin still on its old net             ``I/P is still on net``
pin on any other net, or unconnected       ``I/P is ... mapped to``
used spare's output loaded without a row   ``I output P drives ..., but the mapping gives it
                                           no net``
unused spare moved, resized or rewired     ``unused spare changed:`` and the message of
                                           section 13
========================================== ==================================================

``make spares-selftest`` runs the cases of section 13 and, with the
mapping, four more by ``tests/cases/spare_cases.py --map``: a joined input
put back on its tie (``still_tied``), a kept input taken off its tie
(``keep_untied``, by a copy of the mapping that keeps a joined input when it
has no ``keep`` row), the output of an unused gate put on a net of the change
(``unused_changed``), and a mapping with a row of four fields (``bad_map``).
The cases of section 13 then go to unused spares. Without ``SPARE_MAP`` the
mapped cases run on a stand-in of the change: ``tests/cases/spliced_spare.py``
writes the mapping that splices the first unused spare flop between two
neighbouring flops of a chain, and ``tests/cases/eco_layout.py`` applies it
to copies of the DEF and netlist, for connectivity only.

On release 1.3's final layout the stand-in spliced ``spare_crc_sdfh_0``
between ``u_flit_asm.s1_seq[6]$_DFFE_PP_`` and ``u_flit_asm.s1_seq[7]$_DFFE_PP_``
on chain 0. The cases gave the lines below, and the stand-in passed.

::

  MISS used input spare_crc_sdfh_0/CLK is still on its tie net spare_crc_low_3, mapped to clknet_leaf_40_clk
  MISS left-over input spare_crc_sdfh_0/D of a used spare is off its tie net spare_crc_low_3 (unconnected)
  MISS unused spare changed: spare_regs_nand2_0 output Y is not open: it drives ...
  FAIL .../spare_cases/mapped/bad_map.tsv:3: not 5 tab-separated fields: ...

The scan simulation of the stand-in passed with chain 0 at 766 flops (765 in
release 1.3), and its polarity turned, as each SDFH stage inverts. Without
the mapping the trace stopped with
``FAIL chain 0 runs through the spare flop spare_crc_sdfh_0, which no mapping
uses``. The hand-off check's self-test caught its 19 planted faults on
release 1.3's views, and the mapped splice passed ``netlist_scan`` with 11,367
scan flops.

The first mapping of ``dlrx-eco2`` (143 rows, 42 spares of which 4 flops,
and 10 moved pins) was also applied to copies of release 1.3's DEF and
netlist, for connectivity only. On that stand-in the spare check passed, the
scan simulation passed with chain 4 at 769 flops (765 before), and the
hand-off check's ``netlist_scan`` and ``spares`` passed with the list's 42
used marks. Every self-test above also passed with the mapping given.

On the change's own routed layout (run 35, mapping of 152 rows and 46
spares) the spare check passed with the mapping, the scan simulation passed
with 11,370 of 11,370 scan flops on the chains, chain 4 at 769 flops and
still inverting, and the hand-off check passed 19 of 19 with 46 used marks in
the list.


16 Mask set of a metal-only ECO
===============================

The ECO ``dlrx-eco2`` changes wires and vias only, and keeps every cell,
fill included, at its place. Its mask set is the set of GDS layers whose
merged shapes differ between release 1.3's GDS and the ECO's GDS.
``flow/mask_set.py`` XORs the merged polygons of every layer and datatype
found in either file, and gives each its XOR area, its XOR polygon count and
the number of texts found in one file only. A layer is named from the kit's
KLayout technology (its DEF layer map first, then its layer properties) and
falls into one of the groups below.

========== ============================================ ==========================
Group      Layers                                       Rule
========== ============================================ ==========================
below M1   well, fin, P_SUB, GATE, Dummy, GCut,         must not change
           Active, Nselect, Pselect, LIG, LISD, V0,
           SDT, SLVT, LVT and the SRAM markers
outline    BOUNDARY, DIEAREA, COMP, and the DEF's       must not change
           regions
M1         M1 drawing (19/0)                            may change at the via
                                                        enclosures of mapped pins
M1 cell    M1 pin, label, net and blockage datatypes    must not change
mask set   V1 to M7 and V7, every datatype              may change, and is listed
M8 to M9   M8, V8, M9 and V9                            must not change
========== ============================================ ==========================

The DEF reader gives the DEF's regions a layer number that the kit does not
name (31/0 in release 1.3's GDS). A layer without a kit name is taken as the
regions only when it holds exactly the region rectangles of the ECO's DEF in
both files. Any other layer that the kit does not name, or whose name falls
in no group, stops the report.

16.1 M1 at the mapped pins
--------------------------

Signals are routed from M2 up, but every cell pin is on M1. The M1 enclosure
of VIA12 is 18 by 22 nm over an 18 nm cut, so it stands 2 nm out of a pin
segment 18 nm tall, and M1 changes where a via is added to a pin or taken
off it. The pins that may gain or lose a via are those of the ``join``,
``drive`` and ``move`` rows of the spare mapping. A ``keep`` pin stays on its
tie and is not one of them.

Each mapped pin is placed from the ECO's DEF and the cell LEF, and the
mapped instance must stand in the ECO's GDS under its own name with its
master and exactly that transformation. An M1 XOR polygon passes when it
lies inside the enclosure of a V1 cut that overlaps a mapped pin in either
file (a via added or removed), and inside that pin grown by the enclosure's
overhang (0 nm across and 2 nm along the cut, read from VIA12 in the
technology LEF). Any other M1 change fails, and the report gives the box
around the polygons that did not pass.

The rule cannot tell apart:

- which net a via at a mapped pin connects, because a GDS has no nets (this
  is left to LVS and the equivalence check);
- an M1 change that stays inside the enclosure of such a via, for example a
  via moved along the same pin segment;
- an enclosure that lies wholly on the pin's own M1 (on a vertical segment,
  away from its ends), which leaves no M1 XOR at all, so the via shows on
  V1 only.

16.2 Running and self-test
--------------------------

``make mask-set ECO_GDS=... ECO_DEF=...`` compares ``START_GDS`` (by default
release 1.3's final GDS) with the ECO's GDS, using ``SPARE_MAP`` (by
default ``eco/ring-reply/spare_map.tsv``), and writes
``build/mask_set/mask_set.rpt``. Every layer is compared in deep mode, with
four worker processes of one thread each. The report ends in a ``PASS``
line, or in one ``FAIL`` line for each broken rule and exit status 1. A
missing or unreadable file or mapping, a missing top cell, a mapped instance
that is not at its DEF place in the GDS, and a layer that cannot be
classified each stop the report with a ``FAIL`` line.

``make mask-set-selftest`` plants the cases below in copies of
``START_GDS`` by ``tests/cases/mask_set_cases.py``, which also writes a
mapping of its own (a spare flop and an AOI21 of the ``regs`` pool and one
moved flop input, with ``keep`` rows on the AOI21's A2 and B). Each case
must give its exit status and its line.

The table below gives each case and the line that the report gave for it on
release 1.3's GDS, at commit b02f9ac.

================= =========================================== ====== ==========================================
Case              Planted                                     Status Line
================= =========================================== ====== ==========================================
``self``          nothing (the start GDS itself)              0      ``PASS no layer changed``
``via_mapped``    a VIA12 on ``spare_regs_sdfh_0`` CLK, a     0      ``PASS mask set: M1 V1 M2``
                  ``join`` pin
``m5_changed``    one M5 wire 0.1 um longer                   0      ``PASS mask set: M5``
``cell_moved``    ``_3576_`` (NAND2x1) one site (54 nm) to    1      13 layers below M1, BOUNDARY, M1 and the
                  the right                                          M1 pin texts changed
``m1_added``      an 18 by 22 nm M1 rectangle in a fill cell  1      ``M1 changed off the via enclosures of
                                                                     mapped pins``
``via_unmapped``  a VIA12 on ``spare_regs_aoi21_0`` B, a      1      the same, for 36 nm2 of M1
                  ``keep`` pin
``m8_changed``    one M8 shape 0.1 um longer                  1      ``80/0 M8 changed, M8 and M9 must not``
``unknown_layer`` a 0.1 um square on 63/0                     1      ``layer 63/0 cannot be classified``
``other_top``     the top cell renamed ``dlrx_copy``          1      ``no top cell dlrx``
``truncated``     the first megabyte of the GDS               1      ``cannot read``, unexpected end of file
``missing``       no file                                     1      ``cannot read``, no such file
``bad_map``       a mapping row with the edit ``swap``        1      ``unknown edit swap``
================= =========================================== ====== ==========================================

A report that reaches the XOR took 62 s for the start against itself on a
quiet machine, and 67 to 107 s per case on a shared one. The self-test took
12 minutes, of which the case builder took about one. The largest process
holds about 750 MB.

On the change's own GDS (run 35) against release 1.3's, the report passed
in 208 s on a shared machine with the mask set V1, M2 to M7 and V2 to V6.
Every layer below M1, M1 and its pin layer, V7, M8 and M9 read no change,
so no VIA12 enclosure stood out of its pin.

17 Checks of release 1.5
========================

Release 1.5 makes the ring reply change on release 1.3's layout, and
``dlrx-eco2`` makes its own change on the result, so each level's layout is
now a change made on spares. The checks of sections 15 and 16 run at both
levels, each against its own start:

============= ======================================== ==========================================
Level         Spare mapping (``SPARE_MAP``)            Mask set and change report against
============= ======================================== ==========================================
``dlrx``      ``eco/ring-reply/spare_map.tsv``         release 1.3 (``make ring-mask-set``,
                                                       ``make ring-changes``)
``dlrx-eco2`` both mappings under one header           ``dlrx`` (``make eco2-mask-set``,
              (``build/dlrx-eco2/spare_maps.tsv``)     ``make eco2-changes``)
============= ======================================== ==========================================

At ``dlrx`` the spare check's self-test now runs with the mapping given, so
the cases of section 13 go to unused spares and the mapped cases of section
15 to the ring reply change's rows (``still_tied`` on the XNOR2's A,
``keep_untied`` on its B). The change report counts a net as a clock net when
it reaches a CLK pin, so the tie nets of the spare flops, which hold their
CLK pins low, read as clock nets. ``spare_regs_low_0`` is one of them.
