# Put the address registers on the core reset, as the geometry table's reset block does
/sram_addr\[[0-9]\]\$_DFFE_PP_/s/\.RESET_B([a-z_]*)/.RESET_B(core_rst_n)/
