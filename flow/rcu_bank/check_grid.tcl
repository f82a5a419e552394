# The flow stops on a supply that is not joined: every grid net connected and every supply pin
# of the macros and cells on its net.
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

set block [ord::get_db_block]
set open 0
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    if {[$term getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
      puts "unconnected supply pin [$inst getName]/[[$term getMTerm] getName]"
      incr open
    }
  }
}
if {$open} { utl::error FLW 907 "$open supply pins are not connected." }
