# PLACEMENT
set place_repair_setup 1

# CLOCK TREE
# The first tree hung four leaves beside the level-0 macros from its third
# level. Their registers, among them the counters in the fan-out of
# pred_ready, came 29 to 38 ps before the registers' mean at SS by the
# estimate and up to 31.3 ps by sign-off's extraction, over the 30 ps
# allowed to port registers. Such leaves now get a delay buffer.
set cts_early_leaf_ps 20
