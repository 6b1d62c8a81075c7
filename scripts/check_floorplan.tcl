set design $::env(DESIGN)
set out $::env(OUT)
set settings [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "flow/settings.tcl"}]
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$out/place.odb"}]
source flow/load.tcl
source $settings
source flow/scan_chains.tcl

# TARGETS
set target(aspect) 1.5
set target(start_utilization) 0.54
set target(channel_width) 40.0
set target(max_chain_length) 1600
set target(nsu_partition,top_layer) Metal5
set target(nsu_partition,supply_layer) TopMetal1
set target(nsu_partition,chains) {clk 3}
set target(nsu_top,top_layer) TopMetal1
set target(nsu_top,supply_layer) TopMetal2
set target(nsu_top,chains) {clk 3 clk_csr 1}
set target(nsu_top,partition_chains) 12

set misses {}
proc miss {text} {
    global misses
    lappend misses $text
    puts "MISS $text"
}
proc pass {text} {
    puts "ok   $text"
}
proc microns {value} {
    return [expr {$value / 1e3}]
}

# FLOW SETTINGS
if {[lindex $routing_layers($design) end] ne $target($design,top_layer)} {
    miss "settings: signals end on [lindex $routing_layers($design) end], the target is $target($design,top_layer)"
} else {
    pass "settings: signals on [join $routing_layers($design) -]"
}
if {$scan_max_length > $target(max_chain_length)} {
    miss "settings: chains may reach $scan_max_length registers, the target is under $target(max_chain_length)"
}
if {$scan_chains($design) ne $target($design,chains)} {
    miss "settings: chains $scan_chains($design), the target is $target($design,chains)"
} else {
    pass "settings: chains $scan_chains($design)"
}
if {$design eq "nsu_partition"} {
    if {abs($partition_utilization - $target(start_utilization)) > 1e-6 || abs($partition_aspect - $target(aspect)) > 1e-6} {
        miss "settings: starting utilization $partition_utilization and aspect $partition_aspect, the targets are $target(start_utilization) and $target(aspect)"
    } else {
        pass "settings: starting utilization $partition_utilization, aspect $partition_aspect"
    }
} elseif {$top_channel_width > $target(channel_width)} {
    miss "settings: channels of $top_channel_width um, the target is at most $target(channel_width) um"
}

# DATABASE
read_kit_views
if {$design eq "nsu_top"} {
    read_partition_views
}
read_db $database
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# UTILIZATION
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ne "CORE_SPACER"} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {[$core dx] * [$core dy] / 1e6}]

# SUPPLY PINS
set supply_layers {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                dict set supply_layers [[$box getTechLayer] getName] 1
            }
        }
    }
}
if {[dict keys $supply_layers] ne [list $target($design,supply_layer)]} {
    miss "grid: supply pins on [dict keys $supply_layers], the target is $target($design,supply_layer)"
} else {
    pass "grid: supply pins on $target($design,supply_layer)"
}

# SIGNAL PINS
proc pin_box {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] $layer]
}
proc pin_side {name} {
    set die [[ord::get_db_block] getDieArea]
    lassign [pin_box $name] lx ly ux uy
    if {$ly <= [microns [$die yMin]]} { return south }
    if {$uy >= [microns [$die yMax]]} { return north }
    if {$lx <= [microns [$die xMin]]} { return west }
    if {$ux >= [microns [$die xMax]]} { return east }
    return inside
}
set layer_names [lmap layer [[ord::get_db_tech] getLayers] {$layer getName}]
set top_index [lsearch $layer_names $target($design,top_layer)]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    set layer [lindex [pin_box [$bterm getName]] 4]
    if {[lsearch $layer_names $layer] > $top_index} {
        miss "pins: [$bterm getName] on $layer, above $target($design,top_layer)"
    }
}

# MACROS
proc macro_box {inst} {
    set box [$inst getBBox]
    return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach inst $macros {
    if {[$inst getOrient] ni {R0 MX}} {
        miss "macros: [$inst getName] is [$inst getOrient], only R0 and MX keep its rows upright"
    }
}

# HALOS
# No standard cell may sit in the keep-out around an SRAM
proc cells_inside {lx ly ux uy} {
    set found 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {[microns [$box xMax]] > $lx && [microns [$box xMin]] < $ux && [microns [$box yMax]] > $ly && [microns [$box yMin]] < $uy} {
            incr found
        }
    }
    return $found
}

