# The SRAM clock pins leave the clock net before the tree is built and are hung on an early
# branch of it afterwards (post_cts.tcl), so the tree builder neither balances them against the
# flops nor builds a separate macro tree for them.
set block [ord::get_db_block]
set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  foreach pin {rclk wclk} {
    [$inst findITerm $pin] disconnect
    incr count
  }
}
utl::info FLW 920 "$count SRAM clock pins taken off the clock net."
