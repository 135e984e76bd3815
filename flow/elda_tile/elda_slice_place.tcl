# Slice register placement

source $::env(TILE_FLOW_DIR)/slice_grid.tcl

# Register bands from the south edge to the north edge. In a band, every
# register of a group goes to the slice column that the expression gives for
# its bit index (BIT), and the registers of one column are stacked one per row
# from the band's first row. A group names its registers by a regular
# expression for the instance name, without odb's escapes, ahead of the bit
# index. FP32 words keep bit b in column b. Wider internal vectors of the
# arithmetic units (the 48-bit product rows, the 74-bit sum window) are spread
# evenly in bit order across the 32 columns, and exponents sit in the exponent
# columns 22 to 31.
# The last field of a group gives the words that it must find: a glob for the
# word (the name ahead of the bit index), how many words match it, and their
# first and last bit. The ranges are those of the synthesized netlist, which
# has no register for a constant bit, so the carry rows start above bit 0.
# The rows that no band takes are shared out as free rows below each band and
# north of the last one, in proportion to each band's weight: the logic that
# feeds the band's registers.
set slice_bands {
  {broadcast 1 {
    {{^bcast_data_q} {BIT % 32} {* 1 0 415}}
  }}
  {rays 2 {
    {{^u_rays\.next_ray} {BIT % 32} {* 1 0 255}}
    {{^u_rays\.next_ray_id} {BIT} {* 1 0 8}}
    {{^u_rays\.current_ray} {BIT % 32} {* 1 0 255}}
    {{^u_rays\.current_ray_id} {BIT} {* 1 0 8}}
  }}
  {operands 2 {
    {{^u_datapath\.operand_hold\[[0-9]+\]\.u_register\.q} {BIT} {* 36 0 31}}
  }}
  {results 2 {
    {{^u_datapath\.fma\[[0-9]\]\.u_fma\.result} {BIT} {* 2 0 31}}
    {{^u_datapath\.u_rcp\.result} {BIT} {* 1 0 31}}
  }}
  {stage1 16 {
    {{^u_datapath\.fma\[[0-9]\]\.u_fma\.stage1_(sum|carry)_row} {BIT * 32 / 48} {*sum_row 2 0 47 *carry_row 2 8 47}}
    {{^u_datapath\.fma\[[0-9]\]\.u_fma\.stage1_addend} {BIT * 4 / 3} {* 2 0 23}}
    {{^u_datapath\.fma\[[0-9]\]\.u_fma\.stage1_exponent} {22 + BIT} {* 2 0 9}}
    {{^u_datapath\.fma\[[0-9]\]\.u_fma\.stage1_shift} {25 + BIT} {* 2 0 6}}
    {{^u_datapath\.u_rcp\.stage1_(sum|carry)_row} {BIT * 32 / 33} {*sum_row 1 0 28 *carry_row 1 5 28}}
    {{^u_datapath\.u_rcp\.stage1_seed} {15 + BIT} {* 1 0 7}}
    {{^u_datapath\.u_rcp\.stage1_exponent} {23 + BIT} {* 1 0 7}}
  }}
  {stage2 8 {
    {{^u_datapath\.fma\[[0-9]\]\.u_fma\.stage2_(sum|carry)} {BIT * 32 / 74} {*sum 2 0 73 *carry 2 1 49}}
    {{^u_datapath\.fma\[[0-9]\]\.u_fma\.stage2_exponent} {22 + BIT} {* 2 0 9}}
    {{^u_datapath\.u_rcp\.stage2_error} {BIT * 32 / 33} {* 1 0 32}}
    {{^u_datapath\.u_rcp\.stage2_seed} {15 + BIT} {* 1 0 7}}
    {{^u_datapath\.u_rcp\.stage2_exponent} {23 + BIT} {* 1 0 7}}
  }}
  {stage3 6 {
    {{^u_datapath\.fma\[[0-9]\]\.u_fma\.stage3_magnitude} {BIT * 32 / 74} {* 2 0 73}}
    {{^u_datapath\.fma\[[0-9]\]\.u_fma\.stage3_exponent} {22 + BIT} {* 2 0 9}}
    {{^u_datapath\.u_rcp\.stage3_(sum|carry)_row} {BIT} {* 2 0 22}}
    {{^u_datapath\.u_rcp\.stage3_exponent} {23 + BIT} {* 1 0 7}}
  }}
  {stage4 6 {
    {{^u_datapath\.fma\[[0-9]\]\.u_fma\.stage4_significand} {BIT} {* 2 0 23}}
    {{^u_datapath\.fma\[[0-9]\]\.u_fma\.stage4_exponent} {23 + BIT} {* 2 0 7}}
  }}
}
set north_weight 3

set slice_block [ord::get_db_block]
set slice_dbu [$slice_block getDbUnitsPerMicron]

# Collect the rows from south to north
set rows {}
set site_width [[[lindex [$slice_block getRows] 0] getSite] getWidth]
foreach row [$slice_block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$row getOrient] [$box xMin] [$box xMax]]
}
set rows [lsort -integer -index 0 $rows]

# Mark the cells that are already fixed (taps, end caps) as blocked
set blocked [dict create]
foreach inst [$slice_block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
  set box [$inst getBBox]
  dict lappend blocked [$box yMin] [list [$box xMin] [$box xMax]]
}

# Return the free x nearest to x in a row for a cell of a width
proc slice_free_x {blocked y x width step} {
  if {![dict exists $blocked $y]} { return $x }
  for {set offset 0} {$offset < 100} {incr offset} {
    foreach candidate [list [expr {$x + $offset * $step}] [expr {$x - $offset * $step}]] {
      set free 1
      foreach span [dict get $blocked $y] {
        lassign $span left right
        if {$candidate < $right && $candidate + $width > $left} {
          set free 0
          break
        }
      }
      if {$free} { return $candidate }
    }
  }
  return -1
}

