source [file dirname [info script]]/load.tcl
source $flow_dir/backend.tcl
source $flow_dir/fanout_trees.tcl
source $flow_dir/clock_balance.tcl

# The top's tree is also measured at the typical corner, where the sign-off judges clock slew
if {$design eq "nsu_top"} {
    set tree_corners {slow typical fast}
} else {
    set tree_corners $repair_corners
}
set loaded_corners $repair_corners
set repair_corners $tree_corners
open_corner_checkpoint place
set repair_corners $loaded_corners
read_constraints [flow_sdc_files]
set_flow_rc $tree_corners
set_dont_use $dont_use
set_routing_layers -signal [join $routing_layers($design) -]
set block [ord::get_db_block]
set report $out/cts_timing.rpt
file delete $report

proc sram_clock_pins {sram} {
    return [lsearch -all -inline -not -exact [lmap name {A_CLK B_CLK} {$sram findITerm $name}] NULL]
}

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, balanced against nothing. Their clock
# pins leave the clock net before the tree is built and get their own early branch after it. A partition
# stays on the tree, which allows for the insertion delay of its timing view.
set clock_net [$block findNet clk]
set sram_halo [expr {$design eq "nsu_top" ? $top_sram_halo : $partition_sram_halo}]
set srams {}
foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
    lappend srams $inst
    foreach pin [sram_clock_pins $inst] {
        if {[$pin getNet] ne $clock_net} {
            error "cts: [$inst getName] is not clocked by clk"
        }
        $pin disconnect
    }
}

# PARTITION CLOCK PINS
# The partitions leave the clock net too. Given to the tree builder as sinks with their views' insertion
# delay, they made it balance the top's registers against them with chains of delay buffers (3.7 to 4.7 ns
# of latency against 2.2 to 2.5 ns at the partition pins). They get a trunk of their own after the tree.
set partition_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "nsu_partition"} continue
    set pin [$inst findITerm clk]
    if {[$pin getNet] ne $clock_net} {
        error "cts: [$inst getName] is not clocked by clk"
    }
    $pin disconnect
    lappend partition_clock_pins $pin
}

# TRUNK TO THE PARTITIONS
# A chain of buffers runs from the clock pin to the middle of the spine, halfway between the two columns of
# partition clock pins, and splits there into a west and an east arm of equal length. Each arm ends between
# a pair of facing partitions and drives a buffer beside each of their clock pins.
proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc center {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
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

proc add_clock_buffer {name master x y input_net} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm X] connect $output
    return $output
}

