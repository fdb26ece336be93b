# Wire parasitics for estimates

# laypnr's estimates follow set_wire_rc and set_layer_rc alone unless it is
# given the extraction rules. With them, the clock tap is tuned and hold is
# repaired on delays that match the routed, extracted layout.
source $::env(PLATFORM_DIR)/setRC.tcl
set_extraction_rules_file -flow $::env(RCX_RULES)
