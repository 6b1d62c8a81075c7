# LEAF BALANCING
# The tree builder balances its branches only coarsely: on the partition of 7de9c64 a few leaf nets ran
# 0.2 ns ahead of the rest, which took its register skew to 0.42 ns while 98% of its registers lay within
# 0.26 ns. After the tree, each leaf net whose registers arrive more than a window ahead of the latest
# register gets buffers in front of its loads. A stronger driver for a late leaf was tried and made it later,
# since its larger input slowed the branch above it.

proc leaf_latency {pin clock corner} {
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $found $clock $corner]} {
        return ""
    }
    return [dict get $found $clock $corner]
}

# Mean slow-corner latency of the registers of one clock on each leaf net, and the median over them
proc leaf_latencies {clock} {
    sta::worst_slack_cmd max
    set leaves {}
    set all {}
    foreach pin [sta::all_registers -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
        set latency [leaf_latency $pin $clock slow]
        if {$latency eq ""} continue
        dict lappend leaves [[$iterm getNet] getName] $latency
        lappend all $latency
    }
    set sorted [lsort -real $all]
    set median [lindex $sorted [expr {[llength $sorted] / 2}]]
    set means {}
    dict for {name values} $leaves {
        dict set means $name [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
    return [list $median $means [lindex $sorted 0] [lindex $sorted end]]
}

proc balance_leaves {clock window delay_buffer rounds report} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $delay_buffer]
    set added 0
    set channel [open $report w]
    # The window hangs from the latest register before any buffer is added, so that a leaf that a buffer
    # takes past it does not drag the window after it
    estimate_parasitics -placement
    set reference [lindex [leaf_latencies $clock] 3]
    for {set round 1} {$round <= $rounds} {incr round} {
        estimate_parasitics -placement
        lassign [leaf_latencies $clock] median means earliest latest
        set low [expr {$reference - $window}]
        puts $channel [format "round %d: registers from %.3f to %.3f ns, median %.3f ns, window from %.3f ns" \
            $round [expr {$earliest * 1e9}] [expr {$latest * 1e9}] [expr {$median * 1e9}] [expr {$low * 1e9}]]
        set changed 0
        dict for {name mean} $means {
            set net [$block findNet $name]
            if {[$net getFirstOutput] eq "NULL"} continue
            if {$mean < $low} {
                # One buffer in front of the loads, at their centre
                set loads {}
                foreach iterm [$net getITerms] {
                    if {[$iterm isInputSignal]} {
                        lappend loads $iterm
                    }
                }
                set xs [lmap load $loads {lindex [load_location $load] 0}]
                set ys [lmap load $loads {lindex [load_location $load] 1}]
                incr added
                while {[$block findInst clock_leaf_delay_$added] ne "NULL"} {
                    incr added
                }
                set buffer [odb::dbInst_create $block $master clock_leaf_delay_$added]
                set branch [odb::dbNet_create $block clock_leaf_delay_net_$added]
                $branch setSigType CLOCK
                $buffer setLocation [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
                    [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
                $buffer setPlacementStatus PLACED
                foreach load $loads {
                    $load disconnect
                    $load connect $branch
                }
                [$buffer findITerm A] connect $net
                [$buffer findITerm X] connect $branch
                incr changed
                puts $channel [format "  early %-60s %.3f ns, buffer %s" $name [expr {$mean * 1e9}] [$buffer getName]]
            }
        }
        if {!$changed} break
    }
    estimate_parasitics -placement
    lassign [leaf_latencies $clock] median means earliest latest
    puts $channel [format "after: registers from %.3f to %.3f ns, median %.3f ns" [expr {$earliest * 1e9}] \
        [expr {$latest * 1e9}] [expr {$median * 1e9}]]
    close $channel
    puts [exec cat $report]
}
