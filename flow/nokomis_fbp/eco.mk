# nokomis_fbp timing ECO settings (make top-eco)

# The margins cover how much better the flow's extraction reads the
# endpoints that sign-off finds worst (scripts/extraction_gap.py, 100
# endpoints, on the layouts of flow 1b8aa1b): up to 0.291 ns in setup at the
# slow corner and 0.085 ns in hold at the fast one.
TOP_ECO_SETUP_MARGIN = 0.30
TOP_ECO_HOLD_MARGIN = 0.09
TOP_ECO_SCAN_HOLD_MARGIN = 0.05

# The top's share of each partition port budget keeps a margin for the same
# gap, measured at the partition's input pins alone (budget views, layouts
# of release 1.1, 100 endpoints): up to 0.340 ns in setup at the slow corner
# and 0.087 ns in hold at the fast one. The ECO's margins above cover all but
# 0.05 ns of it, which the budget views take in.
TOP_BUDGET_SETUP_MARGIN = 0.35
TOP_BUDGET_HOLD_MARGIN = 0.09

# The clock trunk, its branches and the balance delays stay as built.
TOP_ECO_KEEP_CELLS = clock_*

TOP_FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
