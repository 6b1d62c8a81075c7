# The old endpoints are every endpoint but the new logic's, so that the worst old path can be compared
# before and after the edit
proc report_old_slack {stage} {
    global report repair_corners
    set channel [open $report a]
    foreach corner $repair_corners {
        foreach delay {max min} {
            set command [list report_checks -scenes $corner -path_delay $delay -group_path_count 100000 \
                -endpoint_path_count 1 -format end -slack_max 1e9]
            sta::with_output_to_variable text $command
            set worst ""
            set worst_endpoint ""
            set endpoints 0
            foreach {line endpoint slack} [regexp -all -inline -line {^(\S+).*\s(-?\d+\.\d+)\s+\((?:MET|VIOLATED)\)$} $text] {
                if {[string match {*b_write_data*/D} $endpoint] || [string match {*saturated*/D} $endpoint]} continue
                incr endpoints
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                    set worst_endpoint $endpoint
                }
            }
            if {!$endpoints} {
                error "eco: no old endpoint read from the $corner [expr {$delay eq "max" ? "setup" : "hold"}] report"
            }
            set line [format "%-12s %-5s %-5s WNS %7s ns  at %s  (%d old endpoints)" $stage $corner \
                [expr {$delay eq "max" ? "setup" : "hold"}] $worst $worst_endpoint $endpoints]
            puts $line
            puts $channel $line
        }
    }
    close $channel
}
