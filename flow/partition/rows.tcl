# Rows end a halo short of every macro, so no cell, buffer included, can enter
# the keep-out that the macros' pins and power straps need.
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)
