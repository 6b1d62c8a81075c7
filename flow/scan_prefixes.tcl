source [file dirname [info script]]/load.tcl
source $flow_dir/scan_chains.tcl

# TOP REGISTERS AHEAD OF THE PARTITION CHAINS
# The top's own clk registers outnumber what its two clk chains may hold (3,673 against two chains under
# 1,600 each), while each partition chain that passes through the top holds only about 1,144. After the
# chains are stitched at global placement, the top's registers on a partition's clock are therefore shared
# out again: every chain on that clock, the top's own and the partition chains, comes to about the same
# length, and the top registers nearest to each partition scan_in pin are stitched ahead of it. No port is
# added. The top's chain report is rewritten, and the registers ahead of each partition pin are listed in
# scan_chains_prefixes.rpt.

open_checkpoint global_place
set block [ord::get_db_block]
set report $out/scan_chains.rpt
set prefix_report $out/scan_chains_prefixes.rpt
set partition_scan_report $::env(PARTITION_SCAN_REPORT)

proc read_chain_report {path} {
    if {![file exists $path]} {
        error "scan prefixes: the chain report $path does not exist"
    }
    set channel [open $path]
    set lines [split [read $channel] "\n"]
    close $channel
    set chains {}
    foreach line $lines {
        if {[string trim $line] eq ""} continue
        if {![regexp {^(scan_in\[\d+\])\s+(scan_out\[\d+\])\s+(\S+)\s+(\d+)\s} $line -> scan_in scan_out clock length]} {
            error "scan prefixes: $path: line does not parse: $line"
        }
        lappend chains [list $scan_in $scan_out $clock $length]
    }
    if {![llength $chains]} {
        error "scan prefixes: $path lists no chains"
    }
    return $chains
}

# The clock port behind a net, through clock gates and buffers
proc net_clock_port {net} {
    for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set cell [$driver getInst]
        set input [$cell findITerm CLK]
        if {$input eq "NULL"} {
            set input [$cell findITerm A]
        }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    error "scan prefixes: no clock port drives [$net getName]"
}

# The common length on one clock: own * L + sum(max(0, L - inner)) = registers
proc balanced_chain_length {registers own inner_lengths} {
    set low 0
    set high [expr {$registers + [tcl::mathop::+ 0 {*}$inner_lengths]}]
    while {$low < $high} {
        set mid [expr {($low + $high) / 2}]
        set taken [expr {$own * $mid}]
        foreach inner $inner_lengths {
            incr taken [expr {max(0, $mid - $inner)}]
        }
        if {$taken >= $registers} {
            set high $mid
        } else {
            set low [expr {$mid + 1}]
        }
    }
    return $low
}

proc iterm_location {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2e3}] [expr {([$box yMin] + [$box yMax]) / 2e3}]]
}

# The load at a chain's end: the input of the first buffer towards the scan_out port, or the port itself
proc chain_end_load {scan_out} {
    set bterm [[ord::get_db_block] findBTerm $scan_out]
    set load $bterm
    set net [$bterm getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} break
        set load [[$driver getInst] findITerm A]
        set net [$load getNet]
    }
    return $load
}

proc move_load {load net} {
    $load disconnect
    $load connect $net
}

# Registers, and synchronizer pairs kept together, on one clock port
proc clock_units {clock} {
    set insts {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL" && [clock_source $inst] eq $clock} {
            lappend insts $inst
        }
    }
    set following {}
    foreach inst $insts {
        if {![string match *stage1_q* [$inst getName]]} continue
        foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
            if {[[$iterm getMTerm] getName] eq "D" && [[$iterm getInst] findITerm SCD] ne "NULL"} {
                dict set following $inst [$iterm getInst]
            }
        }
        if {![dict exists $following $inst]} {
            error "scan prefixes: synchronizer stage [$inst getName] drives no second stage"
        }
    }
    set paired [dict values $following]
    set units {}
    foreach inst $insts {
        if {$inst in $paired} continue
        if {[dict exists $following $inst]} {
            lappend units [list $inst [dict get $following $inst]]
        } else {
            lappend units [list $inst]
        }
    }
    return $units
}

# Stitches units from the net onwards and returns the last register's output net
proc stitch_units {net units scan_enable} {
    global first last
    set first ""
    foreach unit $units {
        foreach inst $unit {
            connect_iterm [$inst findITerm SCD] $net
            connect_iterm [$inst findITerm SCE] $scan_enable
            set net [output_net $inst]
            if {$first eq ""} {
                set first $inst
            }
            set last $inst
        }
    }
    return $net
}

