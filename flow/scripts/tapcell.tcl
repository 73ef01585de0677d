source [file dirname [info script]]/open.tcl
open_stage 2_3_pins 0

# ROWS AND TAPS
# Rows stop a halo short of each macro, which leaves its pin edge free for access.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell

save_stage 2_4_taps
