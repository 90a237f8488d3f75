# ple_top grid: rails on M1 and M2, M5 and M6 straps in the standard-cell
# area, M7 straps over everything, which meet the lanes' M6 supply pins, and
# M8 and M9 above, whose M9 straps are the supply pins for the bumps. The
# lanes block M1 to M6 and the SRAMs M1 to M4, so pdngen leaves those layers
# out over them.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The kit's deck wants 45 nm between V6 cuts, and pdngen's default array puts them 34 nm apart.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
# Wider cut pitch between M8 and M9 for the same reason.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Lanes: the top's M7 straps land on their M6 pins
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells ple_lane -halo "$halo_x $halo_y $halo_x $halo_y"
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.078 0.078}

# SRAMs: their M4 supply stripes meet the M5 straps above them
define_pdn_grid -name srams -voltage_domains CORE -macro -cells fakeregfile_128x64 -halo "$halo_x $halo_y $halo_x $halo_y"
add_pdn_connect -grid srams -layers {M4 M5}