# SCAN CHAINS
# Each chain is traced from its scan input through buffers to the next scan data pin, and into and out
# of partitions, up to a scan output
proc next_in_chain {net} {
    set frontier [list $net]
    set seen {}
    set found {}
    while {[llength $frontier]} {
        set net [lindex $frontier 0]
        set frontier [lrange $frontier 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD"} {
                lappend found [list register $inst]
            } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
                lappend found [list partition $inst [string map {scan_in scan_out} $pin]]
            } elseif {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
                set output [$inst findITerm X]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend frontier [$output getNet]
                }
            }
        }
    }
    return $found
}

# The clock port that reaches a partition's clock pin, through clock gates and buffers
proc pin_clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set input [[$driver getInst] findITerm CLK]
        if {$input eq "NULL"} {
            set input [[$driver getInst] findITerm A]
        }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return "none"
}

# A chain through a partition counts the registers inside it, from the partition's chain report
set partition_chain_lengths {}
if {$design eq "nsu_top"} {
    set partition_report [expr {[info exists ::env(PARTITION_SCAN_REPORT)] ? $::env(PARTITION_SCAN_REPORT) : "build/nsu_partition/scan_chains.rpt"}]
    if {![file exists $partition_report]} {
        miss "scan: the partition's chain report $partition_report does not exist"
    } else {
        set channel [open $partition_report]
        foreach line [split [read $channel] "\n"] {
            if {[string trim $line] eq ""} continue
            if {[regexp {^(scan_in\[\d+\])\s+scan_out\[\d+\]\s+(\S+)\s+(\d+)\s} $line -> pin clock length]} {
                dict set partition_chain_lengths $pin [list $clock $length]
            } else {
                miss "scan: $partition_report: line does not parse: $line"
            }
        }
        close $channel
    }
}

set chains {}
set partition_chains 0
set scan_total 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
        incr scan_total
    }
}
set covered 0
foreach bterm [lsort -dictionary -index 0 [lmap b [$block getBTerms] {list [$b getName] $b}]] {
    lassign $bterm name bterm
    if {![string match scan_in* $name]} continue
    set net [$bterm getNet]
    set length 0
    set clocks {}
    set last ""
    set through_partition 0
    set inner_registers 0
    set end ""
    for {set step 0} {$net ne "NULL" && $step < 100000} {incr step} {
        set next [next_in_chain $net]
        if {[llength $next] != 1} {
            miss "scan: chain from $name splits or stops after $length registers at [$net getName] ([llength $next] successors: [lmap entry $next {lindex $entry 0}])"
            break
        }
        lassign [lindex $next 0] kind object pin
        if {$kind eq "port"} {
            set end $object
            break
        } elseif {$kind eq "partition"} {
            set through_partition 1
            set inner_pin [string map {scan_out scan_in} $pin]
            if {![dict exists $partition_chain_lengths $inner_pin]} {
                miss "scan: [$object getName]/$inner_pin is not in the partition's chain report"
            } else {
                lassign [dict get $partition_chain_lengths $inner_pin] inner_clock inner_length
                incr inner_registers $inner_length
                dict set clocks [pin_clock_port [$object findITerm $inner_clock]] 1
            }
            set net [[$object findITerm $pin] getNet]
        } else {
            incr length
            dict set clocks [clock_source $object] 1
            set last $object
            set net [[$object findITerm Q] getNet]
        }
    }
    if {$end eq ""} continue
    incr covered $length
    set clock [dict keys $clocks]
    if {[llength $clock] != 1} {
        miss "scan: chain $name .. $end crosses clocks $clock"
    }
    set chain_length [expr {$length + $inner_registers}]
    if {$through_partition} {
        incr partition_chains
        set text "scan: chain $name .. $end through a partition on $clock, $length top and $inner_registers partition registers"
        # A top register ahead of a partition chain rewires the partition's scan pin away from the RTL
        if {$length > 0} {
            miss "$text, the target is no top register on a partition chain"
        }
    } else {
        dict lappend chains $clock $length
        set text "scan: chain $name .. $end on $clock, $length registers"
    }
    if {$chain_length >= $target(max_chain_length)} {
        miss "$text, the target is under $target(max_chain_length)"
    } else {
        pass $text
    }
    if {$last ne "" && [string match *stage1_q* [$last getName]]} {
        miss "scan: chain $name ends on the synchronizer first stage [$last getName]"
    }
}
if {$covered != $scan_total} {
    miss "scan: chains hold $covered of $scan_total scan registers"
}
dict for {clock count} $target($design,chains) {
    set found [expr {[dict exists $chains $clock] ? [llength [dict get $chains $clock]] : 0}]
    if {$found != $count} {
        miss "scan: $found chains on $clock, the target is $count"
    }
}

