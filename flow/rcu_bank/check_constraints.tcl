# The flow stops on any gap in the constraints: an unconstrained endpoint, an unclocked register,
# a port without delay, a loop. Names that match nothing stop it where the SDC is read.
set report $::env(REPORTS_DIR)/check_setup.rpt
check_setup -verbose > $report
set file [open $report]
set text [string trim [read $file]]
close $file
if {$text ne ""} {
  puts $text
  utl::error FLW 906 "check_setup is not clean, see $report."
}
