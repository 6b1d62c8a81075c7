set block [ord::get_db_block]
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

set faults {}
foreach inst $macros {
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
        lappend faults "[$inst getName] is not placed"
        continue
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "[$inst getName] lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid || [$box xMin] % $grid || [$box yMin] % $grid} {
        lappend faults "[$inst getName] is off the manufacturing grid"
    }
}
foreach first $macros {
    foreach second [lrange $macros [expr {[lsearch -exact $macros $first] + 1}] end] {
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend faults "[$first getName] overlaps [$second getName]"
        }
    }
}

if {[llength $faults]} {
    puts stderr [join $faults "\n"]
    error "macros: [llength $faults] illegal placements"
}
puts "macros: [llength $macros] placed legally"