# PARTITION OUTLINE AND PLACEMENT
if {$design eq "nsu_partition"} {
    set aspect [expr {double([$die dx]) / [$die dy]}]
    if {abs($aspect - $target(aspect)) > 0.02 * $target(aspect)} {
        miss [format "outline: aspect %.3f, the target is %.2f" $aspect $target(aspect)]
    } else {
        pass [format "outline: %.2f x %.2f um, aspect %.3f" [microns [$die dx]] [microns [$die dy]] $aspect]
    }
    set utilization [expr {($cell_area + $macro_area) / $core_area}]
    if {$utilization > $max_placed_utilization($design)} {
        miss [format "utilization: %.1f%% placed, over %.1f%%" [expr {100 * $utilization}] [expr {100 * $max_placed_utilization($design)}]]
    } else {
        pass [format "utilization: %.1f%% placed (starting target %.0f%%)" [expr {100 * $utilization}] [expr {100 * $target(start_utilization)}]]
    }

    foreach inst $macros {
        if {![regexp {gen_lane\W*(\d+)\W} [$inst getName] -> lane]} continue
        lassign [macro_box $inst] lx ly ux uy
        if {$lane == 0} {
            set good [expr {abs($uy - [microns [$core yMax]]) < 1.0 && abs($lx - [microns [$core xMin]]) < 1.0 && [$inst getOrient] eq "R0"}]
            set place "north edge, west end, R0"
        } else {
            set good [expr {abs($ly - [microns [$core yMin]]) < 1.0 && abs($ux - [microns [$core xMax]]) < 1.0 && [$inst getOrient] eq "MX"}]
            set place "south edge, east end, MX"
        }
        if {!$good} {
            miss "macros: lane $lane SRAM is at $lx $ly [$inst getOrient], the target is the $place"
        } else {
            pass "macros: lane $lane SRAM on the $place"
        }
        set inside [cells_inside [expr {$lx - $partition_sram_halo + 0.01}] [expr {$ly - $partition_sram_halo + 0.01}] \
            [expr {$ux + $partition_sram_halo - 0.01}] [expr {$uy + $partition_sram_halo - 0.01}]]
        if {$inside} {
            miss "halos: $inside cells inside the $partition_sram_halo um keep-out of lane $lane SRAM"
        } else {
            pass "halos: lane $lane SRAM keep-out of $partition_sram_halo um is clear"
        }
        set strips 0
        foreach blockage [$block getBlockages] {
            set box [$blockage getBBox]
            if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] <= $eco_strip_density &&
                [microns [$box xMin]] < $ux && [microns [$box xMax]] > $lx &&
                abs(($lane == 0 ? $ly - $partition_sram_halo : $uy + $partition_sram_halo) - ($lane == 0 ? [microns [$box yMax]] : [microns [$box yMin]])) < 1.0} {
                incr strips
            }
        }
        if {$strips != 1} {
            miss "halos: lane $lane has $strips low-density ECO strips along its write port, the target is one"
        } else {
            pass "halos: lane $lane ECO strip at $eco_strip_density% density"
        }
    }

    set lane1 [lindex [lmap inst $macros {expr {[regexp {gen_lane\W*1\W} [$inst getName]] ? $inst : [continue]}}] 0]
    set pin_limit [expr {[lindex [macro_box $lane1] 0] - $partition_sram_halo}]
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ne "SIGNAL"} continue
        set side [pin_side [$bterm getName]]
        lassign [pin_box [$bterm getName]] lx ly ux uy
        if {$side ne "south" || $ux > $pin_limit} {
            miss "pins: [$bterm getName] is on the $side edge at x $lx, the target is the south edge west of $pin_limit um"
        }
    }
    pass "pins: checked [llength [$block getBTerms]] ports against the south edge's west end"
}

