set check budgets
source [file dirname [info script]]/flat_design.tcl

# PARTITION BUDGETS
if {![file readable $::env(BUDGETS)]} {
    stop "budgets: no partition budgets for mode $mode in $::env(BUDGETS)"
}
set channel [open $::env(BUDGETS)]
set lines [split [string trim [read $channel]] \n]
close $channel
if {[lindex $lines end] ne "END"} {
    stop "budgets: $::env(BUDGETS) is incomplete"
}
set budgets {}
foreach line [lrange $lines 0 end-1] {
    set fields [split $line \t]
    switch [lindex $fields 0] {
        clock {
            lassign $fields - clock key value
            set partition_clock($clock,$key) [expr {$value * 1e-9}]
        }
        port {
            lassign $fields - port direction side delay clock reference_kind
            # With rise and fall given apart, the tighter delay binds
            set key [list $port $direction $side $clock $reference_kind]
            set delay [expr {$delay * 1e-9}]
            if {[dict exists $budgets $key]} {
                set other [dict get $budgets $key]
                set delay [expr {$side eq "max" ? min($delay, $other) : max($delay, $other)}]
            }
            dict set budgets $key $delay
        }
    }
}
if {![dict size $budgets]} {
    stop "budgets: the partition's constraints set no port delay"
}
foreach key [dict keys $budgets] {
    set clock [lindex $key 3]
    foreach item {period setup hold} {
        if {![info exists partition_clock($clock,$item)]} {
            stop "budgets: the partition's clock $clock has no $item"
        }
    }
    if {[get_clocks -quiet $clock] eq ""} {
        stop "budgets: the top has no clock $clock"
    }
    set period [sta::time_ui_sta [get_property [get_clocks $clock] period]]
    if {abs($period - $partition_clock($clock,period)) > 1e-12} {
        stop "budgets: $clock has a period of [ns $period] ns at the top and [ns $partition_clock($clock,period)] ns in the partition"
    }
}

# REFERENCE ARRIVAL OF EACH COPY
# The partition's budgets count from the clock arrival at its register nearest the mean arrival of all its
# registers (at_mean_arrival), the late arrival for -max and the early one for -min, as OpenSTA applies a
# -reference_pin. Each copy's reference is found here by the same rule among its own registers in the flat
# design, so that a budget means the same time in the partition's session and in every placed context. A
# budget without a reference pin counts from the clock edge at the copy's clock pin.
set latencies [::clock_arrival::all_latencies $sram_macros]
set report [open $out/budgets.rpt w]
puts $report "Partition budgets in the flat nsu_top, mode $mode, $corner corner (times in ns)"
puts $report "\nReference of each copy"
puts $report [format "%-14s %-6s %8s %8s %8s  %s" copy clock mean early late register]
foreach copy $copies {
    foreach clock [lsort -unique [lmap key [dict keys $budgets] {lindex $key 3}]] {
        if {![dict exists $latencies $clock]} {
            stop "budgets: $clock reaches no register"
        }
        set times {}
        dict for {pin scenes} [dict get $latencies $clock] {
            if {[string first $copy/ [get_full_name $pin]] == 0} {
                lappend times [lindex $scenes 1]
            }
        }
        if {![llength $times]} {
            stop "budgets: $clock reaches no register of $copy"
        }
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set ranked {}
        dict for {pin scenes} [dict get $latencies $clock] {
            if {[string first $copy/ [get_full_name $pin]] != 0} continue
            set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
            if {![dict exists $rising $clock]} continue
            lappend ranked [list [expr {abs([lindex [dict get $rising $clock] 1] - $mean)}] [get_full_name $pin] $pin]
        }
        if {![llength $ranked]} {
            stop "budgets: $clock reaches every register of $copy inverted"
        }
        set pin [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]
        set vertex [lindex [$pin vertices] 0]
        foreach side {min max} {
            set found [::clock_arrival::edges $vertex rise $side]
            set key [lsearch -inline -index 0 [dict keys $found] $clock]
            set reference($copy,$clock,$side) [dict get $found $key]
        }
        set reference($copy,$clock,mean) $mean
        puts $report [format "%-14s %-6s %8s %8s %8s  %s" $copy $clock [ns $mean] [ns $reference($copy,$clock,min)] \
            [ns $reference($copy,$clock,max)] [get_full_name $pin]]
    }
}

