# The clock pins of the staging SRAMs and of the banks leave the clock net before the tree is
# built, so that the tree builder balances the registers alone. cts.tcl hangs them on branches
# of their own, the SRAMs early for their input hold and the banks early by their own insertion.
set block [ord::get_db_block]
set count 0
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeregfile_64x64 { set pins {rclk wclk} }
    rcu_bank { set pins {clk} }
    default { continue }
  }
  foreach pin $pins {
    [$inst findITerm $pin] disconnect
    incr count
  }
}
utl::info FLW 920 "$count macro clock pins taken off the clock net."
