# Spare gate groups along the spine, placed fixed before the rest of the top's cells.
set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]

# spine between the bank rows, and the channel between the north banks
set banks {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "rcu_bank" } {
    lappend banks $inst
  }
}
if { [llength $banks] != 4 } {
  utl::error FLW 910 "spares: expected 4 banks, found [llength $banks]"
}
set die_middle [expr { ([$core yMin] + [$core yMax]) / 2 }]
set spine_bottom [$core yMin]
set spine_top [$core yMax]
set north {}
foreach bank $banks {
  set box [$bank getBBox]
  if { [$box yMin] > $die_middle } {
    set spine_top [expr { min($spine_top, [$box yMin]) }]
    lappend north $box
  } else {
    set spine_bottom [expr { max($spine_bottom, [$box yMax]) }]
  }
}
set north [lsort -integer -command {apply {{a b} { expr { [$a xMin] - [$b xMin] } }}} $north]
set channel_middle [expr { ([[lindex $north 0] xMax] + [[lindex $north 1] xMin]) / 2 }]

# widest gap between the FIFO SRAMs, where the drain unit's logic sits
set srams {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [[$inst getMaster] getName] != "rcu_bank" } {
    lappend srams [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
  }
}
set srams [lsort -integer -index 0 $srams]
set gap 0
for { set i 1 } { $i < [llength $srams] } { incr i } {
  set left [lindex $srams [expr { $i - 1 }] 1]
  set right [lindex $srams $i 0]
  if { $right - $left > $gap } {
    set gap [expr { $right - $left }]
    set drain_middle [expr { ($left + $right) / 2 }]
  }
}
if { $gap == 0 } {
  utl::error FLW 911 "spares: no gap between the FIFO SRAMs"
}

# group contents
set masters {}
set group_width 0
foreach name [concat $::env(RCU_SPARE_CELLS) $::env(RCU_SPARE_TIE)] {
  set master [$db findMaster ${name}_ASAP7_75t_R]
  if { $master == "NULL" } {
    utl::error FLW 912 "spares: no master ${name}_ASAP7_75t_R"
  }
  lappend masters $master
  incr group_width [$master getWidth]
}

# free spans of each spine row: the row minus placed cells and placement blockages
set obstacles {}
foreach inst [$block getInsts] {
  if { [$inst isPlaced] } {
    set box [$inst getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set row_spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMin] < $spine_bottom || [$box yMax] > $spine_top } {
    continue
  }
  set taken {}
  foreach obstacle $obstacles {
    lassign $obstacle x0 y0 x1 y1
    if { $y1 > [$box yMin] && $y0 < [$box yMax] && $x1 > [$box xMin] && $x0 < [$box xMax] } {
      lappend taken [list $x0 $x1]
    }
  }
  lappend row_spans [list $row $taken]
}

proc spare_span_free { taken x0 x1 } {
  foreach span $taken {
    if { [lindex $span 0] < $x1 && [lindex $span 1] > $x0 } {
      return 0
    }
  }
  return 1
}

# nearest free place on the site grid to a target point, rows closest first
proc spare_site { target_x target_y width } {
  upvar #0 spare_row_spans row_spans
  set best {}
  set best_cost 0
  foreach entry $row_spans {
    lassign $entry row taken
    set box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    set dy [expr { abs(([$box yMin] + [$box yMax]) / 2 - $target_y) }]
    if { $best != {} && $dy >= $best_cost } {
      continue
    }
    set k [expr { round(($target_x - $width / 2 - [$box xMin]) / double($site_width)) }]
    set limit [expr { ([$box xMax] - [$box xMin]) / $site_width }]
    for { set step 0 } { $step <= $limit } { incr step } {
      set found 0
      foreach candidate [list [expr { $k - $step }] [expr { $k + $step }]] {
        set x0 [expr { [$box xMin] + $candidate * $site_width }]
        set x1 [expr { $x0 + $width }]
        if { $x0 < [$box xMin] || $x1 > [$box xMax] || ![spare_span_free $taken $x0 $x1] } {
          continue
        }
        set cost [expr { $dy + abs($x0 + $width / 2 - $target_x) }]
        if { $best == {} || $cost < $best_cost } {
          set best [list $row $x0]
          set best_cost $cost
        }
        set found 1
      }
      if { $found || ($best != {} && $dy + $step * $site_width >= $best_cost) } {
        break
      }
    }
  }
  return $best
}
set ::spare_row_spans $row_spans

# two rows of columns one pitch apart, each row shifted so that a column meets its anchor
set columns $::env(RCU_SPARE_COLUMNS)
set pitch [expr { ([$core xMax] - [$core xMin]) / double($columns) }]
set spine_height [expr { $spine_top - $spine_bottom }]
set group 0
set placed_cells 0
foreach share $::env(RCU_SPARE_ROWS) {
  set target_y [expr { round($spine_bottom + $share * $spine_height) }]
  set anchor [expr { $share > 0.5 ? $channel_middle : $drain_middle }]
  set anchor_column [expr { int(($anchor - [$core xMin]) / $pitch) }]
  set shift [expr { $anchor - ([$core xMin] + ($anchor_column + 0.5) * $pitch) }]
  for { set column 0 } { $column < $columns } { incr column } {
    set target_x [expr { round([$core xMin] + ($column + 0.5) * $pitch + $shift) }]
    set site [spare_site $target_x $target_y $group_width]
    if { $site == {} } {
      utl::error FLW 913 "spares: no free row span for group $group"
    }
    lassign $site row x
    set prefix [format "spare_g%02d" $group]
    set net [odb::dbNet_create $block ${prefix}_lo]
    $net setSigType SIGNAL
    set index 0
    foreach master $masters {
      if { $index == [llength $masters] - 1 } {
        set name ${prefix}_tie
      } else {
        set name [format "%s_c%02d" $prefix $index]
      }
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient [$row getOrient]
      $inst setLocation $x [[$row getBBox] yMin]
      $inst setPlacementStatus FIRM
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if { [$mterm getSigType] != "SIGNAL" } {
          continue
        }
        if { ($name == "${prefix}_tie" && [$mterm getIoType] == "OUTPUT") ||
             ($name != "${prefix}_tie" && [$mterm getIoType] == "INPUT") } {
          $iterm connect $net
        }
      }
      $inst setDoNotTouch 1
      incr x [$master getWidth]
      incr index
      incr placed_cells
    }
    $net setDoNotTouch 1

    # later groups see this one as taken
    set spans {}
    foreach entry $::spare_row_spans {
      lassign $entry other taken
      if { $other == $row } {
        lappend taken [list [expr { $x - $group_width }] $x]
      }
      lappend spans [list $other $taken]
    }
    set ::spare_row_spans $spans
    incr group
  }
}
global_connect

set area 0
foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] } {
    set master [$inst getMaster]
    set area [expr { $area + [$master getWidth] * [$master getHeight] }]
  }
}
puts "spares: $group groups, $placed_cells cells, [format %.2f [expr { $area / pow([$block getDbUnitsPerMicron], 2) }]] um2"
