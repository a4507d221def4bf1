# ---------------------------------------------------------------------------
# dlrx.toml  sign-off configuration of the dlrx block
# ---------------------------------------------------------------------------
include = "signoff/dlrx.limits.toml"
design  = "design.json"

[files]
synth = "build/dlrx/synth/dlrx_synth.v"
def   = "build/dlrx/final/final.def"
gds   = "build/dlrx/final/final.gds"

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
