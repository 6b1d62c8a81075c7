source [file dirname [info script]]/load.tcl
source $flow_dir/backend.tcl

# ROUTED ECO
# The joined DEF holds the start's wiring on every held net and the new routes of the changed nets
set report $out/eco_partition.rpt
source $out/eco_state.tcl
foreach {variable file} {routed_nets eco_routed_nets.txt released_nets eco_released_nets.txt} {
    set channel [open $out/$file]
    set $variable [split [string trim [read $channel]] "\n"]
    close $channel
}
define_corners {*}$repair_corners
foreach corner $repair_corners {
    read_liberty -corner $corner $platform_dir/lib/sg13g2_stdcell_$cell_corner($corner).lib
    foreach macro $sram_macros {
        read_liberty -corner $corner $sram_dir/lib/${macro}_$sram_corner($corner).lib
    }
}
read_lef $tech_lef
read_lef $cell_lef
foreach macro $sram_macros {
    read_lef $sram_dir/lef/$macro.lef
}
read_def $out/eco_joined.def
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints [flow_sdc_files]
set_flow_rc $repair_corners

# FILL AND CHECKS
# The new fill takes a prefix of its own, so that no name of the start's fill comes back at another place
filler_placement -prefix ECO_FILL_ $fill_cells
global_connect
check_placement -verbose
if {![design_is_routed]} {
    error "eco: the design has unrouted nets"
}
check_antennas -report_file $out/final_antennas.rpt
source $flow_dir/check_supplies.tcl
# The supply check names its own report: the stage's report is set again
set report $out/eco_partition.rpt

# CHANGES
lassign $snapshot start_instances start_nets
set moved {}
set resized {}
set added_masters {}
set kept_fill 0
set new_fill 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        if {[dict exists $start_instances $name]} {
            incr kept_fill
        } else {
            incr new_fill
        }
        continue
    }
    if {![dict exists $start_instances $name]} {
        dict incr added_masters $master
        continue
    }
    lassign [dict get $start_instances $name] x y orientation start_master
    lassign [$inst getLocation] now_x now_y
    if {$now_x != $x || $now_y != $y || [$inst getOrient] ne $orientation} {
        lappend moved $name
    }
    if {$master ne $start_master} {
        lappend resized $name
    }
}
set added_cells [tcl::mathop::+ 0 {*}[dict values $added_masters]]
set added_diodes [expr {[dict exists $added_masters $diode_cell] ? [dict get $added_masters $diode_cell] : 0}]
set new_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![dict exists $start_nets [$net getName]]} {
        incr new_nets
    }
}

# Where the new cells of each lane lie: in its strip, in the box around the strip and the kept registers, or
# elsewhere (input buffers beside their drivers, and cells that the legaliser moved out)
set places {}
foreach name $added_names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: the new cell $name is not in the routed design"
    }
    regexp {gen_lane\\?\[(\d+)\\?\]} $name -> lane
    lassign [$inst getLocation] x y
    set where elsewhere
    foreach {label boxes} [list strip $strip_boxes "start box" $start_boxes] {
        lassign [dict get $boxes $lane] lx ly ux uy
        if {$x >= $lx && $x <= $ux && $y >= $ly && $y <= $uy} {
            set where $label
            break
        }
    }
    dict incr places "lane $lane $where"
}
set channel [open $out/eco_removed.txt w]
puts $channel [join [lsort $removed] "\n"]
close $channel
set channel [open $report a]
foreach line [list \
    "cells added      $added_cells, $added_diodes of them antenna diodes (fill: $start_fill cells at the start,\
        $fill_removed taken out around the new cells, $new_fill placed again)" \
    "cells removed    [llength $removed] (eco_removed.txt)" \
    "cells moved      [llength $moved]" \
    "cells resized    [llength $resized]" \
    "new cells placed [join [lmap {key count} [lsort -stride 2 $places] {format "%s %d" $key $count}] ", "]" \
    "nets rerouted    [llength $routed_nets]: $touched_nets old nets whose pins changed, $new_nets new nets and\
        [llength $released_nets] held nets released by the routing step; every other net keeps the start's wiring"] {
    puts $line
    puts $channel $line
}
close $channel
if {[llength $moved] || [llength $resized]} {
    error "eco: start cells moved ([join [lrange $moved 0 9]]) or resized ([join [lrange $resized 0 9]])"
}

# SAVE
save_checkpoint final
write_def $out/final.def
write_verilog $out/final.v

# EXTRACTED TIMING
set new_endpoints [get_pins -hier {*b_write_data*/D *saturated*/D}]
proc report_new_slack {stage} {
    global new_endpoints report repair_corners
    set channel [open $report a]
    foreach corner $repair_corners {
        foreach delay {max min} {
            lassign [corner_slack $corner $delay $new_endpoints] worst total failing
            set line [format "%-12s %-5s %-5s WNS %7s ns  TNS %9s ns  failing %5d  (the new logic's %d endpoints)" \
                $stage $corner [expr {$delay eq "max" ? "setup" : "hold"}] $worst $total $failing [llength $new_endpoints]]
            puts $line
            puts $channel $line
        }
    }
    close $channel
}
extract_corner_parasitics $rcx_rules final $repair_corners
report_corner_slack "eco" $report
report_new_slack "eco"
report_checks -path_delay max -scenes slow -group_path_count 5 -format end >> $report
report_checks -path_delay min -scenes fast -group_path_count 5 -format end >> $report
report_design_area >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts [exec cat $report]
