# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Followpins on M1 and M2 as the platform draws them. The straps take
# about 7% of the M5 tracks, 10% of M6 and 12% of M7, so that M6 keeps room
# for each row's flush bus over the array. Narrow M6 straps at the M5 pitch
# shorten the thin M5 runs, where most of the drop was. The M7 straps are
# the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.16 -spacing 2.54 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default V6 arrays stand 34 nm apart, under the 45 nm that the rule deck asks.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# MACRO GRIDS
# The SRAMs' supply pins are M4 rails, reached by the M5 straps that cross them.
# Over the head macros, which sit among the busiest cells of the channels,
# M5 and M6 straps stand at a quarter of the core pitch and meet the M7
# straps that cross the macro. With the core's M5 alone the M4 rails ran up
# to 2.7 um to a via (4.4% of drop at the heads), and with dense M5 alone
# the one M6 strap of each net over a 6 um head still left 3.5% (runs/s06,
# s07). The grid keeps 0.5 um above and below the macro, so that the core's
# M5 straps still reach the rails of the next rows.
define_pdn_grid -name heads -macro -cells fakeram7_64x28 -voltage_domains CORE \
  -orient {R0 R180 MX MY} -halo {2.0 0.5}
add_pdn_stripe -grid heads -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.300
add_pdn_stripe -grid heads -layer M6 -width 0.16 -spacing 0.2 -pitch 1.35 -offset 0.300
add_pdn_connect -grid heads -layers {M4 M5}
add_pdn_connect -grid heads -layers {M5 M6}
add_pdn_connect -grid heads -layers {M6 M7} -cut_pitch {0.34 0.08}

define_pdn_grid -name macros -macro -default -voltage_domains CORE \
  -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macros -layers {M4 M5}
