# bp_partition timing ECO settings (make partition-eco)

# The margins cover how much better the flow's extraction reads the
# endpoints that sign-off finds worst (scripts/extraction_gap.py, 100
# endpoints, on the layouts of flow 1b8aa1b): up to 0.125 ns in setup at the
# slow corner and 0.074 ns in hold at the fast one.
PARTITION_ECO_SETUP_MARGIN = 0.13
PARTITION_ECO_HOLD_MARGIN = 0.08
# The scan links keep the margin that they got after the tree.
PARTITION_ECO_SCAN_HOLD_MARGIN = 0.05

# The rows are filled again after the repair, as the flow's fill step does.
PARTITION_FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# The SRAM clock tap and its delay chain stay as built.
PARTITION_ECO_KEEP_CELLS = sram_tap_* register_delay*
