set db [ord::get_db]
set bank [$db findMaster rcu_bank]
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if { $site != "NULL" } {
    break
  }
}

proc gcd { a b } {
  while { $b != 0 } {
    lassign [list $b [expr { $a % $b }]] a b
  }
  return $a
}

# bank rows must line up with the spine rows on both sides
set row_height [$site getHeight]
set bank_width [$bank getWidth]
set bank_height [$bank getHeight]
if { $bank_height % $row_height != 0 } {
  utl::error FLW 900 "rcu_bank height [ord::dbu_to_microns $bank_height] um is not a whole number of rows"
}

# The east banks must sit on the site grid and put their pins on the tracks of
# the layers that carry them, so the channel is cut down to that common grid.
set grid [$site getWidth]
set pin_layers {}
foreach mterm [$bank getMTerms] {
  if { [$mterm getSigType] in {POWER GROUND} } {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      dict set pin_layers [[$shape getTechLayer] getName] [[$shape getTechLayer] getPitch]
    }
  }
}
dict for {layer pitch} $pin_layers {
  set grid [expr { $grid / [gcd $grid $pitch] * $pitch }]
}

set channel_target [ord::microns_to_dbu $::env(RCU_CHANNEL_WIDTH)]
set east_x [expr { ($bank_width + $channel_target) / $grid * $grid }]
set channel [expr { $east_x - $bank_width }]
set spine_rows [expr { round([ord::microns_to_dbu $::env(RCU_SPINE_HEIGHT)] / double($row_height)) }]

set die_width [ord::dbu_to_microns [expr { $east_x + $bank_width }]]
set die_height [ord::dbu_to_microns [expr { 2 * $bank_height + $spine_rows * $row_height }]]
set ::env(DIE_AREA) "0 0 $die_width $die_height"
set ::env(CORE_AREA) $::env(DIE_AREA)

puts "rcu outline: $die_width x $die_height um, bank [ord::dbu_to_microns $bank_width] x\
  [ord::dbu_to_microns $bank_height] um, spine $spine_rows rows\
  ([ord::dbu_to_microns [expr { $spine_rows * $row_height }]] um), channel\
  [ord::dbu_to_microns $channel] um on a grid of [ord::dbu_to_microns $grid] um ([dict keys $pin_layers])"
