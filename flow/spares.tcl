# Spare gate groups, shared by the grade's top and bank: a group is the cells of RCU_SPARE_CELLS
# and one RCU_SPARE_TIE cell in one abutting run of a row, named spare_gNN_cKK and spare_gNN_tie,
# placed FIRM before the other cells and kept out of sizing, buffering and repair. Every signal
# input of the group is on its tie net spare_gNN_lo; outputs stay open. A level's own stage finds
# the target points by query from its floorplan and calls spare_place for each.

namespace eval spares {
  variable masters {}
  variable group_width 0
  variable row_spans {}
  variable groups 0
  variable cells 0
}

# group contents, in the order of the names
proc spares::read_masters {} {
  variable masters
  variable group_width
  set db [ord::get_db]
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
}

# free spans of each row between y_low and y_high (dbu): the row minus placed cells and
# placement blockages
proc spares::read_rows { y_low y_high } {
  variable row_spans
  set block [ord::get_db_block]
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
    if { [$box yMin] < $y_low || [$box yMax] > $y_high } {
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
}

proc spares::span_free { taken x0 x1 } {
  foreach span $taken {
    if { [lindex $span 0] < $x1 && [lindex $span 1] > $x0 } {
      return 0
    }
  }
  return 1
}

# nearest free place on the site grid to a target point, rows closest first
proc spares::site { target_x target_y width } {
  variable row_spans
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
        if { $x0 < [$box xMin] || $x1 > [$box xMax] || ![span_free $taken $x0 $x1] } {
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

# the next group at the free place nearest to a target point (dbu)
proc spares::place { target_x target_y } {
  variable masters
  variable group_width
  variable row_spans
  variable groups
  variable cells
  set block [ord::get_db_block]
  set site [site $target_x $target_y $group_width]
  if { $site == {} } {
    utl::error FLW 913 "spares: no free row span for group $groups"
  }
  lassign $site row x
  set prefix [format "spare_g%02d" $groups]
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
    incr cells
  }
  $net setDoNotTouch 1

  # later groups see this one as taken
  set spans {}
  foreach entry $row_spans {
    lassign $entry other taken
    if { $other == $row } {
      lappend taken [list [expr { $x - $group_width }] $x]
    }
    lappend spans [list $other $taken]
  }
  set row_spans $spans
  incr groups
}

# supplies of the new cells, and the count
proc spares::finish {} {
  variable groups
  variable cells
  global_connect
  set block [ord::get_db_block]
  set area 0
  foreach inst [$block getInsts] {
    if { [string match spare_* [$inst getName]] } {
      set master [$inst getMaster]
      set area [expr { $area + [$master getWidth] * [$master getHeight] }]
    }
  }
  puts "spares: $groups groups, $cells cells, [format %.2f [expr { $area / pow([$block getDbUnitsPerMicron], 2) }]] um2"
}
