# CORE GRID
# Cell rails and M5/M6 straps at twice the partition's pitch, since the top's
# cells are sparse, then M7 down from a mesh on M8 and M9. Every M9 strap is a
# supply pin, fed at the bump sites.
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
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing [expr {$half_pitch / 2 - 0.544}] -pitch $half_pitch -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing [expr {$half_pitch - 1.6}] -pitch $bump_pitch -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing [expr {$half_pitch - 1.6}] -pitch $bump_pitch -offset 4.0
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
