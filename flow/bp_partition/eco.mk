# bp_partition timing ECO settings (make partition-eco)

# Sign-off extracts the slow corner with the maximum and the fast corner with
# the minimum wire values, about 11% either side of the flow's nominal rules.
# On the repaired layout the flow's extracted slack read 0.115 ns better in
# setup and 0.011 ns better in hold than sign-off's (+0.430 and +0.107 ns
# against +0.315 and +0.096 ns), so the ECO repairs on the flow's extraction
# to these margins.
PARTITION_ECO_SETUP_MARGIN = 0.35
PARTITION_ECO_HOLD_MARGIN = 0.05
# The scan links keep the margin that they got after the tree.
PARTITION_ECO_SCAN_HOLD_MARGIN = 0.05

# The rows are filled again after the repair, as the flow's fill step does.
PARTITION_FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# The SRAM clock tap and its delay chain stay as built.
PARTITION_ECO_KEEP_CELLS = sram_tap_* register_delay*
