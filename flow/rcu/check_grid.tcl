foreach net {VDD VSS} {
  check_power_grid -net $net
}

set loose {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL" } {
      lappend loose [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
if { [llength $loose] > 0 } {
  utl::error FLW 902 "[llength $loose] supply pins are not on a supply net, such as [lindex $loose 0]"
}