# Buffers every spacing um along a path of corners (dbu), the last one on the path's end
proc buffer_path {prefix master corners spacing input_net} {
    set length 0.0
    foreach a [lrange $corners 0 end-1] b [lrange $corners 1 end] {
        set length [expr {$length + abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
    }
    set count [expr {max(1, int(ceil($length / 1e3 / $spacing)))}]
    set net $input_net
    for {set index 1} {$index <= $count} {incr index} {
        set distance [expr {$length * $index / $count}]
        foreach a [lrange $corners 0 end-1] b [lrange $corners 1 end] {
            set segment [expr {abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
            if {$distance <= $segment || $b eq [lindex $corners end]} {
                set fraction [expr {$segment > 0 ? min(1.0, $distance / $segment) : 1.0}]
                set x [expr {[lindex $a 0] + $fraction * ([lindex $b 0] - [lindex $a 0])}]
                set y [expr {[lindex $a 1] + $fraction * ([lindex $b 1] - [lindex $a 1])}]
                break
            }
            set distance [expr {$distance - $segment}]
        }
        set net [add_clock_buffer ${prefix}_$index $master $x $y $net]
    }
    return $net
}

set port_box [[[$block findBTerm clk] getBPins] getBBox]
foreach pin $partition_clock_pins {
    lassign [center [$pin getBBox]] x y
    dict set pin_location [[$pin getInst] getName] [list $x $y]
}
lassign [dict get $pin_location u_partition0] x0 y0
lassign [dict get $pin_location u_partition1] x1 y1
lassign [dict get $pin_location u_partition2] x2 y2
lassign [dict get $pin_location u_partition3] x3 y3
set west_x [expr {($x0 + $x2) / 2}]
set east_x [expr {($x1 + $x3) / 2}]
set middle_x [expr {($west_x + $east_x) / 2}]
set middle_y [expr {($y0 + $y1 + $y2 + $y3) / 4}]
set spacing $top_trunk_spacing
lassign [center $port_box] port_x port_y
set entry_x [expr {$port_x + 1000 * $spacing / 10}]
set trunk_net [buffer_path clock_trunk $top_trunk_buffer \
    [list [list $port_x $port_y] [list $entry_x $port_y] [list $entry_x $middle_y] [list $middle_x $middle_y]] \
    $spacing $clock_net]
set arm_ends {}
foreach side {west east} end_x [list $west_x $east_x] {
    dict set arm_ends $side [buffer_path clock_arm_$side $top_trunk_buffer \
        [list [list $middle_x $middle_y] [list $end_x $middle_y]] $spacing $trunk_net]
}

# A pin's buffer stands just inside the spine, beside the partition's keep-out
set pin_inset [expr {round(1000 * ($top_partition_halo + 4.0))}]
proc drive_partition_pins {arm_ends} {
    global partition_clock_pins pin_location pin_inset west_x east_x middle_y top_partition_clock_buffer
    foreach pin $partition_clock_pins {
        set name [[$pin getInst] getName]
        lassign [dict get $pin_location $name] x y
        set side [expr {abs($x - $west_x) < abs($x - $east_x) ? "west" : "east"}]
        set y [expr {$y > $middle_y ? $y - $pin_inset : $y + $pin_inset}]
        set old [[ord::get_db_block] findInst ${name}_clock_buffer]
        if {$old ne "NULL"} {
            set net [[$old findITerm X] getNet]
            odb::dbInst_destroy $old
            odb::dbNet_destroy $net
        }
        $pin connect [add_clock_buffer ${name}_clock_buffer $top_partition_clock_buffer $x $y [dict get $arm_ends $side]]
    }
}
drive_partition_pins $arm_ends


# BAND TREE
# The spine is 2,719 um long and 431 um high. Over all of it, the tree builder's tree ran from one end to the
# other and back, and put its register tree behind a chain of delay buffers to match its clock gates: the
# top's registers then lay between 3.2 and 4.8 ns. The top's registers and clock gates are shared out into
# bands by x, and a binary tree of matched branches along the middle of the spine drives a buffer in the
# centre of each band, where the tree builder builds that band's tree. The band tree's root is fed from
# the middle of the trunk, through as many buffers as bring the mean latency of the top's registers to that
# of the partitions' registers.
# The placer puts a clock gate beside its enable logic, up to 1.3 mm from the registers that it clocks,
# whose branch then ran 0.6 ns late. Each gate is moved to the centre of its registers first.
set moved_gates 0
foreach inst [$block getInsts] {
    set gated [$inst findITerm GCLK]
    if {$gated eq "NULL" || [$gated getNet] eq "NULL"} continue
    set loads {}
    foreach iterm [[$gated getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {![llength $loads]} continue
    set xs [lmap load $loads {lindex [load_location $load] 0}]
    set ys [lmap load $loads {lindex [load_location $load] 1}]
    $inst setLocation [expr {round([mean $xs])}] [expr {round([mean $ys])}]
    incr moved_gates
}
detailed_placement -max_displacement $detail_max_displacement
puts "cts: $moved_gates clock gates moved to the centre of their registers"

set sinks {}
foreach iterm [$clock_net getITerms] {
    if {[$iterm isInputSignal] && ![string match clock_trunk_* [[$iterm getInst] getName]]} {
        lappend sinks $iterm
    }
}
foreach sink $sinks {
    $sink disconnect
}
set core [$block getCoreArea]
set band_width [expr {double([$core xMax] - [$core xMin]) / $top_clock_bands}]
set band_root_x [expr {([$core xMin] + [$core xMax]) / 2.0}]
set band_root [add_clock_buffer clock_band_root $top_trunk_buffer $band_root_x $middle_y $trunk_net]
set nodes [list [list $band_root $band_root_x]]
for {set span [expr {$band_width * $top_clock_bands / 4}]} {[llength $nodes] < $top_clock_bands} {set span [expr {$span / 2}]} {
    set next {}
    set index 0
    foreach node $nodes {
        lassign $node net x
        foreach direction {-1 1} {
            set child_x [expr {$x + $direction * $span}]
            incr index
            lappend next [list [buffer_path clock_band_[llength $nodes]_$index $top_trunk_buffer \
                [list [list $x $middle_y] [list $child_x $middle_y]] $spacing $net] $child_x]
        }
    }
    set nodes $next
}
set band_nets {}
foreach node [lsort -real -index 1 $nodes] {
    lappend band_nets [lindex $node 0]
}
foreach sink $sinks {
    set x [lindex [load_location $sink] 0]
    set band [expr {min($top_clock_bands - 1, max(0, int(($x - [$core xMin]) / $band_width)))}]
    $sink connect [lindex $band_nets $band]
}
set tree_roots [list [[[$band_root getFirstOutput] getInst] findITerm A]]
set root_x $band_root_x
set root_y $middle_y
set feed_minimum [expr {int(ceil(abs($root_x - $middle_x) / 1e3 / $spacing)) - 1}]
proc feed_tree {count} {
    global block trunk_net tree_roots middle_x middle_y root_x root_y top_trunk_buffer
    foreach inst [$block getInsts] {
        if {[string match clock_feed_* [$inst getName]]} {
            set net [[$inst findITerm X] getNet]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
        }
    }
    set net $trunk_net
    for {set index 1} {$index <= $count} {incr index} {
        set fraction [expr {double($index) / ($count + 1)}]
        set net [add_clock_buffer clock_feed_$index $top_trunk_buffer \
            [expr {$middle_x + $fraction * ($root_x - $middle_x)}] [expr {$middle_y + $fraction * ($root_y - $middle_y)}] $net]
    }
    foreach root $tree_roots {
        if {[$root getNet] ne "NULL"} {
            $root disconnect
        }
        $root connect $net
    }
}

feed_tree [expr {max(0, $feed_minimum)}]

# CLOCK TREES
# Each band buffer, each clock gate and clk_csr drive a tree that splits their loads by location into groups
# of at most 8, the kit's fanout limit, with a buffer at the centre of each group. The tree builder, given
# these nets to build, stopped with a segmentation fault while balancing their latencies.
set tree_nets $band_nets
foreach inst [$block getInsts] {
    set gated [$inst findITerm GCLK]
    if {$gated ne "NULL" && [$gated getNet] ne "NULL"} {
        lappend tree_nets [$gated getNet]
    }
}
lappend tree_nets [$block findNet clk_csr]
set tree_master [[ord::get_db] findMaster $cts_split_buffer]
set tree_buffers 0
foreach net $tree_nets {
    incr tree_buffers [build_fanout_tree $net $tree_master $cts_cluster_size]
    $net setSigType CLOCK
    set branches [list $net]
    while {[llength $branches]} {
        set next {}
        foreach branch $branches {
            foreach iterm [$branch getITerms] {
                if {![$iterm isInputSignal] || ![string match fanout_tree_* [[$iterm getInst] getName]]} continue
                set output [[[$iterm getInst] findITerm X] getNet]
                $output setSigType CLOCK
                lappend next $output
            }
        }
        set branches $next
    }
}
puts "cts: [llength $tree_nets] clock trees, $tree_buffers buffers"

# Registers that share a net with a clock gate, as in a band of eight loads or fewer, get a buffer of their
# own, so that the leaf balance below can delay them without delaying the gate's registers too
set wrapped 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set registers {}
    set others 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[[$iterm getInst] getMaster] isSequential] && [[$iterm getInst] findITerm GCLK] eq "NULL"} {
            lappend registers $iterm
        } else {
            incr others
        }
    }
    if {![llength $registers] || !$others} continue
    set x [expr {round([mean [lmap load $registers {lindex [load_location $load] 0}]])}]
    set y [expr {round([mean [lmap load $registers {lindex [load_location $load] 1}]])}]
    incr wrapped
    set leaf [add_clock_buffer clock_register_leaf_$wrapped $cts_split_buffer $x $y $net]
    foreach load $registers {
        $load disconnect
        $load connect $leaf
    }
}
puts "cts: $wrapped clock nets with registers beside other loads"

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
estimate_parasitics -placement


# The partitions' mean register latency behind their clock pin: the view's latest clock path, less half the
# partition's own skew
proc view_insertion_delay {} {
    global partition_views
    set channel [open $partition_views/nsu_partition_slow.lib]
    set text [read $channel]
    close $channel
    if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> value]} {
        error "cts: no max_clock_tree_path in $partition_views/nsu_partition_slow.lib"
    }
    return [expr {$value * 1e-9}]
}
set insertion [expr {[view_insertion_delay] - $top_partition_skew / 2}]

