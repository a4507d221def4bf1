# Gianfar-DLRX limits of the first functional ECO: those of the block
include = "signoff/dlrx.limits.toml"
