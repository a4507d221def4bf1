# Gianfar-DLRX limits of the metal-only change on release 1.3
include = "signoff/dlrx.limits.toml"

# Metal only: the same cells in the same places, fill included, and the
# block's ports, pins and outline unchanged
[frozen]
keep = ["ports", "pins", "pin_order", "outline", "base_layers"]
