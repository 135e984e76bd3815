# Elda-RTU top power grid

# Join every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid: rails on M1 and M2, straps on M5 and M6 in the strip and
# channels, M7 over the whole die as the supply pins
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# Alternate narrow M7 straps every 2.7 um rather than wide pairs every 10.8 um.
# Over the tiles M7 is the top's only routing layer, and a wide strap would
# close every track of a global routing cell that it covers.
add_pdn_stripe -grid top -layer M7 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Space the M6 to M7 via arrays by 78 nm, since pdngen's default of 34 nm
# breaks the 45 nm via spacing rule.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}

# Tiles: the M7 straps land on each tile's M6 supply pins
define_pdn_grid -name tile -macro -cells elda_tile -orient R0 -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch {0.078 0.078}

# SRAMs: M5 straps cross their M4 supply stripes, which meet M5 only in these
# orientations
define_pdn_grid -name sram -macro -cells {fakeram_256x128 fakeram7_256x32} -orient {R0 R180 MX MY} \
  -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch {0.078 0.078}
