source [file dirname [info script]]/load.tcl
source $flow_dir/backend.tcl

# ROUTING OF THE CHANGED NETS
# The router takes every net with wires as its own to route again, and the flags for fixed wiring change
# nothing. In this session, read from the DEF, every held net becomes a special net with its wires and vias
# as special shapes, which the router keeps as obstructions, so that only the changed nets are routed. A held
# net whose wires cross a new cell's pin layers is routed again as well: in the first such run, 639 of the
# router's 673 remaining violations were shorts on Metal2 between a new cell's pin via and a held wire over
# it. flow/eco_held_splice.py then takes the routed nets' wiring, and the diodes that antenna repair adds, into
# the edited DEF.
read_lef $tech_lef
read_lef $cell_lef
foreach macro $sram_macros {
    read_lef $sram_dir/lef/$macro.lef
}
read_def $out/eco_placed.def
set block [ord::get_db_block]

set channel [open $out/eco_route_nets.txt]
set changed_nets [split [string trim [read $channel]] "\n"]
close $channel
set route_nets {}
foreach name $changed_nets {
    dict set route_nets $name 1
}
set released {}

# Patches of each net in the DEF's wiring: layer, point and offsets
set net_patches {}
set channel [open $out/eco_placed.def]
set in_nets 0
set net_name ""
while {[gets $channel line] >= 0} {
    if {[regexp {^NETS } $line]} {
        set in_nets 1
    } elseif {[regexp {^END NETS} $line]} {
        break
    } elseif {$in_nets && [regexp {^\s*- (\S+)} $line -> name]} {
        set net_name $name
    } elseif {$in_nets && [regexp {(\S+)(?: TAPER)? \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} $line -> layer x y dx1 dy1 dx2 dy2]} {
        dict lappend net_patches $net_name [list $layer $x $y $dx1 $dy1 $dx2 $dy2]
    }
}
close $channel

# HELD WIRING
# Each path of a wire is decoded into its segments, patches and vias. A segment extends past its end points by
# half its width, or by the extension that the point gives.
proc segment_box {x1 y1 x2 y2 width begin_extension end_extension} {
    set half [expr {$width / 2}]
    if {$y1 == $y2 && $x1 != $x2} {
        if {$x1 > $x2} {
            lassign [list $x2 $x1 $end_extension $begin_extension] x1 x2 begin_extension end_extension
        }
        return [list [expr {$x1 - $begin_extension}] [expr {$y1 - $half}] [expr {$x2 + $end_extension}] [expr {$y1 + $half}]]
    }
    if {$y1 > $y2} {
        lassign [list $y2 $y1 $end_extension $begin_extension] y1 y2 begin_extension end_extension
    }
    return [list [expr {$x1 - $half}] [expr {$y1 - $begin_extension}] [expr {$x1 + $half}] [expr {$y2 + $end_extension}]]
}

proc layer_width {layer rule} {
    if {$rule ne "NULL"} {
        set layer_rule [[$rule getNonDefaultRule] getLayerRule $layer]
        if {$layer_rule ne "NULL"} {
            return [$layer_rule getWidth]
        }
    }
    return [$layer getWidth]
}

# NEW CELLS
# Footprints of the cells that the edit added, widened by a via's reach, in bins of 20 um
set bin_size 20000
set reach 300
set new_cell_bins {}
set channel [open $out/eco_new_cells.txt]
foreach name [split [string trim [read $channel]] "\n"] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco route: the new cell $name is not in the DEF"
    }
    set box [$inst getBBox]
    set footprint [list [expr {[$box xMin] - $reach}] [$box yMin] [expr {[$box xMax] + $reach}] [$box yMax]]
    for {set bin_x [expr {[lindex $footprint 0] / $bin_size}]} {$bin_x <= [lindex $footprint 2] / $bin_size} {incr bin_x} {
        for {set bin_y [expr {[lindex $footprint 1] / $bin_size}]} {$bin_y <= [lindex $footprint 3] / $bin_size} {incr bin_y} {
            dict lappend new_cell_bins $bin_x,$bin_y $footprint
        }
    }
}
close $channel

proc over_new_cell {box} {
    global new_cell_bins bin_size
    lassign $box lx ly ux uy
    for {set bin_x [expr {$lx / $bin_size}]} {$bin_x <= $ux / $bin_size} {incr bin_x} {
        for {set bin_y [expr {$ly / $bin_size}]} {$bin_y <= $uy / $bin_size} {incr bin_y} {
            if {![dict exists $new_cell_bins $bin_x,$bin_y]} continue
            foreach footprint [dict get $new_cell_bins $bin_x,$bin_y] {
                lassign $footprint cell_lx cell_ly cell_ux cell_uy
                if {$lx < $cell_ux && $ux > $cell_lx && $ly < $cell_uy && $uy > $cell_ly} {
                    return 1
                }
            }
        }
    }
    return 0
}

