# Tile power grid checks

# Check that no M5 signal pin touches an M5 strap
set grid_block [ord::get_db_block]
set strap_boxes {}
foreach net [$grid_block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      if {[[$box getTechLayer] getName] eq "M5"} {
        lappend strap_boxes [list [$box xMin] [$box xMax]]
      }
    }
  }
}
set touching {}
foreach bterm [$grid_block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne "M5"} continue
      foreach strap $strap_boxes {
        if {[$box xMax] > [lindex $strap 0] && [$box xMin] < [lindex $strap 1]} {
          lappend touching [$bterm getName]
        }
      }
    }
  }
}
if {[llength $touching]} {
  utl::error FLW 920 "post_pdn.tcl: M5 pins on straps: [join [lrange $touching 0 9] {, }]"
}
utl::info FLW 921 "post_pdn.tcl: [llength $strap_boxes] M5 strap shapes, no pin on a strap"

# Check both supplies
foreach supply {VDD VSS} {
  check_power_grid -net $supply
}
