proc input_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc port_net_inward {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    while {$net ne "NULL"} {
        set loads [input_loads $net]
        if {[llength $loads] != 1 || ![string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} break
        set net [[[[lindex $loads 0] getInst] findITerm X] getNet]
    }
    return $net
}

proc port_net_outward {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} break
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $net
}

# The clock port that reaches a register, through clock gates and buffers
proc clock_source {inst} {
    set net [[$inst findITerm CLK] getNet]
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
    error "scan: no clock port reaches [$inst getName]"
}

proc scan_unit_location {unit} {
    lassign [[lindex $unit 0] getLocation] x y
    return [list [expr {$x / 1e3}] [expr {$y / 1e3}]]
}

# Units are ordered up the west half of their strip and back down the east half, in bands of rows, so
# that a chain starts and ends near the south edge where the scan ports are
proc order_scan_units {units band} {
    set located {}
    foreach unit $units {
        lappend located [list {*}[scan_unit_location $unit] $unit]
    }
    set located [lsort -real -index 0 $located]
    set half [expr {[llength $located] / 2}]
    set ordered {}
    foreach part [list [lrange $located 0 [expr {$half - 1}]] [lrange $located $half end]] direction {1 -1} {
        set keyed {}
        foreach entry $part {
            lassign $entry x y unit
            set row [expr {int(floor($y / $band))}]
            set sweep [expr {$row % 2 ? -$x : $x}]
            lappend keyed [list [expr {$direction * $row}] $sweep $unit]
        }
        foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
            lappend ordered [lindex $entry 2]
        }
    }
    return $ordered
}

proc connect_iterm {iterm net} {
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

proc output_net {inst} {
    set iterm [$inst findITerm Q]
    if {[$iterm getNet] eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $iterm connect $net
    }
    return [$iterm getNet]
}

proc stitch_scan_chains {chains_by_clock max_length report} {
    global scan_out_buffer
    set block [ord::get_db_block]

    # SCAN REGISTERS
    set registers {}
    foreach inst [$block getInsts] {
        if {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL"} {
            dict lappend registers [clock_source $inst] $inst
        }
    }

    # SYNCHRONIZER PAIRS
    # A synchronizer's first stage is followed in the chain by its own second stage, so that its output
    # feeds one register only and no chain ends on it
    set units_by_clock {}
    dict for {clock insts} $registers {
        set following {}
        foreach inst $insts {
            if {![string match *stage1_q* [$inst getName]]} continue
            foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
                if {[[$iterm getMTerm] getName] eq "D" && [[$iterm getInst] findITerm SCD] ne "NULL"} {
                    dict set following $inst [$iterm getInst]
                }
            }
            if {![dict exists $following $inst]} {
                error "scan: synchronizer stage [$inst getName] drives no second stage"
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
        dict set units_by_clock $clock $units
    }

    # FREE SCAN PORTS
    # Scan ports that the RTL leaves open (inputs with no load, outputs tied low) take the chains in index order
    set free_in {}
    set free_out {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[string match scan_in* $name]} {
            set net [port_net_inward $name]
            if {$net eq "NULL" || ![llength [input_loads $net]]} {
                lappend free_in $name
            }
        } elseif {[string match scan_out* $name]} {
            set net [port_net_outward $name]
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
                lappend free_out $name
            }
        }
    }
    set free_in [lsort -dictionary $free_in]
    set free_out [lsort -dictionary $free_out]
    set needed [tcl::mathop::+ {*}[dict values $chains_by_clock]]
    if {[llength $free_in] != $needed || [llength $free_out] != $needed} {
        error "scan: $needed chains need as many open scan_in and scan_out ports, found [llength $free_in] and [llength $free_out]"
    }

    set scan_enable [port_net_inward scan_en]
    set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / 1e3}]
    set channel [open $report w]
    set index 0
    dict for {clock count} $chains_by_clock {
        if {![dict exists $units_by_clock $clock]} {
            error "scan: no scan registers on clock $clock"
        }
        set units [dict get $units_by_clock $clock]
        set located [lsort -real -index 0 [lmap unit $units {list [lindex [scan_unit_location $unit] 0] $unit}]]
        set total [llength [concat {*}$units]]
        set position 0
        set taken 0
        for {set chain 0} {$chain < $count} {incr chain} {
            set target [expr {($chain + 1) * $total / $count}]
            set members {}
            while {$position < [llength $located] && ($taken < $target || $chain == $count - 1)} {
                set unit [lindex $located $position 1]
                lappend members $unit
                incr taken [llength $unit]
                incr position
            }
            set length [llength [concat {*}$members]]
            # The length limit is judged by the floorplan check, so that an over-long chain still reaches placement
            if {$length > $max_length} {
                utl::warn FLW 1 "scan: chain $index on $clock has $length registers, over $max_length"
            }

            # STITCH
            set scan_in [lindex $free_in $index]
            set scan_out [lindex $free_out $index]
            set net [port_net_inward $scan_in]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "${scan_in}_chain"]
                [$block findBTerm $scan_in] connect $net
            }
            set first ""
            set last ""
            foreach unit [order_scan_units $members [expr {4 * $row_height}]] {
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
            set out_net [port_net_outward $scan_out]
            set driver [$out_net getFirstOutput]
            if {$driver ne "NULL"} {
                $driver disconnect
            }
            foreach load [$out_net getITerms] {
                $load disconnect
                $load connect $net
            }
            foreach bterm [$out_net getBTerms] {
                $bterm disconnect
                $bterm connect $net
            }
            odb::dbNet_destroy $out_net
            # A scan output that the RTL ties low gets no port buffer from buffer_ports, so the chain's
            # last register would drive the port itself: it gets a buffer of its own
            if {[llength [$net getBTerms]]} {
                set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_buffer] scan_out_buffer_$index]
                set port_net [odb::dbNet_create $block scan_out_port_$index]
                lassign [$last getLocation] x y
                $buffer setLocation $x $y
                $buffer setPlacementStatus PLACED
                foreach bterm [$net getBTerms] {
                    $bterm disconnect
                    $bterm connect $port_net
                }
                [$buffer findITerm A] connect $net
                [$buffer findITerm X] connect $port_net
            }
            puts $channel [format "%-12s %-12s %-8s %5d  %s .. %s" $scan_in $scan_out $clock $length [$first getName] [$last getName]]
            incr index
        }
    }
    close $channel

    # UNUSED TIES
    foreach inst [$block getInsts] {
        if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
        set used 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] + [llength [[$iterm getNet] getBTerms]] > 1} {
                set used 1
            }
        }
        if {!$used} {
            odb::dbInst_destroy $inst
        }
    }
}
