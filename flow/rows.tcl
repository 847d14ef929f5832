# Rows stop at the keep-out around each SRAM, so that no rail is left in the
# gaps between macros where no TopMetal1 strap reaches it.
cut_rows -halo_width_x 30.0 -halo_width_y 30.0