proc top_register_pins {} {
    set pins {}
    foreach pin [sta::all_registers -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
        lappend pins $pin
    }
    return $pins
}

proc latency_spread {pins corner} {
    set values {}
    foreach pin $pins {
        set latency [clock_latency $pin $corner]
        if {$latency ne ""} {
            lappend values $latency
        }
    }
    return [list [tcl::mathfunc::min {*}$values] [mean $values] [tcl::mathfunc::max {*}$values] [llength $values]]
}

# CLOCK SLEW AT THE TYPICAL CORNER
# The sign-off judges every clock pin at the typical corner against 150 ps. A tree buffer that drives a pin
# over the flow's limit is swapped for the next stronger one, which keeps the tree's shape. This is done
# before the trunk is balanced, so that the balance counts the faster buffers.
proc typical_slew {pin} {
    sta::redirect_string_begin
    report_slews -scenes typical -digits 4 $pin
    set text [sta::redirect_string_end]
    set values [regexp -all -inline {\d+\.\d+} $text]
    if {![llength $values]} {
        error "cts: no slew read for [get_full_name $pin] from '$text'"
    }
    return [tcl::mathfunc::max {*}$values]
}

proc clock_slew_misses {limit} {
    set misses {}
    foreach db_net [[ord::get_db_block] getNets] {
        if {[$db_net getSigType] ne "CLOCK"} continue
        set driver [$db_net getFirstOutput]
        if {$driver eq "NULL"} continue
        set worst 0.0
        foreach pin [get_pins -quiet -of_objects [get_nets [$db_net getName]] -filter "direction==input"] {
            if {[get_property $pin slew_max] > $limit} {
                set worst [expr {max($worst, [typical_slew $pin])}]
            }
        }
        if {$worst > $limit} {
            lappend misses [list [$driver getInst] $worst]
        }
    }
    return $misses
}