# DATA AT THE PINS
# A hierarchical pin has no timing node. An input's latest arrival is taken at the copy's own loads of the
# pin and its earliest at the top's driver. An output's required time and hold requirement are taken at the
# top's loads, since the copy's driver is often a register whose other loads stay inside. The required time
# is carried back to the copy's driver over the wire between them. Each wire to the pin is thus counted
# against the budget, which can only make a margin smaller.
proc pin_times {pins clock side what} {
    set times {}
    foreach pin $pins {
        foreach transition {rise fall} {
            set paths [[lindex [$pin vertices] end] path_iterator $transition $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {[string match "*(clock*" [$path tag]] || ![regexp {^\S+ \S+ \S+ (\S+) [\^v]} [$path tag] -> launch]} continue
                if {$launch ne $clock} {
                    lappend times [list $transition other $launch]
                    continue
                }
                set time [expr {$what eq "arrival" ? [$path arrival] : [$path required]}]
                if {abs($time) < 1e-3} {
                    lappend times [list $transition $clock $time]
                }
            }
            $paths finish
        }
    }
    return $times
}

proc extreme {pick times transition} {
    set values [lmap time $times {expr {[lindex $time 0] eq $transition && [lindex $time 1] ne "other" ? [lindex $time 2] : [continue]}}]
    return [expr {[llength $values] ? [tcl::mathfunc::$pick {*}$values] : ""}]
}

proc edge_pins {pin copy} {
    set inner_drivers {}
    set inner_loads {}
    set outer_drivers {}
    set outer_loads {}
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
        set other [$connected next]
        if {!([$other is_leaf] || [$other is_top_level_port])} continue
        set side [expr {[string first $copy/ [get_full_name $other]] == 0 ? "inner" : "outer"}]
        if {[$other is_driver]} {
            lappend ${side}_drivers $other
        }
        if {[$other is_load]} {
            lappend ${side}_loads $other
        }
    }
    $connected finish
    return [list $inner_drivers $inner_loads $outer_drivers $outer_loads]
}

sta::find_requireds
set rows {}
set misses {}
set constants 0
set unused {}
set short {}
foreach copy $copies {
    set worst($copy) {}
    dict for {key delay} $budgets {
        lassign $key port direction side clock reference_kind
        set pin [sta::find_pin $copy/$port]
        if {$pin eq "NULL"} {
            stop "budgets: $copy has no pin $port"
        }
        lassign [edge_pins $pin $copy] inner_drivers inner_loads outer_drivers outer_loads
        if {($direction eq "in" && ![llength $inner_loads]) || ($direction eq "out" && ![llength $outer_loads])} {
            dict set unused $copy/$port 1
            continue
        }
        if {$reference_kind eq "mean"} {
            set early $reference($copy,$clock,min)
            set late $reference($copy,$clock,max)
        } else {
            set early 1.0
            set late -1.0
            foreach load [lindex [edge_pins [sta::find_pin $copy/clk] $copy] 1] {
                dict for {key time} [::clock_arrival::edges [lindex [$load vertices] 0] rise min] {
                    set early [expr {[lindex $key 0] eq $clock ? min($early, $time) : $early}]
                }
                dict for {key time} [::clock_arrival::edges [lindex [$load vertices] 0] rise max] {
                    set late [expr {[lindex $key 0] eq $clock ? max($late, $time) : $late}]
                }
            }
        }
        switch $direction,$side {
            in,max {
                set times [pin_times $inner_loads $clock max arrival]
                set pick max
            }
            in,min {
                set times [pin_times $outer_drivers $clock min arrival]
                set pick min
            }
            out,max {
                set times {}
                set driver_times [pin_times $inner_drivers $clock max arrival]
                foreach load $outer_loads {
                    set load_times [pin_times [list $load] $clock max arrival]
                    set required_times [pin_times [list $load] $clock max required]
                    lappend times {*}[lmap time $required_times {expr {[lindex $time 1] eq "other" ? $time : [continue]}}]
                    foreach transition {rise fall} {
                        set required [extreme min $required_times $transition]
                        set load_arrival [extreme max $load_times $transition]
                        set driver_arrival [extreme max $driver_times $transition]
                        if {$required ne "" && $load_arrival ne "" && $driver_arrival ne ""} {
                            lappend times [list $transition $clock [expr {$required - ($load_arrival - $driver_arrival)}]]
                        }
                    }
                }
                set pick min
            }
            out,min {
                set times [pin_times $outer_loads $clock min required]
                set pick max
            }
        }
        set others [lsort -unique [lmap time $times {expr {[lindex $time 1] eq "other" ? [lindex $time 2] : [continue]}}]]
        set values [lmap time $times {expr {[lindex $time 1] eq "other" ? [continue] : [lindex $time 2]}}]
        if {[llength $others]} {
            lappend misses "$copy/$port: launched by [join $others {, }], for which the partition has no budget"
            continue
        }
        if {![llength $values]} {
            set leaves [concat $inner_drivers $inner_loads $outer_drivers $outer_loads]
            if {[llength $leaves] && [sta::pin_sim_logic_value [lindex $leaves 0]] in {0 1}} {
                incr constants
                continue
            }
            lappend misses "$copy/$port: no $side timing at the pin ($direction)"
            continue
        }
        set value [tcl::mathfunc::$pick {*}$values]
        # Outside the copy: the time from the reference edge to the pin, or from the pin to the
        # reference edge of the next cycle less the uncertainty that the partition's own check takes
        switch $direction,$side {
            in,max {
                set outside [expr {$value - $late}]
                set margin [expr {$delay - $outside}]
            }
            in,min {
                set outside [expr {$value - $early}]
                set margin [expr {$outside - $delay}]
            }
            out,max {
                set outside [expr {$partition_clock($clock,period) + $late - $partition_clock($clock,setup) - $value}]
                set margin [expr {$delay - $outside}]
            }
            out,min {
                set outside [expr {$value - $early - $partition_clock($clock,hold)}]
                set margin [expr {-$delay - $outside}]
            }
        }
        lappend rows [list $copy $port $direction $side $delay $outside $margin]
        set kind $direction,$side
        if {![dict exists $worst($copy) $kind] || $margin < [lindex [dict get $worst($copy) $kind] 0]} {
            dict set worst($copy) $kind [list $margin $port $delay $outside]
        }
        if {$margin < 0} {
            dict incr short $copy,$kind
        }
    }
}