proc net_shapes {net} {
    set wire [$net getWire]
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set shapes {}
    set layer NULL
    set rule NULL
    set point {}
    set virtual 0
    while {1} {
        set opcode [$decoder next]
        switch -- $opcode {
            0 - 1 - 2 - 3 {
                # path, junction, short, virtual wire
                set layer [$decoder getLayer]
                set rule NULL
                set point {}
                set virtual [expr {$opcode == 3}]
            }
            4 - 5 {
                if {$opcode == 5} {
                    lassign [$decoder getPoint_ext] x y extension
                } else {
                    lassign [$decoder getPoint] x y
                    set extension [expr {[layer_width $layer $rule] / 2}]
                }
                if {[llength $point] && !$virtual && ($x != [lindex $point 0] || $y != [lindex $point 1])} {
                    set box [segment_box {*}[lrange $point 0 1] $x $y [layer_width $layer $rule] [lindex $point 2] $extension]
                    lappend shapes [list $layer $box]
                }
                set point [list $x $y $extension]
                set virtual 0
            }
            6 - 7 {
                set via [expr {$opcode == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
                lappend shapes [list $via [lrange $point 0 1]]
                set layer [$decoder getLayer]
                set point [list {*}[lrange $point 0 1] [expr {[layer_width $layer $rule] / 2}]]
            }
            8 {
                # The decoder's patch offsets are not readable from Tcl, so they come from the DEF, in order
                set patches [dict get $::net_patches [$net getName]]
                lassign [lindex $patches 0] patch_layer patch_x patch_y dx1 dy1 dx2 dy2
                dict set ::net_patches [$net getName] [lrange $patches 1 end]
                lassign $point x y
                if {$patch_layer ne [$layer getName] || $patch_x != $x || $patch_y != $y} {
                    error "eco route: a patch of [$net getName] in the DEF is at $patch_layer $patch_x $patch_y,\
                        the wire's at [$layer getName] $x $y"
                }
                lappend shapes [list $layer [list [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]]
            }
            9 - 10 {
            }
            11 {
                set rule [$decoder getRule]
            }
            12 {
                break
            }
            default {
                error "eco route: [$net getName] has wire opcode $opcode, which this decoder does not know"
            }
        }
    }
    return $shapes
}

# A net with wires or vias on a new cell's pin layers over the cell
proc crosses_new_cell {shapes} {
    foreach shape $shapes {
        lassign $shape object box
        if {[llength $box] == 2} {
            lassign $box x y
            set box [list $x $y $x $y]
            set layer [$object getBottomLayer]
        } else {
            set layer $object
        }
        if {[$layer getName] in {Metal1 Metal2} && [over_new_cell $box]} {
            return 1
        }
    }
    return 0
}

# A held net that crosses a new cell loses its wires, and is routed again with the changed nets. So does a
# held net that an earlier session of this step found beside a violation it could not clear.
set release_extra {}
if {[file exists $out/eco_release_extra.txt]} {
    set channel [open $out/eco_release_extra.txt]
    foreach name [split [string trim [read $channel]] "\n"] {
        dict set release_extra $name 1
    }
    close $channel
}
set held_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[dict exists $route_nets [$net getName]]} {
        if {[$net getWire] ne "NULL"} {
            error "eco route: the changed net [$net getName] still has wires"
        }
        dict unset route_nets [$net getName]
        continue
    }
    if {[$net getWire] eq "NULL"} continue
    set shapes [net_shapes $net]
    if {[dict exists $release_extra [$net getName]] || [crosses_new_cell $shapes]} {
        odb::dbWire_destroy [$net getWire]
        lappend released [$net getName]
    } else {
        dict set held_nets $net $shapes
    }
}
if {[dict size $route_nets]} {
    error "eco route: [dict size $route_nets] nets to route are not in the DEF: [lrange [dict keys $route_nets] 0 9]"
}

# GLOBAL ROUTING
# Global routing takes the held wiring as used resources and routes the nets without wires, the released
# ones among them. A net that still has wires here gets no guides, and the router then leaves it unrouted
# without a message.
set_routing_layers -signal [join $routing_layers($design) -]
foreach {layer adjustment} $layer_adjustment {
    if {[[ord::get_db_tech] findLayer $layer] ne "NULL"} {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}
global_route -congestion_iterations $congestion_iterations -verbose

set held_shapes 0
dict for {net shapes} $held_nets {
    odb::dbWire_destroy [$net getWire]
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape $shapes {
        lassign $shape object box
        odb::dbSBox_create $swire $object {*}$box NONE
    }
    $net setSpecial
    incr held_shapes [llength $shapes]
}
puts "eco route: [dict size $held_nets] nets held as special wiring ($held_shapes shapes), [llength $released] released\
    because their wires cross a new cell's pins"

# DETAILED ROUTING
set eco_route_iterations 16
set route_args [list -output_drc $out/eco_route_drc.rpt -droute_end_iter $eco_route_iterations -verbose 1]
detailed_route {*}$route_args

# Antenna repair works on the detailed wires. Run on the global routes, it left wires built from them on the
# changed nets, which the router then read as real wiring (attempts 4 to 8 of the ECO record).
# Every cell is locked while the repair legalises its diodes: in the first such run the legaliser moved
# start cells to make room for one diode, and the next route rose to 222 violations.
for {set round 1} {$round <= $routing_antenna_rounds && [check_antennas]} {incr round} {
    set status {}
    foreach inst [$block getInsts] {
        dict set status $inst [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
    repair_antennas $diode_cell -iterations 1
    dict for {inst placement} $status {
        $inst setPlacementStatus $placement
    }
    detailed_route {*}$route_args
}
check_antennas -report_file $out/eco_route_antennas.rpt
# A held wire cannot move. Where violations remain, every held net with a shape within a few microns of one
# is written to the release list of the next session, which the make recipe starts, a few times at most.
set eco_release_window 2000
set channel [open $out/eco_route_drc.rpt]
set text [read $channel]
close $channel
set windows {}
foreach {match x1 y1 x2 y2} [regexp -all -inline -line {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $text] {
    lappend windows [list [expr {round($x1 * 1000) - $eco_release_window}] [expr {round($y1 * 1000) - $eco_release_window}] \
        [expr {round($x2 * 1000) + $eco_release_window}] [expr {round($y2 * 1000) + $eco_release_window}]]
}
set remaining [regexp -all -line {^violation type:} $text]
if {[llength $windows] != $remaining} {
    error "eco route: not every violation in $out/eco_route_drc.rpt was read"
}
if {$remaining} {
    set window_bins {}
    foreach window $windows {
        lassign $window wx1 wy1 wx2 wy2
        for {set bin_x [expr {$wx1 / $bin_size}]} {$bin_x <= $wx2 / $bin_size} {incr bin_x} {
            for {set bin_y [expr {$wy1 / $bin_size}]} {$bin_y <= $wy2 / $bin_size} {incr bin_y} {
                dict lappend window_bins $bin_x,$bin_y $window
            }
        }
    }
    set more {}
    dict for {net shapes} $held_nets {
        set near 0
        foreach shape $shapes {
            lassign $shape object box
            lassign [expr {[llength $box] == 2 ? [list {*}$box {*}$box] : $box}] lx ly ux uy
            for {set bin_x [expr {$lx / $bin_size}]} {$bin_x <= $ux / $bin_size && !$near} {incr bin_x} {
                for {set bin_y [expr {$ly / $bin_size}]} {$bin_y <= $uy / $bin_size && !$near} {incr bin_y} {
                    if {![dict exists $window_bins $bin_x,$bin_y]} continue
                    foreach window [dict get $window_bins $bin_x,$bin_y] {
                        lassign $window wx1 wy1 wx2 wy2
                        if {$lx <= $wx2 && $ux >= $wx1 && $ly <= $wy2 && $uy >= $wy1} {
                            set near 1
                            break
                        }
                    }
                }
            }
            if {$near} break
        }
        if {$near} {
            lappend more [$net getName]
        }
    }
    set channel [open $out/eco_release_extra.txt a]
    foreach name $more {
        puts $channel $name
    }
    close $channel
    error "eco route: the router left $remaining violations; [llength $more] held nets beside them are released\
        in the next session"
}
if {![design_is_routed]} {
    error "eco route: the changed nets are not all routed"
}
set unrouted {}
foreach name [concat $changed_nets $released] {
    if {[[$block findNet $name] getWire] eq "NULL"} {
        lappend unrouted $name
    }
}
if {[llength $unrouted]} {
    error "eco route: [llength $unrouted] nets to route have no wires: [lrange $unrouted 0 9]"
}
set channel [open $out/eco_routed_nets.txt w]
puts $channel [join [lsort [concat $changed_nets $released]] "\n"]
close $channel
set channel [open $out/eco_released_nets.txt w]
puts $channel [join [lsort $released] "\n"]
close $channel
puts "eco route: [llength $changed_nets] changed nets and [llength $released] released held nets routed"
write_def $out/eco_routed.def
