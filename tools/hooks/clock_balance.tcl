# ---------------------------------------------------------------------------
# clock_balance.tcl  laypnr's rebalance of the standing clock trees
# ---------------------------------------------------------------------------
# Rounds are judged by skew alone and kept clock by clock, so a tree that
# the round does not improve stays as it was.
repair_clock_tree -no_timing -max_skew $::env(CTS_MAX_SKEW) -max_slew $::env(CTS_MAX_SLEW)
