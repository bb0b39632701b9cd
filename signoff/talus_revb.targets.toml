# ----------------------------------------------------------------------
# talus_revb.targets.toml   Rev B targets, ahead of the rev A limits
# ----------------------------------------------------------------------

# Port budgets of rev B in functional mode. The configuration includes the
# rev A limits after this file, so these entries match first. Miss request
# and refill keep their 590 ps from the rev A limits.
[[timing.port]]
name      = ["bundle_*"]
modes     = ["func"]
input_ns  = [0.0, 0.590]
output_ns = [0.0, 0.590]

[[timing.port]]
name     = ["redirect_*"]
modes    = ["func"]
input_ns = [0.0, 0.640]

# At most 4% of rev A's instances may be added or moved. Rev A's final
# database of run 26 holds 64,381 placed cells without fill, decap and taps
# (37 of them tie cells) and 24 macros, 64,405 instances, counted from the
# instance list of the sign-off's placement survey of that database; 4% of
# that is 2,576.
[[goal]]
figure = "eco_cells"
value  = "cells_added + cells_moved"
max    = 2576
