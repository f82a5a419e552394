set mode $::env(MODE)
set corner $::env(CORNER)
set reports $::env(REPORTS)
set failures {}

proc fail {text} {
    lappend ::failures $text
    puts "flat timing: $text"
}

proc stop {text} {
    puts "flat timing $::mode $::corner: FAIL, $text"
    exit 1
}

# inputs
set corner_tag [dict get {slow SS fast FF typical TT} $corner]
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {RVT LVT SLVT} {
    lappend libraries $kit/asap7sc7p5t_AO_${vt}_${corner_tag}_nldm_211120.lib.gz
    lappend libraries $kit/asap7sc7p5t_INVBUF_${vt}_${corner_tag}_nldm_220122.lib.gz
    lappend libraries $kit/asap7sc7p5t_OA_${vt}_${corner_tag}_nldm_211120.lib.gz
    lappend libraries $kit/asap7sc7p5t_SIMPLE_${vt}_${corner_tag}_nldm_211120.lib.gz
    lappend libraries $kit/asap7sc7p5t_SEQ_${vt}_${corner_tag}_nldm_220123.lib
}
lappend libraries $kit/fakeregfile_64x64.lib $kit/fakeregfile_128x64.lib
set sdc constraints/rcu_$mode.sdc
if {[info exists ::env(SDC_$mode)] && $::env(SDC_$mode) ne ""} { set sdc $::env(SDC_$mode) }
set inputs [list {*}$libraries $::env(BANK_NETLIST) $::env(TOP_NETLIST) $::env(TOP_SPEF) $::env(BANK_SPEF) $sdc]
foreach file $inputs {
    if {![file readable $file]} { stop "missing $file" }
}
file mkdir $reports

# design
foreach library $libraries { read_liberty $library }
read_verilog $::env(BANK_NETLIST)
read_verilog $::env(TOP_NETLIST)
if {[catch {link_design rcu} linked] || !$linked} { stop "rcu does not link" }

# every bank must be linked as its netlist, and every leaf to a library cell
set banks {}
foreach index {0 1 2 3} {
    set bank [get_cells -quiet u_bank$index]
    if {$bank eq "" || ![get_property $bank is_hierarchical] || [get_property $bank ref_name] ne "rcu_bank"} {
        fail "u_bank$index is not linked to the rcu_bank netlist"
    } else {
        lappend banks u_bank$index
    }
}
set unlinked {}
foreach instance [get_cells -hierarchical *] {
    if {[get_property $instance is_hierarchical]} continue
    if {[get_property $instance liberty_cell] in {"" NULL}} { lappend unlinked [get_full_name $instance] }
}
if {[llength $unlinked]} { fail "[llength $unlinked] instances without a library cell, first [lindex $unlinked 0]" }

# parasitics
proc read_parasitics {} {
    read_spef $::env(TOP_SPEF)
    foreach bank $::banks { read_spef -path $bank $::env(BANK_SPEF) }
}
if {[catch read_parasitics message]} { stop "parasitics not read: $message" }

# Drivers of unread input ports and of tie cells without a load have no wire and so no
# parasitics. Only a driver with a load counts as unannotated.
proc unannotated_loaded {file} {
    with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    set listed [lrange [split $text \n] 1 end]
    set loaded {}
    foreach line $listed {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} continue
        set pin [get_pins -quiet $name]
        set net [expr {$pin eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $pin]}]
        if {$net eq ""} continue
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
        if {[llength $loads] + [llength $outputs]} { lappend loaded $name }
    }
    set out [open $file w]
    puts $out $text
    puts $out "loaded: [llength $loaded]"
    foreach name $loaded { puts $out "  $name" }
    close $out
    return $loaded
}
set unannotated [unannotated_loaded $reports/annotation.rpt]
if {[llength $unannotated]} { fail "[llength $unannotated] loaded nets without parasitics, first [lindex $unannotated 0]" }

# {clock edge rise_early rise_late fall_early fall_late} for each launch edge reaching a pin,
# from report_arrival or report_required, whose lines read alike in every timer used here
proc pin_times {command pin} {
    with_output_to_variable text [list $command -digits 4 $pin]
    set found {}
    foreach {all clock edge rise_early rise_late fall_early fall_late} \
        [regexp -all -inline {\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)} $text] {
        lappend found [list $clock $edge $rise_early $rise_late $fall_early $fall_late]
    }
    return $found
}

