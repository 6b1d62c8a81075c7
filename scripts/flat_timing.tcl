set check flat_timing
source [file dirname [info script]]/flat_design.tcl

# SLACK AT EVERY ENDPOINT
set ends [find_timing_paths -path_delay min_max -group_path_count 10000000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -sort_by_slack]
if {![llength $ends]} {
    stop "timing: no endpoint is timed"
}
set kinds {setup hold recovery removal}
set kind_of_role {setup setup {output setup} setup hold hold {output hold} hold recovery recovery removal removal}
foreach kind $kinds {
    set count($kind) 0
    set failing($kind) {}
    set tns($kind) 0.0
}
# Path ends are freed by the next path search, so their figures are copied out here
foreach end $ends {
    set role [$end check_role]
    set kind [expr {[dict exists $kind_of_role $role] ? [dict get $kind_of_role $role] : $role}]
    if {$kind ni $kinds} {
        lappend kinds $kind
        set count($kind) 0
        set failing($kind) {}
        set tns($kind) 0.0
    }
    set slack [$end slack]
    if {![info exists worst($kind)]} {
        set worst($kind) $end
        set wns($kind) $slack
        set worst_pin($kind) [get_full_name [$end pin]]
    }
    incr count($kind)
    if {$slack < 0} {
        lappend failing($kind) [list $slack [get_full_name [$end pin]]]
        set tns($kind) [expr {$tns($kind) + $slack}]
    }
}

# REPORTS
set summary [open $out/flat_timing.rpt w]
puts $summary "Flat timing of nsu_top, mode $mode, $corner corner"
puts $summary [format "%-12s %10s %10s %9s %10s" check "WNS (ns)" "TNS (ns)" failing endpoints]
foreach kind $kinds {
    set figure [expr {$count($kind) ? [ns $wns($kind)] : "-"}]
    puts $summary [format "%-12s %10s %10s %9d %10d" $kind $figure [ns $tns($kind)] [llength $failing($kind)] $count($kind)]
}

set channel [open $out/failing_endpoints.rpt w]
foreach kind $kinds {
    foreach failure $failing($kind) {
        puts $channel [format "%-10s %9s  %s" $kind [ns [lindex $failure 0]] [lindex $failure 1]]
    }
}
close $channel

sta::set_report_path_format full_clock_expanded
sta::redirect_file_begin $out/worst_paths.rpt
foreach kind $kinds {
    if {$count($kind)} {
        sta::report_path_end $worst($kind)
    }
}
sta::redirect_file_end

# PATHS ACROSS A PARTITION EDGE
# Into a copy through its inputs, out of it through its outputs. The clock pin is left out, since only the
# clock network passes it.
puts $summary "\nWorst paths across a partition edge"
puts $summary [format "%-14s %-4s %-6s %10s  %s" copy way delay "slack (ns)" endpoint]
sta::redirect_file_begin $out/partition_edge_paths.rpt
foreach copy $copies {
    foreach way {in out} {
        set direction [expr {$way eq "in" ? "input" : "output"}]
        set pins [get_pins -quiet -filter "direction == $direction" $copy/*]
        set pins [lsearch -all -inline -not -exact $pins [get_pins $copy/clk]]
        foreach side {max min} {
            set edge_ends [find_timing_paths -through $pins -path_delay $side -group_path_count 3 \
                -endpoint_path_count 1 -sort_by_slack]
            if {![llength $edge_ends]} {
                puts $summary [format "%-14s %-4s %-6s %10s  %s" $copy $way $side - "no timed path"]
                continue
            }
            set first [lindex $edge_ends 0]
            puts $summary [format "%-14s %-4s %-6s %10s  %s" $copy $way $side [ns [$first slack]] [get_full_name [$first pin]]]
            foreach end $edge_ends {
                sta::report_path_end $end
            }
        }
    }
}
sta::redirect_file_end
close $summary

# VERDICT
foreach kind $kinds {
    if {!$count($kind)} {
        result PASS "$kind: no endpoint with this check"
        continue
    }
    set line "$kind: WNS [ns $wns($kind)] ns, TNS [ns $tns($kind)] ns, [llength $failing($kind)] of $count($kind) endpoints failing"
    if {[llength $failing($kind)]} {
        result FAIL "$line, worst at $worst_pin($kind)"
    } else {
        result PASS $line
    }
}
finish