set strengths {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# clk_csr's tree hangs from its pin, which the sign-off drives with a small buffer, so the strongest
# buffer stands where the pin's wire leaves the north channel and takes the tree
set csr_net [$block findNet clk_csr]
set csr_loads [lsearch -all -inline -not -exact [lmap iterm [$csr_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : ""}}] ""]
lassign [center [[[$block findBTerm clk_csr] getBPins] getBBox]] cx cy
set csr_root [add_clock_buffer clock_csr_root [lindex $strengths end] $cx [expr {$y0 - $pin_inset}] $csr_net]
foreach load $csr_loads {
    $load disconnect
    $load connect $csr_root
}

set slew_limit [expr {$top_clock_slew_limit * 1e9}]
# A driver that is already the strongest gets a buffer halfway to each half of its loads
set split 0
for {set round 1} {$round <= 4} {incr round} {
    set upsized 0
    set misses [clock_slew_misses $slew_limit]
    foreach miss $misses {
        lassign $miss driver worst
        set index [lsearch -exact $strengths [[$driver getMaster] getName]]
        if {$index < 0} {
            # A clock gate gets the strongest buffer beside it, which takes all its loads
            set net [[$driver findITerm GCLK] getNet]
            if {$net eq "NULL"} continue
            set loads [lsearch -all -inline -not -exact [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : ""}}] ""]
            lassign [center [$driver getBBox]] dx dy
            incr split
            set beside [add_clock_buffer clock_slew_$split [lindex $strengths end] $dx $dy $net]
            foreach load $loads {
                $load disconnect
                $load connect $beside
            }
            incr upsized
            continue
        }
        if {$index < [llength $strengths] - 1} {
            $driver swapMaster [[ord::get_db] findMaster [lindex $strengths [expr {$index + 1}]]]
            incr upsized
            continue
        }
        # Loads on opposite sides of the driver are split into two groups, each behind a buffer halfway to it
        set net [[$driver findITerm X] getNet]
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        lassign [center [$driver getBBox]] dx dy
        foreach group [split_loads $loads [expr {max(1, ([llength $loads] + 1) / 2)}]] {
            set xs [lmap load $group {lindex [load_location $load] 0}]
            set ys [lmap load $group {lindex [load_location $load] 1}]
            incr split
            set half [add_clock_buffer clock_slew_$split [lindex $strengths end] \
                [expr {($dx + [mean $xs]) / 2}] [expr {($dy + [mean $ys]) / 2}] $net]
            foreach load $group {
                $load disconnect
                $load connect $half
            }
        }
        incr upsized
    }
    puts "cts: round $round, [llength $misses] clock nets over [format %.0f [expr {$slew_limit * 1e3}]] ps at the typical corner, $upsized drivers upsized or split"
    if {!$upsized} break
    detailed_placement -max_displacement $detail_max_displacement
    estimate_parasitics -placement
}
# LEAF BALANCE
# The tree builder does not balance the trees behind the clock gates against the free registers of a band,
# on either clock: on clk_csr the reset and acknowledge synchronisers ran 0.5 ns ahead of the gated registers
balance_leaves clk $top_clock_leaf_window $clock_leaf_buffer $top_clock_leaf_rounds $out/cts_leaves.rpt
balance_leaves clk_csr $top_clock_leaf_window $clock_leaf_buffer $top_clock_leaf_rounds $out/cts_leaves_csr.rpt
detailed_placement -max_displacement $detail_max_displacement
estimate_parasitics -placement

