source [file dirname [info script]]/load.tcl
source $flow_dir/backend.tcl
source $flow_dir/fanout_trees.tcl
source $flow_dir/clock_balance.tcl

open_corner_checkpoint place
read_constraints [flow_sdc_files]
set_flow_rc $repair_corners
set_dont_use $dont_use
set_routing_layers -signal [join $routing_layers($design) -]
set block [ord::get_db_block]
set report $out/cts_timing.rpt
file delete $report

# SRAM CLOCK PINS
# The tree builder would give the lane SRAMs a macro tree of their own, balanced against nothing. Their
# clock pins leave the clock net before the tree is built and get their own early branch after it.
set clock_net [$block findNet clk]
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend srams $inst
        foreach pin {A_CLK B_CLK} {
            [$inst findITerm $pin] disconnect
        }
    }
}

# CLOCK TREE
# The kit's fanout limit of 8 holds on clock nets too, hence the cluster size
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -distance_between_buffers $cts_buffer_distance -repair_clock_nets

# CLOCK FANOUT
# The tree builder leaves the top buffer of a few gated branches with 16 loads, over the kit's limit of 8
# that holds on clock nets too. Their loads are split by location behind buffers of their own.
set split_master [[ord::get_db] findMaster $cts_split_buffer]
set split_count 0
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]] || [[$inst findITerm X] getNet] eq "NULL"} continue
    set net [[$inst findITerm X] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] <= $cts_cluster_size} continue
    foreach group [split_loads $loads $cts_cluster_size] {
        incr split_count
        set buffer [odb::dbInst_create $block $split_master clock_split_$split_count]
        set branch [odb::dbNet_create $block clock_split_net_$split_count]
        $branch setSigType CLOCK
        set xs [lmap load $group {lindex [load_location $load] 0}]
        set ys [lmap load $group {lindex [load_location $load] 1}]
        $buffer setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
            [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
        $buffer setPlacementStatus PLACED
        foreach load $group {
            $load disconnect
            $load connect $branch
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $branch
    }
    puts "cts: [$net getName] split, [llength $loads] loads"
}
detailed_placement -max_displacement $detail_max_displacement
set ::clock_tree_built 1
read_constraints [flow_sdc_files]

# LEAF BALANCE
balance_leaves clk $clock_leaf_window $clock_leaf_buffer $clock_leaf_rounds $out/cts_leaves.rpt
detailed_placement -max_displacement $detail_max_displacement
estimate_parasitics -placement

# REGISTERS AROUND EACH SRAM
# The registers that drive an SRAM's inputs or take its read data, through buffers and inverters
proc is_flop {inst} {
    return [expr {[[$inst getMaster] isSequential] && [$inst findITerm CLK] ne "NULL" && ![[$inst getMaster] isBlock]}]
}

proc passes_through {inst} {
    return [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]
}

proc registers_around {sram} {
    set found {}
    foreach iterm [$sram getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] in {A_CLK B_CLK}} continue
        set nets [list $net]
        for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
            set next {}
            foreach net $nets {
                set cells {}
                if {[$iterm isInputSignal]} {
                    set driver [$net getFirstOutput]
                    if {$driver ne "NULL"} {
                        lappend cells [$driver getInst]
                    }
                } else {
                    foreach load [$net getITerms] {
                        if {[$load isInputSignal]} {
                            lappend cells [$load getInst]
                        }
                    }
                }
                foreach cell $cells {
                    if {[is_flop $cell]} {
                        dict set found [$cell getName] $cell
                    } elseif {[passes_through $cell]} {
                        if {[$iterm isInputSignal]} {
                            lappend next [[$cell findITerm A] getNet]
                        } else {
                            foreach output [$cell getITerms] {
                                if {[$output isOutputSignal]} {
                                    lappend next [$output getNet]
                                }
                            }
                        }
                    }
                }
            }
            set nets [lsearch -all -inline -not -exact $next NULL]
        }
    }
    return [dict values $found]
}

# The path iterators read stale arrivals until timing is updated
proc clock_latency {pin corner} {
    sta::worst_slack_cmd max
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $found clk $corner]} {
        return ""
    }
    return [dict get $found clk $corner]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Latency of every register clock pin by instance name
set sram_pins {}
foreach cell [get_cells -filter "ref_name =~ RM_IHPSG13*" *] {
    foreach pin [get_pins -of_objects $cell] {
        set iterm [sta::sta_to_db_pin $pin]
        dict set sram_pins [[$iterm getInst] getName] [[$iterm getMTerm] getName] $pin
    }
}
set register_latency {}
foreach pin [sta::all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [[$iterm getInst] getMaster] eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
    dict set register_latency [[$iterm getInst] getName] [list [clock_latency $pin slow] [clock_latency $pin fast]]
}

# TAPS OF THE UNGATED TREE
# Only buffers between the clock port and the clock gates can feed an SRAM branch, since a tap behind a
# gate would stop the SRAM with that gate's enable
set taps {}
set nets [list $clock_net]
while {[llength $nets]} {
    set next {}
    foreach net $nets {
        foreach load [$net getITerms] {
            set cell [$load getInst]
            if {[$load isInputSignal] && [regexp {^sg13g2_buf_} [[$cell getMaster] getName]]} {
                set branch [[$cell findITerm X] getNet]
                if {$branch ne "NULL"} {
                    lappend taps $cell
                    lappend next $branch
                }
            }
        }
    }
    set nets $next
}
set tap_arrival {}
foreach tap $taps {
    dict set tap_arrival [$tap getName] [clock_latency [get_pins [$tap getName]/X] slow]
}
puts "cts: [llength $taps] buffers in the ungated tree"

