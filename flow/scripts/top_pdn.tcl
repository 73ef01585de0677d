# CORE GRID
# Cell rails and M5/M6 straps at twice the partition's pitch, since the top's
# cells are sparse. Above them, M7 straps carry the current up to a dense M8
# mesh, and M9 takes it in bundles, one bundle of each net a bump column.
# M8 and M9 straps are kept at 1.6 um, under the kit's widest (2 um), and
# laid side by side where more copper is wanted: the kit's M8 and M9 sheet
# resistance (0.4 ohm a square) makes a single strap the grid's bottleneck.
# In the grid of trestle_route_3 (M7 every 25 um a net, M8 every 50 um a net,
# one M9 strap a column), the static drop over the code memories read 7.04%.
# V6 and V8 arrays take an explicit cut pitch, since the default arrays break
# the kit's via spacing on those layers. A V6 pitch of 0.078 um in both
# directions still leaves cuts closer than the deck's array spacing, so V6
# arrays are sparse across the M7 strap and dense along it.
set half_pitch [expr {$bump_pitch / 2}]
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 8.64 -offset 0.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing [expr {$m7_pitch / 2 - 0.544}] -pitch $m7_pitch -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing [expr {$m8_pitch / 2 - 1.6}] -pitch $m8_pitch -offset 4.0
for {set strap 0} {$strap < $bump_bundle} {incr strap} {
  add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing [expr {$half_pitch - 1.6}] -pitch $bump_pitch \
    -offset [expr {4.0 + $strap * $bundle_pitch}]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
# The partitions' supply pins are their M6 straps, joined to the M7 straps
# that cross them.
define_pdn_grid -name partitions -macro -cells band -grid_over_boundary -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

# MEMORIES
# The memories' supply pins are M4 bars, reached from M5 straps above them.
define_pdn_grid -name memories -macro -cells $macros -grid_over_boundary -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 0.3
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
