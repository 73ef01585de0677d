# SPARE CELLS
# Each master's count is dealt evenly over the regions of a grid of columns by
# rows over the core. A region that rows cover too little, over a macro, a
# partition or the keep-out, takes none, and its share goes to the others. The
# tie cells of each region come on top of the table.
set spare_levels {band trestle}
set spare_grid {
  band    {8 6}
  trestle {16 7}
}

# master                   band  trestle
set spare_table {
  INVx1_ASAP7_75t_L         240     192
  NAND2x1_ASAP7_75t_L       240     192
  NOR2x1_ASAP7_75t_L        240     192
  AO21x1_ASAP7_75t_L        144      96
  OA21x2_ASAP7_75t_L         96      72
  AO22x1_ASAP7_75t_L         96      72
  OA22x2_ASAP7_75t_L         48      36
  XOR2x2_ASAP7_75t_L         48      36
  SDFHx1_ASAP7_75t_L         96      72
}

# Widest row of a region's group of spares, in um
set spare_group_width 4.0

# Least share of a region that rows must cover for it to take spares
set spare_row_share 0.25
