===========================================
ECO for the own checks (run 13)
===========================================

Run 12 passed the sign-off command, but two of the project's own checks
missed on it. The clock-trunk report found 67.5 um of trunk wire below M6
outside pin access, on 31 nets in the gated subtrees of ``u_rd_queue`` in
the south-east corner. The check of runs over a macro found two read-data
nets of ``u_wdata.u_sram_2`` that the router took 43.2 and 46.4 um over the
macro from the SRAM pins:

::

  u_wdata.u_sram_2._124_   46.4 um over fakeram_256x128, 18.5 ps   MISS
  u_wdata.u_sram_2._119_   43.2 um over fakeram_256x128, 18.3 ps   MISS

The routing stage judges runs over the macros on global routes, which these
two nets had kept under the limit. The ECO stage now measures the routed
wires. Every net whose run over one SRAM exceeds 36 um and whose driver is
weaker than 12 gets a BUFx12f placed 1.5 um outside the SRAM edge nearest the
pin, or has its weaker buffer sized up. Three nets were found: the two above
got a buffer each, and one BUFx6f on a 39.1 um run became a BUFx12f.

Re-routing the stray trunk nets once under the layer rule left 29.6 um below
M6. The ECO therefore re-queries them after each detailed route, takes the
doubled-spacing rule off those nets only, and routes them again with the
M6 to M7 rule, for up to four rounds. The stray nets went from 28 to 23, 1
and 0. The 29 nets that lost the doubled spacing are all in the
``u_rd_queue`` corner; skew, the trunk transition and routing still pass, so
the spacing rule, which no target asks for, was given up there.

The table below compares run 12 with the ECO result.

=================================== ================ ================
Figure                              Run 12           Run 13 (ECO)
=================================== ================ ================
trunk wire below M6                 67.5 um          0.0 um
weak runs over an SRAM              2                0
clock trunk transition at SS        44.8 ps          44.8 ps
clk skew at SS, FF                  34.1, 23.2 ps    34.1, 23.2 ps
setup, hold (sign-off)              +15.05, +1.49 ps +15.05, +1.49 ps
wire length                         357,530 um       357,430 um
=================================== ================ ================

All own checks pass on the ECO result (``make own-checks``), and the
whole sign-off was run on it again (runs/signoff_final.txt).