# REPORTS
puts $report "\nWorst margin of each copy (budget less the time outside)"
puts $report [format "%-14s %-8s %8s  %s" copy budget margin pin]
foreach copy $copies {
    foreach kind {in,max in,min out,max out,min} {
        if {[dict exists $worst($copy) $kind]} {
            lassign [dict get $worst($copy) $kind] margin port
            puts $report [format "%-14s %-8s %8s  %s" $copy $kind [ns $margin] $port]
        } else {
            puts $report [format "%-14s %-8s %8s  %s" $copy $kind - "no timed pin"]
        }
    }
}
puts $report "\nPins without a comparable time"
foreach miss $misses {
    puts $report $miss
}
puts $report "\nEvery pin"
puts $report [format "%-14s %-24s %-4s %-4s %8s %8s %8s" copy pin way side budget outside margin]
foreach row [lsort -real -index 6 $rows] {
    lassign $row copy port direction side delay outside margin
    puts $report [format "%-14s %-24s %-4s %-4s %8s %8s %8s" $copy $port $direction $side [ns $delay] [ns $outside] [ns $margin]]
}
close $report

# VERDICT
set names {in,max "input -max" in,min "input -min" out,max "output -max" out,min "output -min"}
foreach copy $copies {
    foreach kind {in,max in,min out,max out,min} {
        if {![dict exists $worst($copy) $kind]} {
            result FAIL "budgets of $copy: no timed pin for the [dict get $names $kind] budgets"
            continue
        }
        lassign [dict get $worst($copy) $kind] margin port delay outside
        set count [expr {[dict exists $short $copy,$kind] ? [dict get $short $copy,$kind] : 0}]
        set line "budgets of $copy, [dict get $names $kind]: worst margin [ns $margin] ns at $port (budget [ns $delay] ns, [ns $outside] ns outside)"
        result [expr {$count ? "FAIL" : "PASS"}] "$line, $count pins short"
    }
}
foreach miss $misses {
    result FAIL $miss
}
result PASS "budgets: [llength $rows] pin budgets compared, $constants held constant, [dict size $unused] pins unused ([join [lsort -dictionary [dict keys $unused]] {, }])"
finish
