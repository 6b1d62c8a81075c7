# The resizer buffers a net of thousands of loads (scan enable, resets) as a ladder of small buffers,
# which left the scan enable 4 ns deep. These nets get a balanced tree by location before repair. Data
# nets of a few hundred loads are left to the resizer, which placed them 0.2 ns faster.
proc load_location {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc split_loads {loads fanout} {
    if {[llength $loads] <= $fanout} {
        return [list $loads]
    }
    set xs [lmap load $loads {lindex [load_location $load] 0}]
    set ys [lmap load $loads {lindex [load_location $load] 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lmap entry [lsort -integer -index 0 [lmap load $loads {list [lindex [load_location $load] $axis] $load}]] {lindex $entry 1}]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $fanout] [split_loads [lrange $sorted $half end] $fanout]]
}

proc build_fanout_tree {net master fanout} {
    global fanout_tree_count
    set block [ord::get_db_block]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    set inserted 0
    while {[llength $loads] > $fanout} {
        set next {}
        foreach group [split_loads $loads $fanout] {
            incr fanout_tree_count
            while {[$block findInst fanout_tree_$fanout_tree_count] ne "NULL" || [$block findNet fanout_tree_net_$fanout_tree_count] ne "NULL"} {
                incr fanout_tree_count
            }
            set buffer [odb::dbInst_create $block $master fanout_tree_$fanout_tree_count]
            set branch [odb::dbNet_create $block fanout_tree_net_$fanout_tree_count]
            set xs [lmap load $group {lindex [load_location $load] 0}]
            set ys [lmap load $group {lindex [load_location $load] 1}]
            $buffer setLocation [expr {int(([tcl::mathop::+ {*}$xs]) / [llength $xs])}] [expr {int(([tcl::mathop::+ {*}$ys]) / [llength $ys])}]
            $buffer setPlacementStatus PLACED
            foreach load $group {
                $load disconnect
                $load connect $branch
            }
            [$buffer findITerm X] connect $branch
            [$buffer findITerm A] connect $net
            lappend next [$buffer findITerm A]
            incr inserted
        }
        set loads $next
    }
    return $inserted
}

set fanout_tree_count 0

proc build_fanout_trees {min_loads buffer fanout} {
    set master [[ord::get_db] findMaster $buffer]
    set clock_pins {CLK A_CLK B_CLK}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "SIGNAL"} continue
        set loads 0
        set clocked 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
                if {[[$iterm getMTerm] getName] in $clock_pins} {
                    set clocked 1
                }
            }
        }
        if {$loads < $min_loads || $clocked} continue
        set inserted [build_fanout_tree $net $master $fanout]
        puts "fanout tree: [$net getName] with $loads loads, $inserted buffers"
    }
}
