# nokomis_fbp timing ECO settings (make top-eco)

# The same margins as the partition's ECO: sign-off extracts the slow corner
# with the maximum and the fast corner with the minimum wire values, about
# 11% either side of the flow's nominal rules.
TOP_ECO_SETUP_MARGIN = 0.35
TOP_ECO_HOLD_MARGIN = 0.1
TOP_ECO_SCAN_HOLD_MARGIN = 0.05

# The clock trunk, its branches and the balance delays stay as built.
TOP_ECO_KEEP_CELLS = clock_*

TOP_FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