set partition_pins_sta [lmap pin $partition_clock_pins {get_pins [[$pin getInst] getName]/clk}]
set register_pins [top_register_pins]
set feed_count [expr {max(0, $feed_minimum)}]
set arm_extra 0
set balance_log {}
for {set round 0} {$round < $top_balance_rounds} {incr round} {
    feed_tree $feed_count
    estimate_parasitics -placement
    set pin_mean [lindex [latency_spread $partition_pins_sta slow] 1]
    set register_mean [lindex [latency_spread $register_pins slow] 1]
    set difference [expr {$register_mean - ($pin_mean + $insertion)}]
    lappend balance_log [format "feed %d, arms +%d: partition pins %.3f ns, registers %.3f ns, partition registers %.3f ns, difference %+.3f ns" \
        $feed_count $arm_extra [expr {$pin_mean * 1e9}] [expr {$register_mean * 1e9}] [expr {($pin_mean + $insertion) * 1e9}] \
        [expr {$difference * 1e9}]]
    puts "cts: [lindex $balance_log end]"
    if {abs($difference) <= $top_balance_tolerance} break
    if {$difference < 0} {
        incr feed_count
    } else {
        # The top's tree is slower than the partitions': both arms get one more buffer at their end
        incr arm_extra
        foreach side {west east} {
            set end [dict get $arm_ends $side]
            lassign [center [[[$end getFirstOutput] getInst] getBBox]] x y
            dict set arm_ends $side [add_clock_buffer clock_arm_${side}_extra_$arm_extra $top_trunk_buffer \
                [expr {$x + ($side eq "west" ? -1 : 1) * 5000}] $y $end]
        }
        drive_partition_pins $arm_ends
    }
}
detailed_placement -max_displacement $detail_max_displacement
estimate_parasitics -placement

