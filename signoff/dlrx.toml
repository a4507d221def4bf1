# ---------------------------------------------------------------------------
# dlrx.toml  sign-off configuration of the dlrx block
# ---------------------------------------------------------------------------
include = "signoff/dlrx.limits.toml"
design  = "design.json"

[files]
synth = "build/dlrx/ring_reply/synth/dlrx_synth.v"
def   = "build/dlrx/ring_reply/final/final.def"
gds   = "build/dlrx/ring_reply/final/final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/dlrx_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dlrx_shift.sdc"]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the layout swaps flops for scan flops after the floorplan and stitches the chains by location; the RTL ties the scan outputs low"

[[macro]]
name  = "fakeram_256x64"
model = ["model/macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["model/macros/fakeram_256x128.sv"]

# Feed points of the chip's 40 um grid, standing for its supply bumps, each
# on the M9 strap of its rail nearest to the bump. The drop at other
# alignments of that grid is judged with copies of this file whose points
# are moved (make feed-offset).
[power]
sources.VDD = [["M9", 17.080, 13.190], ["M9", 53.080, 13.190], ["M9", 95.080, 13.190], ["M9", 137.080, 13.190], ["M9", 173.080, 13.190],
               ["M9", 215.080, 13.190], ["M9", 17.080, 53.190], ["M9", 53.080, 53.190], ["M9", 95.080, 53.190], ["M9", 137.080, 53.190],
               ["M9", 173.080, 53.190], ["M9", 215.080, 53.190], ["M9", 17.080, 93.190], ["M9", 53.080, 93.190], ["M9", 95.080, 93.190],
               ["M9", 137.080, 93.190], ["M9", 173.080, 93.190], ["M9", 215.080, 93.190]]
sources.VSS = [["M9", 26.080, 13.190], ["M9", 68.080, 13.190], ["M9", 104.080, 13.190], ["M9", 146.080, 13.190], ["M9", 188.080, 13.190],
               ["M9", 26.080, 53.190], ["M9", 68.080, 53.190], ["M9", 104.080, 53.190], ["M9", 146.080, 53.190], ["M9", 188.080, 53.190],
               ["M9", 26.080, 93.190], ["M9", 68.080, 93.190], ["M9", 104.080, 93.190], ["M9", 146.080, 93.190], ["M9", 188.080, 93.190]]
# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from   = ["u_phy_fifo.write_gray", "u_phy_fifo.read_gray"]
reason = "Gray pointers of the PHY FIFO; one bit changes per word, and each pointer passes a two-stage synchronizer into the other side's clock (u_write_gray_sync, u_read_gray_sync)"

[[crossing]]
scheme = "synchroniser"
from   = ["u_phy_fifo.write_hold"]
reason = "level that holds the read side while the PHY side is in reset; two stages into clk (u_write_hold_sync)"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.request", "u_ring.acknowledge", "u_ring.busy"]
reason = "levels of the ring access handshake; each changes only after the other side has seen the last change, and passes two stages (u_request_sync, u_busy_sync into clk, u_acknowledge_sync into ring_clk)"

[[crossing]]
scheme = "reset"
from   = ["u_rst_sync_core.reset_stage[1]"]
reason = "synchronized core reset, read as a level by the ring node through two stages (u_core_ready_sync)"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_rst_sync_core.reset_stage"]
reason = "core reset port into its reset synchronizer, asserted at once and released at the second clk edge"

[[crossing]]
scheme = "reset"
from   = ["phy_rst_n"]
to     = ["u_rst_sync_phy.reset_stage"]
reason = "PHY reset port into its reset synchronizer, asserted at once and released at the second phy_clk edge"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_rst_sync_ring.reset_stage"]
reason = "ring reset port into its reset synchronizer, asserted at once and released at the second ring_clk edge"

[[crossing]]
scheme = "qualified"
from   = ["u_phy_fifo.g_entry[*].entry"]
to     = ["u_phy_fifo.word_data"]
reason = "FIFO words, written on phy_clk and read only once the synchronized Gray write pointer shows them; the word register's clock gate is enabled by pop, which follows from u_write_gray_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.held_data", "u_ring.held_write", "u_ring.held_address"]
reason = "request fields, held on ring_clk from the take until a ring cycle after the request drops, a ring reset included; the core side takes them only on access_valid, which needs the output of u_request_sync, and that output drops within two clk cycles of the request"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.reply_data", "u_ring.reply_status"]
to     = ["u_ring.ring_out_data"]
reason = "reply, written on clk only before the acknowledge rises; the acknowledge then stays up, through a core reset too, until u_request_sync shows the request dropped, and the ring side takes the reply only on complete, which follows from u_acknowledge_sync"

# Reset assertion into the logic of each domain
[[crossing]]
scheme = "other"
from   = ["rst_n", "ring_rst_n"]
reason = "each reset synchronizer asserts at once through its flops' clear, and its domain takes the output as a synchronous reset; a capture that the assertion upsets is overwritten at the next edge, which is still in reset, release is synchronous, and the constraints bound the assertion path by set_max_delay"

# Metal-only ring reply change on release 1.3's final layout
[frozen]
start  = "build/dlrx/final/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "base_layers"]
reason = "the ring reply is mended by a metal-only change on release 1.3's routed layout, which the layout stages rebuild from release 1.3's ring node; only the wires and vias of the changed nets differ"

# Goals of the change: no cell added, removed, moved or resized, and no net
# rerouted beyond the 9 that the mapping changes
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 9