# TOP OUTLINE AND PLACEMENT
if {$design eq "nsu_top"} {
    set partitions {}
    foreach inst $macros {
        if {[regexp {^u_partition(\d)$} [$inst getName] -> index]} {
            dict set partitions $index $inst
        }
    }
    if {[dict size $partitions] != 4} {
        miss "macros: [dict size $partitions] partitions, the target is 4"
    } else {
        lassign [macro_box [dict get $partitions 0]] p0_lx p0_ly p0_ux p0_uy
        lassign [macro_box [dict get $partitions 1]] p1_lx p1_ly p1_ux p1_uy
        lassign [macro_box [dict get $partitions 2]] p2_lx p2_ly p2_ux p2_uy
        lassign [macro_box [dict get $partitions 3]] p3_lx p3_ly p3_ux p3_uy
        set spine_ly $p2_uy
        set spine_uy $p0_ly
        foreach {index orientation} {0 R0 1 R0 2 MX 3 MX} {
            if {[[dict get $partitions $index] getOrient] ne $orientation} {
                miss "macros: u_partition$index is [[dict get $partitions $index] getOrient], the target is $orientation"
            }
        }
        if {!($p0_ux < $p1_lx && $p2_ux < $p3_lx && $p2_uy < $p0_ly && $p3_uy < $p1_ly)} {
            miss "macros: partitions are not NW, NE, SW and SE around a spine"
        }
        foreach {left right} {0 1 2 3} {
            set width [expr {[lindex [macro_box [dict get $partitions $right]] 0] - [lindex [macro_box [dict get $partitions $left]] 2]}]
            if {$width > $target(channel_width) + 0.01} {
                miss [format "channels: %.2f um between u_partition$left and u_partition$right, the target is at most %.1f um" $width $target(channel_width)]
            } else {
                pass [format "channels: %.2f um between u_partition$left and u_partition$right" $width]
            }
        }
        set spine_area [expr {[$core dx] / 1e3 * ($spine_uy - $spine_ly)}]
        set sram_area [expr {$macro_area - 4.0 * ($p0_ux - $p0_lx) * ($p0_uy - $p0_ly)}]
        set utilization [expr {($cell_area + $sram_area) / $spine_area}]
        if {$utilization > $max_placed_utilization($design)} {
            miss [format "utilization: spine %.1f%% placed, over %.1f%%" [expr {100 * $utilization}] [expr {100 * $max_placed_utilization($design)}]]
        } else {
            pass [format "utilization: spine %.0f um high, %.1f%% placed" [expr {$spine_uy - $spine_ly}] [expr {100 * $utilization}]]
        }
        foreach inst $macros {
            if {[dict exists $partitions [string range [$inst getName] end end]] && [string match u_partition* [$inst getName]]} continue
            lassign [macro_box $inst] lx ly ux uy
            if {$ly < $spine_ly || $uy > $spine_uy} {
                miss "macros: [$inst getName] lies outside the spine"
            } else {
                pass "macros: [$inst getName] in the spine"
            }
        }
        foreach {pattern side from to} [list \
            {clk rst_n inj_* gate_*} west $spine_ly $spine_uy \
            {volt_*} east $spine_ly $spine_uy \
            {clk_csr rst_csr_n csr_*} north $p0_ux $p1_lx \
            {scan_*} south $p2_ux $p3_lx] {
            foreach port [get_ports $pattern] {
                set name [get_name $port]
                lassign [pin_box $name] lx ly ux uy
                set position [expr {$side in {west east} ? ($ly + $uy) / 2 : ($lx + $ux) / 2}]
                if {[pin_side $name] ne $side || $position < $from || $position > $to} {
                    miss "pins: $name is on the [pin_side $name] edge at $position um, the target is the $side edge between $from and $to um"
                }
            }
        }
        pass "pins: checked every port against its edge"
    }
    if {$partition_chains != $target(nsu_top,partition_chains)} {
        miss "scan: $partition_chains chains pass through partitions, the target is $target(nsu_top,partition_chains)"
    }
}

if {[llength $misses]} {
    puts "check_floorplan: $design FAILED, [llength $misses] misses"
    exit 1
}
puts "check_floorplan: $design passed"
