# Global route setup

# Give the repair after global routing its own slew margin
set ::env(SLEW_MARGIN) $::env(ROUTE_SLEW_MARGIN)

# Route the clock tree's own nets, from the clock pin to the gate copies and
# the leaf buffers, at double spacing on M5 and M6. Leaf nets into register
# clock pins keep the default rule.
# The width stays at the minimum. Double-width M5 wires left notched shapes
# at their vias that break the layer's rectangles-only rule (293 markers left
# after seven router passes), and the kit's DRC deck flags short wires whose
# width is an even multiple of the minimum (M5.W.3, M6.W.3).
set rule_block [ord::get_db_block]
set clock_rule [$rule_block findNonDefaultRule clock_spacing]
if {$clock_rule eq "NULL"} {
  create_ndr -name clock_spacing -width {M5 0.024 M6 0.032} -spacing {M5 0.048 M6 0.064}
  set clock_rule [$rule_block findNonDefaultRule clock_spacing]
}

# Keep every clock net on M5 and M6, the layers of the clock wire estimate
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Walk the tree from the clock pin through buffers and gates
set trunk_nets 0
set leaf_nets 0
set pending [list [$rule_block findNet clk]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set leaf 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    set name [$master getName]
    if {[string match BUF* $name] || [string match ICG* $name]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
      }
    } elseif {[$master isSequential]} {
      set leaf 1
    }
  }
  if {$leaf} {
    $net setNonDefaultRule NULL
    incr leaf_nets
  } else {
    $net setNonDefaultRule $clock_rule
    incr trunk_nets
  }
}
utl::info FLW 970 "clock_rules: $trunk_nets tree nets at double spacing, $leaf_nets leaf nets at the default rule"