# LATENCY REPORT
set channel [open $out/cts_latency.rpt w]
puts $channel "balance of the top's tree against the partitions (slow corner, before repair)"
foreach line $balance_log {
    puts $channel "  $line"
}
puts $channel [format "%-30s %-8s %9s %9s %9s %6s" group corner min mean max count]
foreach corner $tree_corners {
    foreach {group pins} [list "top registers" $register_pins "partition clock pins" $partition_pins_sta] {
        lassign [latency_spread $pins $corner] low average high count
        puts $channel [format "%-30s %-8s %6.3f ns %6.3f ns %6.3f ns %6d" $group $corner [expr {$low * 1e9}] \
            [expr {$average * 1e9}] [expr {$high * 1e9}] $count]
    }
}
foreach miss [clock_slew_misses $slew_limit] {
    lassign $miss driver worst
    puts $channel [format "clock slew over the flow's limit at the typical corner: %s (%s) %.0f ps" [$driver getName] \
        [[$driver getMaster] getName] [expr {$worst * 1e3}]]
}

# The latest and earliest leaf nets of the top, with the buffers above them
proc clock_path {net} {
    set cells {}
    for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set cell [$driver getInst]
        lassign [$cell getOrigin] x y
        lappend cells [format "%s %s (%.0f, %.0f)" [$cell getName] [[$cell getMaster] getName] [expr {$x / 1e3}] [expr {$y / 1e3}]]
        set input [$cell findITerm A]
        if {$input eq "NULL"} {
            set input [$cell findITerm CLK]
        }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return $cells
}
lassign [leaf_latencies clk] median means earliest latest
set ranked [lsort -real -index 1 [lmap name [dict keys $means] {list $name [dict get $means $name]}]]
foreach {title entries} [list "latest leaf nets" [lrange $ranked end-4 end] "earliest leaf nets" [lrange $ranked 0 4]] {
    puts $channel $title
    foreach entry $entries {
        lassign $entry name latency
        puts $channel [format "  %.3f ns %s" [expr {$latency * 1e9}] $name]
        foreach cell [clock_path [$block findNet $name]] {
            puts $channel "      $cell"
        }
    }
}
close $channel
puts [exec cat $out/cts_latency.rpt]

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
            # A partition pin's own buffer feeds nothing else
            if {[$load isInputSignal] && [regexp {^sg13g2_buf_} [[$cell getMaster] getName]] \
                && ![string match *_clock_buffer [$cell getName]]} {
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
# Each SRAM's clock pins are driven by one buffer beside them, fed from the ungated tree where it
# arrives early enough that the pins lead the registers around them by about sram_clock_lead. The
# branch delay is estimated from the distance, then measured, and the next tap is tried while the lead
# lies outside the window.
proc sram_pin_latency {sram corner} {
    global sram_pins
    set values {}
    foreach pin [sram_clock_pins $sram] {
        lappend values [clock_latency [dict get $sram_pins [$sram getName] [[$pin getMTerm] getName]] $corner]
    }
    return [tcl::mathfunc::max {*}$values]
}

# Registers of another clock, such as the register port's held write data at the top, are left out
proc clocked_registers_around {sram} {
    global register_latency
    set found {}
    foreach register [registers_around $sram] {
        if {[lindex [dict get $register_latency [$register getName]] 0] ne ""} {
            lappend found $register
        }
    }
    return $found
}

set buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
set branch_summary {}
foreach sram $srams {
    set around [clocked_registers_around $sram]
    set latencies {}
    foreach register $around {
        lappend latencies [lindex [dict get $register_latency [$register getName]] 0]
    }
    set target [expr {[mean $latencies] - $sram_clock_lead}]

    set clock_pins [sram_clock_pins $sram]
    lassign [center [[lindex $clock_pins 0] getBBox]] ax ay
    lassign [center [[lindex $clock_pins end] getBBox]] bx by
    set pin_x [expr {($ax + $bx) / 2}]
    set sram_box [$sram getBBox]
    set facing_up [expr {$ay > ([$sram_box yMin] + [$sram_box yMax]) / 2}]
    set pin_y [expr {$facing_up ? $ay + 1000 * ($sram_halo + 2) : $ay - 1000 * ($sram_halo + 2)}]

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
    foreach pin $clock_pins {
        $pin connect $branch_net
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
        foreach register [clocked_registers_around $sram] {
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

# Legalising the repair and hold buffers moved cells of the top's correction by up to 50 um, which cost
# its adder chains up to 2 ns, so setup is repaired once more on the legal placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_utilization $repair_max_utilization($design)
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
