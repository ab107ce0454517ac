add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2 and straps on M5 and M6 feed the spine's cells, as densely as in the tile,
# since the vias from the rails up to M5 take most of the drop; M7 crosses everything and joins
# the tiles' M6 pins; M8 and M9 carry the block's supply, fed from above on M9.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.54
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 2.16 -offset 1.08
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch 8.64 -offset 2.16
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.0 -pitch 17.28 -offset 4.32
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.0 -pitch 17.28 -offset 4.32
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# The via arrays that pdngen draws by default break the kit's V6 and V8 spacing.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# SRAMs: supply pins on M4, crossed by the M5 straps
define_pdn_grid -name memories -macro -cells {fakeregfile_64x64 fakeram_256x128} \
  -halo {2.0 2.0 2.0 2.0} -voltage_domains CORE
add_pdn_connect -grid memories -layers {M4 M5}

# Tiles: supply pins on M6, joined from above by the M7 straps. An M6 strap of the top runs along
# the lower tiles' upper edge, and without a halo its pieces in the margins stopped 48 nm short
# of the tiles' obstruction, where the router asks 72 nm.
define_pdn_grid -name tiles -macro -cells {oic_tile} -halo {0.5 0.5 0.5 0.5} -voltage_domains CORE
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078