# EARLY SRAM BRANCHES
# Each SRAM's two clock pins are driven by one buffer beside them, fed from the ungated tree where it
# arrives early enough that the pins lead the registers around them by about sram_clock_lead. The
# branch delay is estimated from the distance, then measured, and the next tap is tried while the lead
# lies outside the window.
proc center {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc sram_pin_latency {sram corner} {
    global sram_pins
    set values {}
    foreach name {A_CLK B_CLK} {
        lappend values [clock_latency [dict get $sram_pins [$sram getName] $name] $corner]
    }
    return [tcl::mathfunc::max {*}$values]
}

set buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
set branch_summary {}
foreach sram $srams {
    set around [registers_around $sram]
    set latencies {}
    foreach register $around {
        lappend latencies [lindex [dict get $register_latency [$register getName]] 0]
    }
    set target [expr {[mean $latencies] - $sram_clock_lead}]

    lassign [center [[$sram findITerm A_CLK] getBBox]] ax ay
    lassign [center [[$sram findITerm B_CLK] getBBox]] bx by
    set pin_x [expr {($ax + $bx) / 2}]
    set sram_box [$sram getBBox]
    set facing_up [expr {$ay > ([$sram_box yMin] + [$sram_box yMax]) / 2}]
    set pin_y [expr {$facing_up ? $ay + 1000 * ($partition_sram_halo + 2) : $ay - 1000 * ($partition_sram_halo + 2)}]

    set ranked {}
    dict for {name arrival} $tap_arrival {
        if {$arrival eq ""} continue
        lassign [center [[$block findInst $name] getBBox]] tx ty
        set distance [expr {(abs($tx - $pin_x) + abs($ty - $pin_y)) / 1e3}]
        set estimate [expr {$arrival + $sram_branch_delay + $sram_branch_delay_per_um * $distance}]
        lappend ranked [list [expr {abs($estimate - $target)}] $name]
    }
    set ranked [lsort -real -index 0 $ranked]

    set branch_net [odb::dbNet_create $block "[$sram getName]_clock"]
    set buffer [odb::dbInst_create $block $buffer_master "[$sram getName]_clock_buffer"]
    $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm X] connect $branch_net
    foreach pin {A_CLK B_CLK} {
        [$sram findITerm $pin] connect $branch_net
    }
    set chosen ""
    foreach entry [lrange $ranked 0 7] {
        set tap [$block findInst [lindex $entry 1]]
        set input [$buffer findITerm A]
        if {[$input getNet] ne "NULL"} {
            $input disconnect
        }
        $input connect [[$tap findITerm X] getNet]
        estimate_parasitics -placement
        set lead [expr {$target + $sram_clock_lead - [sram_pin_latency $sram slow]}]
        puts [format "cts: [$sram getName] from [$tap getName], lead %.3f ns" [expr {$lead * 1e9}]]
        if {abs($lead - $sram_clock_lead) <= $sram_clock_lead_tolerance} {
            set chosen [$tap getName]
            break
        }
    }
    if {$chosen eq ""} {
        error "cts: no tap gives [$sram getName] a lead within the window"
    }
    lappend branch_summary [list $sram [llength $around] [mean $latencies] $chosen]
}
detailed_placement -max_displacement $detail_max_displacement
estimate_parasitics -placement

# SRAM BRANCH REPORT
set channel [open $out/cts_sram.rpt w]
puts $channel [format "%-48s %9s %-6s %11s %11s %8s" SRAM registers corner "registers" "SRAM pins" lead]
foreach entry $branch_summary {
    lassign $entry sram count slow_mean tap
    foreach corner $repair_corners index {0 1} {
        set values {}
        foreach register [registers_around $sram] {
            lappend values [lindex [dict get $register_latency [$register getName]] $index]
        }
        set register_mean [mean $values]
        set pin_latency [sram_pin_latency $sram $corner]
        puts $channel [format "%-48s %9d %-6s %8.3f ns %8.3f ns %5.3f ns" [$sram getName] $count $corner \
            [expr {$register_mean * 1e9}] [expr {$pin_latency * 1e9}] [expr {($register_mean - $pin_latency) * 1e9}]]
    }
    puts $channel "  tap [lindex $entry 3]"
}
close $channel
puts [exec cat $out/cts_sram.rpt]

# SRAM HOLD BEFORE REPAIR
set channel [open $out/cts_sram_hold.rpt w]
foreach sram $srams {
    set inputs {}
    foreach iterm [$sram getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ni {A_CLK B_CLK}} {
            lappend inputs [dict get $sram_pins [$sram getName] [[$iterm getMTerm] getName]]
        }
    }
    foreach corner $repair_corners {
        lassign [corner_slack $corner min $inputs] worst total failing
        if {$worst eq ""} {
            error "cts: no hold check reaches the inputs of [$sram getName]"
        }
        puts $channel [format "%-48s %-5s pins %4d  worst hold slack %7.3f ns  TNS %8.2f ns  failing %4d" \
            [$sram getName] $corner [llength $inputs] $worst $total $failing]
    }
}
close $channel
puts [exec cat $out/cts_sram_hold.rpt]
report_corner_slack "tree" $report
report_clock_skew >> $out/cts_skew.rpt

# SETUP AND HOLD REPAIR
# Both corners are loaded, so setup is repaired against the slow corner and hold against both
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_utilization $repair_max_utilization($design)
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_max_utilization($design) \
    -max_buffer_percent 20
detailed_placement -max_displacement $detail_max_displacement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# REPORTS
check_constraints $out/cts_check_setup.rpt
report_corner_slack "repaired" $report
report_checks -path_delay max -scenes slow -group_path_count 5 -format end >> $report
report_checks -path_delay min -scenes fast -group_path_count 5 -format end >> $report
report_design_area >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts [exec cat $report]

save_checkpoint cts
