source [file dirname [info script]]/load.tcl

read_kit_views
read_verilog $out/synth.v
link_design $design
read_constraints [flow_sdc_files]
check_constraints $out/floorplan_check_setup.rpt

# NETLIST CLEANUP
# The delay-mapping ABC script leaves as many buffers as logic cells, and repair rebuilds what timing needs
remove_buffers
repair_tie_fanout -separation 5 [get_lib_pins */[lindex $tie_low 0]/[lindex $tie_low 1]]
repair_tie_fanout -separation 5 [get_lib_pins */[lindex $tie_high 0]/[lindex $tie_high 1]]

# AREA FROM THE NETLIST
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
set cell_count 0
set flop_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    incr cell_count
    set scan_twin [[ord::get_db] findMaster [regsub {^sg13g2_df} [$master getName] sg13g2_sdf]]
    if {[string match sg13g2_df* [$master getName]] && $scan_twin ne "NULL"} {
        incr flop_count
        set area [expr {[$scan_twin getWidth] * [$scan_twin getHeight] / 1e6}]
    }
    set cell_area [expr {$cell_area + $area}]
}
set core_area [expr {($cell_area + $macro_area) / $partition_utilization}]
puts [format "floorplan: %d cells (%d flops at scan size) %.0f um2, macros %.0f um2, core %.0f um2 at %.0f%%" \
    $cell_count $flop_count $cell_area $macro_area $core_area [expr {100 * $partition_utilization}]]

# OUTLINE
set site_width [expr {[[find_site $site] getWidth] / 1e3}]
set row_height [expr {[[find_site $site] getHeight] / 1e3}]
set core_width [expr {$site_width * round(sqrt($core_area * $partition_aspect) / $site_width)}]
set core_height [expr {$row_height * round($core_width / $partition_aspect / $row_height)}]
set margin_x [expr {$site_width * ceil($partition_margin / $site_width)}]
set margin_y [expr {$row_height * ceil($partition_margin / $row_height)}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# LANE SRAMS
# Lane 0 sits against the north edge at the west end and lane 1 against the pin edge at the east end, so
# both pin rows face the logic band between them and the west end of the pin edge stays free for signals
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / 1e3}]
set core_ly [expr {[$core yMin] / 1e3}]
set core_ux [expr {[$core xMax] / 1e3}]
set core_uy [expr {[$core yMax] / 1e3}]
set lane_macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {gen_lane\W*(\d+)\W.*u_sram\W.*u_macro} [$inst getName] -> lane]} {
        dict set lane_macros $lane $inst
    }
}
if {[dict size $lane_macros] != 2} {
    error "floorplan: expected two lane SRAMs, found [dict size $lane_macros]"
}
foreach {lane inst} $lane_macros {
    set width [expr {[[$inst getMaster] getWidth] / 1e3}]
    set height [expr {[[$inst getMaster] getHeight] / 1e3}]
    if {$lane == 0} {
        set x $core_lx
        set y [expr {$core_uy - $height}]
        set orientation R0
    } else {
        set x [expr {$core_lx + $site_width * floor(($core_ux - $width - $core_lx) / $site_width)}]
        set y $core_ly
        set orientation MX
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# HALOS AND ROWS
cut_rows -halo_width_x $partition_sram_halo -halo_width_y $partition_sram_halo
foreach {lane inst} $lane_macros {
    set box [$inst getBBox]
    create_blockage -region [list \
        [expr {max($core_lx, [$box xMin] / 1e3 - $partition_sram_halo)}] \
        [expr {max($core_ly, [$box yMin] / 1e3 - $partition_sram_halo)}] \
        [expr {min($core_ux, [$box xMax] / 1e3 + $partition_sram_halo)}] \
        [expr {min($core_uy, [$box yMax] / 1e3 + $partition_sram_halo)}]]
}

# ECO STRIPS
# A strip along each lane's write port is held at half density, so that the later rounding change in the
# write-back finds legal sites next to the write-data registers without moving other cells
foreach {lane inst} $lane_macros {
    set write_x {}
    foreach iterm [$inst getITerms] {
        if {[string match B_DIN* [[$iterm getMTerm] getName]]} {
            lappend write_x [expr {[[$iterm getBBox] xMin] / 1e3}] [expr {[[$iterm getBBox] xMax] / 1e3}]
        }
    }
    set box [$inst getBBox]
    if {$lane == 0} {
        set strip_uy [expr {[$box yMin] / 1e3 - $partition_sram_halo}]
        set strip_ly [expr {$strip_uy - $eco_strip_depth}]
    } else {
        set strip_ly [expr {[$box yMax] / 1e3 + $partition_sram_halo}]
        set strip_uy [expr {$strip_ly + $eco_strip_depth}]
    }
    create_blockage -region [list [tcl::mathfunc::min {*}$write_x] $strip_ly [tcl::mathfunc::max {*}$write_x] $strip_uy] \
        -max_density $eco_strip_density
}

# PINS
# Signal pins sit on the west end of the south edge, between the corner and the lane 1 SRAM's halo
set pin_lx [expr {$core_lx + $partition_pin_pitch}]
set pin_ux [expr {[[[dict get $lane_macros 1] getBBox] xMin] / 1e3 - $partition_sram_halo}]
set pin_order {}
foreach pattern {scan_in* scan_en rst_n partition_id* bcast_valid bcast_command* bcast_index* bcast_data*
    clk ret_valid ret_flags* ret_data* scan_out*} {
    foreach port [lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]] {
        lappend pin_order $port
    }
}
if {[llength $pin_order] != [llength [get_ports *]]} {
    error "floorplan: pin order covers [llength $pin_order] of [llength [get_ports *]] ports"
}
set pin_pitch [expr {$track_pitch_x * floor(($pin_ux - $pin_lx) / ([llength $pin_order] - 1) / $track_pitch_x)}]
if {$pin_pitch < $partition_pin_pitch} {
    error "floorplan: [llength $pin_order] pins need [expr {$partition_pin_pitch * [llength $pin_order]}] um, edge has [expr {$pin_ux - $pin_lx}] um"
}
set x [expr {$track_pitch_x * ceil($pin_lx / $track_pitch_x)}]
foreach port $pin_order {
    place_pin -pin_name $port -layer Metal2 -location [list $x 0.5] -pin_size {0.2 1.0} -force_to_die_boundary -placed_status
    set x [expr {$x + $pin_pitch}]
}

# CHECKS AND SAVE
source $flow_dir/check_macros.tcl
report_design_area
save_checkpoint floorplan
