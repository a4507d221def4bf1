# ---------------------------------------------------------------------------
# dlrx.toml  sign-off configuration of the dlrx block
# ---------------------------------------------------------------------------
include = "signoff/dlrx.limits.toml"
design  = "design.json"

[files]
synth = "build/dlrx/synth/dlrx_synth.v"
def   = "build/dlrx/layout/final.def"
gds   = "build/dlrx/layout/final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/dlrx_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dlrx_shift.sdc"]

[[macro]]
name  = "fakeram_256x64"
model = ["model/macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["model/macros/fakeram_256x128.sv"]