# Collect the flip-flops in database order, which sets the order of the
# registers of equal bit in a column
set register_ids [dict create]
foreach cell [all_registers -cells -edge_triggered] {
  dict set register_ids [[sta::sta_to_db_inst $cell] getId] 1
}
set flops {}
foreach inst [$slice_block getInsts] {
  if {[dict exists $register_ids [$inst getId]]} { lappend flops $inst }
}

# Sort each band's registers into columns and count the rows it needs
set claimed [dict create]
set band_columns {}
set band_rows {}
set weights 0
foreach band $slice_bands {
  lassign $band band_name weight groups
  set columns [dict create]
  foreach group $groups {
    lassign $group prefix column_expression expected

    # Match the group's registers, each register to one group only
    set pattern "($prefix)\\\[(\[0-9\]+)\\\]"
    set matches {}
    set words [dict create]
    foreach inst $flops {
      set name [$inst getName]
      if {[dict exists $claimed $name]} continue
      set found [regexp -inline -- $pattern [string map {\\ {}} $name]]
      if {![llength $found]} continue
      set word [lindex $found 1]
      set bit [lindex $found end]
      lappend matches [list $bit $name $inst $word]
      dict lappend words $word $bit
      dict set claimed $name 1
    }
    if {![llength $matches]} {
      utl::error FLW 961 "slice_place: no register matches $prefix in band $band_name"
    }

    # Check the words and bits against the group's expectation
    set checked {}
    foreach {word_glob word_count first last} $expected {
      set group_words [lsearch -all -inline -glob [lsort -dictionary [dict keys $words]] $word_glob]
      if {[llength $group_words] != $word_count} {
        utl::error FLW 950 "slice_place: band $band_name expects $word_count words like $word_glob for $prefix, the netlist has [llength $group_words]"
      }
      foreach word $group_words {
        set bits [dict get $words $word]
        for {set bit $first} {$bit <= $last} {incr bit} {
          if {$bit ni $bits} {
            utl::error FLW 951 "slice_place: no register for bit $bit of $word in band $band_name"
          }
        }
        if {[llength $bits] != $last - $first + 1} {
          utl::error FLW 952 "slice_place: $word has [llength $bits] registers for its [expr {$last - $first + 1}] bits $first to $last in band $band_name"
        }
        lappend checked $word
      }
    }
    foreach word [dict keys $words] {
      if {$word ni $checked} {
        utl::error FLW 953 "slice_place: $word matches $prefix in band $band_name, but none of the group's expected words"
      }
    }

    # Give each register the column of its bit
    foreach match $matches {
      lassign $match bit name inst word
      set column [expr [string map [list BIT $bit] $column_expression]]
      if {$column < 0 || $column >= $::slice_count} {
        utl::error FLW 960 "slice_place: bit $bit of $word maps to column $column, outside the $::slice_count slice columns"
      }
      dict lappend columns $column [list $bit $name $inst]
    }
  }
  set rows_needed 0
  dict for {column entries} $columns {
    set rows_needed [expr {max($rows_needed, [llength $entries])}]
  }
  lappend band_columns $columns
  lappend band_rows $rows_needed
  incr weights $weight
}

# Check that every slice column holds registers
for {set column 0} {$column < $::slice_count} {incr column} {
  set used 0
  foreach columns $band_columns {
    if {[dict exists $columns $column]} { set used 1 }
  }
  if {!$used} {
    utl::error FLW 954 "slice_place: slice column $column holds no register of any band"
  }
}

incr weights $north_weight
set free_rows [expr {[llength $rows] - [tcl::mathop::+ {*}$band_rows]}]
if {$free_rows < 0} {
  utl::error FLW 962 "slice_place: the bands need [tcl::mathop::+ {*}$band_rows] rows of [llength $rows]"
}

# Stack each column's registers one per row
set row_index 0
set placements {}
foreach band $slice_bands columns $band_columns rows_needed $band_rows {
  lassign $band band_name weight
  incr row_index [expr {$free_rows * $weight / $weights}]
  dict for {column entries} $columns {
    set row $row_index
    foreach entry [lsort -integer -index 0 $entries] {
      lassign $entry bit name inst
      lassign [lindex $rows $row] y orient row_left row_right
      set width [[$inst getMaster] getWidth]
      set centre [expr {round(([slice_left $column] + $::slice_width / 2) * $slice_dbu)}]
      set x [expr {$row_left + round(($centre - $width / 2 - $row_left) / double($site_width)) * $site_width}]
      set x [slice_free_x $blocked $y $x $width $site_width]
      if {$x < $row_left || $x + $width > $row_right} {
        utl::error FLW 963 "slice_place: no room for $name in column $column of row $row"
      }
      dict lappend blocked $y [list $x [expr {$x + $width}]]
      lappend placements [list $name $inst $x $y $orient]
      incr row
    }
  }
  utl::info FLW 964 "slice_place: band $band_name in rows $row_index to [expr {$row_index + $rows_needed - 1}]"
  incr row_index $rows_needed
}

# Fix the registers at their sites once every band has room
set site_file [open $::env(SLICE_SITE_FILE) w]
puts $site_file "# instance x_um y_um orientation, written by elda_slice_place.tcl"
foreach placement $placements {
  lassign $placement name inst x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  puts $site_file [format "%s %.3f %.3f %s" $name [expr {$x / double($slice_dbu)}] [expr {$y / double($slice_dbu)}] $orient]
}
close $site_file

utl::info FLW 965 "slice_place: [llength $placements] registers fixed at their slice sites, sites in $::env(SLICE_SITE_FILE)"
