# CORNERS
# Setup and hold are repaired at the slow and the fast corner together from the clock tree on
set repair_corners {slow fast}

# CLOCK TREE
set cts_root_buffer sg13g2_buf_16
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8}
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 100
set cts_split_buffer sg13g2_buf_8
# Leaf nets are balanced into a window of 0.24 ns below the latest register, which leaves 0.11 ns of the
# specification's 0.35 ns register skew for routing
set clock_leaf_window 0.24e-9
set clock_leaf_buffer sg13g2_buf_8
set clock_leaf_rounds 3
set sram_clock_buffer sg13g2_buf_8
set sram_clock_lead 0.70e-9
set sram_clock_lead_tolerance 0.15e-9
set sram_branch_delay 0.05e-9
set sram_branch_delay_per_um 0.30e-12

# REPAIR
# Global routing's estimates read about 0.2 ns short of the extracted slow corner on the lane MACs
set setup_margin 0.15
set hold_margin 0.06
set slew_margin 20
set cap_margin 20

# ROUTING
set diode_cell sg13g2_antennanp
set congestion_iterations 50
set antenna_iterations 5
set antenna_ratio_margin 10
set detail_route_iterations 64
set routing_antenna_rounds 3

# FINISH
set routed_setup_margin 0.05
set routed_hold_margin 0.12
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
set rcx_rules $platform_dir/rcx_patterns.rules

proc open_corner_checkpoint {name} {
    global out design platform_dir sram_dir sram_macros cell_corner sram_corner repair_corners partition_views
    define_corners {*}$repair_corners
    foreach corner $repair_corners {
        read_liberty -corner $corner $platform_dir/lib/sg13g2_stdcell_$cell_corner($corner).lib
        foreach macro $sram_macros {
            read_liberty -corner $corner $sram_dir/lib/${macro}_$sram_corner($corner).lib
        }
        if {$design eq "nsu_top"} {
            read_liberty -corner $corner $partition_views/nsu_partition_[dict get {slow slow typical typ fast fast} $corner].lib
        }
    }
    read_db $out/$name.odb
}

# Worst slack, total negative slack and failing endpoints of one corner, from the endpoint report. The
# report is passed as a list, because with_output_to_variable runs its body in its own scope.
proc corner_slack {corner delay {endpoints {}}} {
    set command [list report_checks -scenes $corner -path_delay $delay -group_path_count 100000 \
        -endpoint_path_count 1 -format end -slack_max 1e9]
    if {[llength $endpoints]} {
        lappend command -to $endpoints
    }
    sta::with_output_to_variable text $command
    set worst ""
    set total 0.0
    set failing 0
    foreach {line slack} [regexp -all -inline -line {^\S+.*\s(-?\d+\.\d+)\s+\((?:MET|VIOLATED)\)$} $text] {
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
    }
    return [list $worst [format %.2f $total] $failing]
}

proc report_corner_slack {stage report} {
    global repair_corners
    set channel [open $report a]
    foreach corner $repair_corners {
        foreach delay {max min} {
            lassign [corner_slack $corner $delay] worst total failing
            set line [format "%-12s %-5s %-5s WNS %7s ns  TNS %9s ns  failing %5d" $stage $corner \
                [expr {$delay eq "max" ? "setup" : "hold"}] $worst $total $failing]
            puts $line
            puts $channel $line
        }
    }
    close $channel
}

# The placement and pins of every instance, and the pins of every net, before an edit of a routed design
proc routed_snapshot {} {
    set block [ord::get_db_block]
    set instances {}
    foreach inst [$block getInsts] {
        dict set instances [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    }
    set nets {}
    foreach net [$block getNets] {
        dict set nets [$net getName] [net_pins $net]
    }
    return [list $instances $nets]
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

# Wires of signal nets whose pins changed, or whose instances moved or changed master, are destroyed so
# that the incremental routes rebuild them; the rest keep their routing
proc destroy_touched_wires {snapshot} {
    lassign $snapshot instances nets
    set block [ord::get_db_block]
    set moved {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
        if {![dict exists $instances $name] || [dict get $instances $name] ne $now} {
            dict set moved $name 1
        }
    }
    set destroyed 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
        set touched [expr {![dict exists $nets [$net getName]] || [dict get $nets [$net getName]] ne [net_pins $net]}]
        if {!$touched} {
            foreach iterm [$net getITerms] {
                if {[dict exists $moved [[$iterm getInst] getName]]} {
                    set touched 1
                    break
                }
            }
        }
        if {$touched} {
            odb::dbWire_destroy [$net getWire]
            incr destroyed
        }
    }
    puts "eco: [dict size $moved] instances new, moved or resized; wires of $destroyed nets destroyed"
    return $destroyed
}