# {pin midway} of the rising-edge registers of a clock, without macros and clock gates, either
# those of the top or those of one bank
proc register_arrivals {clock within} {
    set found {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set instance [get_cells -of_objects $pin]
        if {[get_property $instance is_macro] || [get_property $instance is_clock_gate]} continue
        set name [get_full_name $pin]
        set inside [expr {[lsearch -exact $::banks [lindex [split $name /] 0]] >= 0}]
        if {$within eq "top" ? $inside : ![string match $within/* $name]} continue
        foreach times [pin_times report_arrival $pin] {
            lassign $times source edge early late
            if {$source eq $clock && $edge eq "^" && [string is double -strict $early] && [string is double -strict $late]} {
                dict set found $pin [expr {($early + $late) / 2.0}]
            }
        }
    }
    return $found
}

proc mean {arrivals} {
    expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}
}

# The mode's constraints take every port budget from the register nearest the mean clock
# arrival. Flat, that mean would take in the banks' registers, which the tree clocks 18 to 50 ps
# earlier than the top's, and move every top port budget with them. The budget procedure is replaced once
# the constraints have sourced it, so that the ports keep the reference of the top's own sign-off.
proc top_reference {clock} {
    set_propagated_clock [all_clocks]
    set arrivals [register_arrivals $clock top]
    if {![dict size $arrivals]} { return [list -clock $clock] }
    set target [mean $arrivals]
    set ranked {}
    dict for {pin time} $arrivals { lappend ranked [list [expr {abs($time - $target)}] [get_full_name $pin] $pin] }
    set nearest [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0]
    puts "reference of $clock: [lindex $nearest 1], top mean [format %.2f $target]"
    return [list -clock $clock -reference_pin [lindex $nearest 2]]
}
proc take_top_reference {command code result operation} {
    if {[string match */signoff/sdc.tcl [lindex $command end]]} {
        proc ::at_mean_arrival {clock} { top_reference $clock }
    }
}

# constraints
set ::clock_tree_built 1
trace add execution source leave take_top_reference
read_sdc $sdc
trace remove execution source leave take_top_reference
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

# The constraints asked for arrivals, and the reduced nets then kept miss the later set_load.
if {[catch read_parasitics message]} { stop "parasitics not read: $message" }

# setup and hold
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 2 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 2 > $reports/hold.rpt
report_checks -path_delay max -group_path_count 100 -format end -digits 2 > $reports/setup_ends.rpt
report_checks -path_delay min -group_path_count 100 -format end -digits 2 > $reports/hold_ends.rpt
if {$setup_wns < 0} { fail "setup WNS [format %.2f $setup_wns]" }
if {$hold_wns < 0} { fail "hold WNS [format %.2f $hold_wns]" }

# paths across the bank boundary, and hold inside each bank
# bank port budgets of its sign-off, and the setup uncertainty of the constraints
set period [get_property [get_clocks clk] period]
set budgets [dict get {func {input 750 output 850} shift {input 5000 output 5500}} $mode]

# budgets of single pin groups, as DIRECTION/GROUP BUDGET pairs, where a grade sets them apart
set group_budgets {}
if {[info exists ::env(GROUP_BUDGETS_$mode)]} { set group_budgets $::env(GROUP_BUDGETS_$mode) }
proc budget_of {direction group} {
    if {[dict exists $::group_budgets $direction/$group]} { return [dict get $::group_budgets $direction/$group] }
    return [dict get $::budgets $direction]
}
set setup_uncertainty 40

set out [open $reports/boundary.rpt w]
set budget_rows {}
set clock_means {}
foreach bank $banks {
    set into {}
    set out_of {}
    foreach pin [get_pins $bank/*] {
        if {[get_property $pin name] eq "clk"} continue
        if {[get_property $pin direction] eq "input"} { lappend into $pin } else { lappend out_of $pin }
    }
    foreach {label pins} [list into $into out_of $out_of] {
        foreach side {max min} {
            with_output_to_variable text [list report_checks -through $pins -path_delay $side -fields {slew cap} -digits 2]
            puts $out "== $bank $label $side\n$text"
        }
    }
    set launch {}
    set capture {}
    foreach pin [all_registers -clock_pins] { if {[string match $bank/* [get_full_name $pin]]} { lappend launch $pin } }
    foreach pin [all_registers -data_pins] { if {[string match $bank/* [get_full_name $pin]]} { lappend capture $pin } }
    with_output_to_variable text [list report_checks -from $launch -to $capture -path_delay min -fields {slew cap} -digits 2]
    puts $out "== $bank inside min\n$text"

    # Budgets count from the mean clock arrival at the bank's registers, as in its own sign-off:
    # an input may arrive at most one budget after it, and the top may take at most one budget
    # from an output, so the output's required time must lie at least the period less the budget
    # and the setup uncertainty after it. A boundary pin has no timing point of its own, so the
    # figures are taken at the bank's first cells on an input and at its last cell on an output,
    # and the whole wire across the edge counts against the top. A port joined to an inner net of
    # another name (the scan outputs) is read at the boundary pin itself, where the timers differ:
    # one takes the net's driver, the other does not.
    set clock_mean [mean [register_arrivals clk $bank]]
    dict set clock_means $bank $clock_mean
    foreach {direction pins} [list input $into output $out_of] {
        set groups {}
        foreach pin $pins {
            set port [get_property $pin name]
            set group [regsub {\[\d+\]$} $port {}]
            set cell_pins {}
            foreach cell_pin [get_pins -quiet -of_objects [get_nets -quiet $bank/$port]] {
                if {![get_property $cell_pin is_hierarchical] && [get_property $cell_pin direction] eq $direction} {
                    lappend cell_pins $cell_pin
                }
            }
            if {![llength $cell_pins]} { set cell_pins [list $pin] }
            set late {}
            foreach cell_pin $cell_pins {
                foreach times [pin_times [expr {$direction eq "input" ? "report_arrival" : "report_required"}] $cell_pin] {
                    foreach time [list [lindex $times 3] [lindex $times 5]] {
                        if {[string is double -strict $time]} { lappend late $time }
                    }
                }
            }
            if {![llength $late]} continue
            if {$direction eq "input"} {
                set time [tcl::mathfunc::max {*}$late]
                set used [expr {$time - $clock_mean}]
            } else {
                set time [tcl::mathfunc::min {*}$late]
                set used [expr {$period - $setup_uncertainty - ($time - $clock_mean)}]
            }
            if {![dict exists $groups $group] || $used > [lindex [dict get $groups $group] 1]} {
                dict set groups $group [list [expr {$time - $clock_mean}] $used [get_full_name $pin]]
            }
        }
        dict for {group figures} $groups {
            lassign $figures relative used pin
            set margin [expr {[budget_of $direction $group] - $used}]
            lappend budget_rows [list $bank $direction $group $relative $used $margin $pin]
            if {$margin < 0} { fail "$pin over its budget by [format %.2f [expr {-$margin}]] ps" }
        }
    }
}
close $out

set out [open $reports/budget.rpt w]
puts $out [format "%-8s %-7s %-18s %10s %10s %10s  %s" bank kind group after_mean used margin worst_pin]
foreach row $budget_rows {
    lassign $row bank kind group relative used margin pin
    puts $out [format "%-8s %-7s %-18s %10.2f %10.2f %10.2f  %s" $bank $kind $group $relative $used $margin $pin]
}
dict for {bank time} $clock_means { puts $out [format "mean clock arrival at the registers of %s: %.2f ps" $bank $time] }
puts $out [format "budget %g ps in and %g ps out, period %g ps, setup uncertainty %g ps" [dict get $budgets input] [dict get $budgets output] $period $setup_uncertainty]
dict for {key value} $group_budgets { puts $out [format "budget of %s: %g ps" $key $value] }
close $out

# summary
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
set margins {input {} output {}}
foreach row $budget_rows {
    lassign $row bank kind group relative used margin
    dict lappend margins $kind $margin
}
set worst {}
foreach kind {input output} {
    set values [dict get $margins $kind]
    if {[llength $values]} { lappend worst [format %+.2f [tcl::mathfunc::min {*}$values]] } else { lappend worst n/a }
}
set line [format "flat timing %s %s: setup WNS %+.2f TNS %.2f, hold WNS %+.2f TNS %.2f, budget margin in %s out %s ps, unannotated %d: %s" \
    $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns {*}$worst [llength $unannotated] $verdict]
set out [open $reports/summary.txt w]
puts $out $line
foreach text $failures { puts $out "  $text" }
close $out
puts $line
exit [expr {[llength $failures] ? 1 : 0}]