# PARTITION CHAINS
set partition_chains {}
foreach chain [read_chain_report $partition_scan_report] {
    lassign $chain scan_in scan_out clock length
    dict set partition_chains $scan_in [list $clock $length]
}
set own_chains [read_chain_report $report]
set own_ports [lmap chain $own_chains {lindex $chain 0}]
set inner_by_clock {}
foreach entry [lsort -dictionary -index 0 [lmap b [$block getBTerms] {list [$b getName] $b}]] {
    set name [lindex $entry 0]
    if {![string match scan_in* $name] || $name in $own_ports} continue
    set pins {}
    foreach iterm [input_loads [port_net_inward $name]] {
        if {[[[$iterm getInst] getMaster] isBlock] && [string match scan_in* [[$iterm getMTerm] getName]]} {
            lappend pins $iterm
        }
    }
    if {[llength $pins] != 1} {
        error "scan prefixes: $name reaches [llength $pins] partition scan inputs"
    }
    set pin [lindex $pins 0]
    set pin_name [[$pin getMTerm] getName]
    if {![dict exists $partition_chains $pin_name]} {
        error "scan prefixes: [[$pin getInst] getName]/$pin_name is not in the partition's chain report"
    }
    lassign [dict get $partition_chains $pin_name] inner_clock inner_length
    set clock [net_clock_port [[[$pin getInst] findITerm $inner_clock] getNet]]
    dict lappend inner_by_clock $clock [list $name $pin $inner_length]
}

set scan_enable [port_net_inward scan_en]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / 1e3}]
set prefix_channel [open $prefix_report w]
set rewritten {}
set own_by_clock {}
set index 0
foreach chain $own_chains {
    lassign $chain scan_in scan_out clock length
    dict lappend own_by_clock $clock [list $index $scan_in $scan_out $length]
    incr index
}
foreach chain $own_chains {
    lassign $chain scan_in scan_out clock length
    if {![dict exists $inner_by_clock $clock]} {
        lappend rewritten [list $scan_in $scan_out $clock]
    }
}
dict for {clock entries} $inner_by_clock {
    if {![dict exists $own_by_clock $clock]} {
        error "scan prefixes: the top has no chain of its own on $clock"
    }
    set own [dict get $own_by_clock $clock]
    set units [clock_units $clock]
    set registers [llength [concat {*}$units]]
    set length [balanced_chain_length $registers [llength $own] [lmap entry $entries {lindex $entry 2}]]
    puts "scan prefixes: $registers top registers on $clock, [llength $own] own chains and [llength $entries] partition chains, balanced at $length"

    # Ahead of each partition pin, the registers nearest to it, stitched towards it
    foreach entry $entries {
        lassign $entry name pin inner
        set wanted [expr {max(0, $length - $inner)}]
        if {$wanted == 0} continue
        lassign [iterm_location $pin] pin_x pin_y
        set keyed [lmap unit $units {
            lassign [scan_unit_location $unit] x y
            list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $unit
        }]
        set taken {}
        set count 0
        set units {}
        foreach item [lsort -real -index 0 $keyed] {
            if {$count < $wanted} {
                lappend taken $item
                incr count [llength [lindex $item 1]]
            } else {
                lappend units [lindex $item 1]
            }
        }
        set ordered [lmap item [lsort -real -decreasing -index 0 $taken] {lindex $item 1}]
        set net [port_net_inward $name]
        $pin disconnect
        set net [stitch_units $net $ordered $scan_enable]
        $pin connect $net
        if {$count + $inner >= $scan_max_length} {
            utl::warn FLW 2 "scan prefixes: chain from $name holds $count top and $inner partition registers, over $scan_max_length"
        }
        puts $prefix_channel [format "%-12s %-24s %-8s %5d  %s .. %s" $name "[[$pin getInst] getName]/[[$pin getMTerm] getName]" \
            $clock $count [$first getName] [$last getName]]
    }

    # The rest on the top's own chains, split by x as at global placement
    set located [lsort -real -index 0 [lmap unit $units {list [lindex [scan_unit_location $unit] 0] $unit}]]
    set total [llength [concat {*}$units]]
    set position 0
    set taken 0
    set chain_number 0
    foreach chain $own {
        lassign $chain index scan_in scan_out old_length
        set target [expr {($chain_number + 1) * $total / [llength $own]}]
        set members {}
        while {$position < [llength $located] && ($taken < $target || $chain_number == [llength $own] - 1)} {
            set unit [lindex $located $position 1]
            lappend members $unit
            incr taken [llength $unit]
            incr position
        }
        set end_load [chain_end_load $scan_out]
        set net [stitch_units [port_net_inward $scan_in] [order_scan_units $members [expr {4 * $row_height}]] $scan_enable]
        move_load $end_load $net
        set member_count [llength [concat {*}$members]]
        if {$member_count >= $scan_max_length} {
            utl::warn FLW 3 "scan prefixes: chain $scan_in on $clock has $member_count registers, over $scan_max_length"
        }
        lappend rewritten [list $scan_in $scan_out $clock $member_count [$first getName] [$last getName]]
        incr chain_number
    }
}
close $prefix_channel

# The top's chain report, in port order; chains on clocks without partition chains are kept as they were
set old {}
foreach chain [split [exec cat $report] "\n"] {
    if {[regexp {^(scan_in\[\d+\])\s} $chain -> port]} {
        dict set old $port $chain
    }
}
set channel [open $report w]
foreach chain [lsort -dictionary -index 0 $rewritten] {
    if {[llength $chain] == 3} {
        puts $channel [dict get $old [lindex $chain 0]]
    } else {
        lassign $chain scan_in scan_out clock count first_name last_name
        puts $channel [format "%-12s %-12s %-8s %5d  %s .. %s" $scan_in $scan_out $clock $count $first_name $last_name]
    }
}
close $channel
puts [exec cat $report $prefix_report]
save_checkpoint global_place
