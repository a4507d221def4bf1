==========================================
Recorded sign-off of run 12
==========================================

Run 12 was signed off whole a second time, with ``--record``, after the
testbench change of commit 3c92cea. The sign-off command gave
``SIGNOFF PASS dlrx: 28 passed``, and its figures are in runs/signoff.csv.
The main lines are in runs/signoff_final.txt.

The first whole run of the same layout had failed ``gatesim`` on
``test=xcheck`` for both netlists from every start. Port traces of the RTL
and the netlist matched up to 7,432 ns. There the netlist held
``frm_link_restart`` high, because its PHY FIFO stayed in reset. A NAND of
``phy_rst_n`` and ``scan_mode`` is the one gate in the netlist fed only by
ports, and the compiled zero-delay model evaluated it only at start-up, so
``scan_mode`` at 1 kept the FIFO's write hold asserted for good. Equivalence
of the netlist with the RTL held throughout. The testbench now drives
``scan_mode`` on a ``clk`` edge, which keeps the same stimulus (the mode
still changes while ``rst_n`` is low) and makes the model re-evaluate that
gate at every edge.

The table below compares the two runs of the same layout.

=============================== =================== ===================
Check                           First run           Recorded run
=============================== =================== ===================
gatesim                         xcheck fails, 2 of  24 of 24
                                24 items
ir                              failed on stale     VDD 1.72%, VSS 2.03%
                                pending rows only
record                          no row              15 figures written
verdict                         SIGNOFF FAIL        SIGNOFF PASS
=============================== =================== ===================

Two of the project's own checks still miss on this database, so the block is
not signed off. The clock-trunk report finds 67.5 um of trunk wire below M6
outside pin access, 0.6% of the trunk wire, all in the gated subtrees of
``u_rd_queue`` in the south-east corner, where the trunk layers are crowded
and the router left the per-net layer rule. The check of runs over a macro
finds two read-data nets of ``u_wdata.u_sram_2`` (``_124_`` 46.4 um and
``_119_`` 43.2 um) that the router took over the macro from the SRAM pins.
Their transitions are 18 ps, far inside 80 ps, but the rule allows 40 um
without a strong driver. The next step for both is an ECO on the routed
database: a BUFx12f at each of the two SRAM pins, and the queue's gated
trunk buffers spread so that their nets find M6 and M7. Neither was tried.
