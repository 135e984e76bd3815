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

# Measure a macro grid's halo from the rows above and below its macros
proc macro_halo {masters} {
  set block [ord::get_db_block]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set gap ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $masters} {
      continue
    }
    set macro [$inst getBBox]
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box xMax] <= [$macro xMin] || [$box xMin] >= [$macro xMax]} {
        continue
      }
      if {[$box yMin] >= [$macro yMax]} {
        set distance [expr {[$box yMin] - [$macro yMax]}]
      } elseif {[$box yMax] <= [$macro yMin]} {
        set distance [expr {[$macro yMin] - [$box yMax]}]
      } else {
        continue
      }
      if {$gap eq "" || $distance < $gap} {
        set gap $distance
      }
    }
  }
  set side 1.0
  set vertical $side
  if {$gap ne ""} {
    set vertical [expr {max(0.0, min($side, double($gap - $row_height / 2) / [$block getDefUnits]))}]
  }
  utl::info FLW 925 [format "pdn: halo %.3f um beside and %.3f um above and below %s" $side $vertical $masters]
  return [list $side $vertical $side $vertical]
}

# Tiles: the M7 straps land on each tile's M6 supply pins
# The halo ends half a row short of the rows above and below the tiles. At
# 1 um its edge lay only 80 nm beyond their outermost rail (VSS beside every
# tile), and pdngen dropped most of that rail's M2 to M5 vias.
define_pdn_grid -name tile -macro -cells elda_tile -orient R0 -voltage_domains CORE \
  -halo [macro_halo elda_tile]
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch {0.078 0.078}

# SRAMs: M5 straps cross their M4 supply stripes, which meet M5 only in these
# orientations
define_pdn_grid -name sram -macro -cells {fakeram_256x128 fakeram7_256x32} -orient {R0 R180 MX MY} \
  -voltage_domains CORE -halo [macro_halo {fakeram_256x128 fakeram7_256x32}]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch {0.078 0.078}
