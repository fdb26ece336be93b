# Rows around the macros

cut_rows -halo_width_x $::env(TOP_MACRO_ROW_HALO_UM) -halo_width_y $::env(TOP_MACRO_ROW_HALO_UM)
