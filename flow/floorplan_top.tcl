source [file dirname [info script]]/load.tcl

read_kit_views
read_partition_views
read_verilog $out/synth.v
link_design $design
read_constraints [flow_sdc_files]
if {[llength [get_lib_cells -quiet */nsu_partition]]} {
    check_constraints $out/floorplan_check_setup.rpt
} else {
    utl::warn FLW 2 "floorplan: the partition has no timing view yet, so check_setup is left to placement"
}

# NETLIST CLEANUP
remove_buffers
repair_tie_fanout -separation 5 [get_lib_pins */[lindex $tie_low 0]/[lindex $tie_low 1]]
repair_tie_fanout -separation 5 [get_lib_pins */[lindex $tie_high 0]/[lindex $tie_high 1]]

# AREA FROM THE NETLIST
set block [ord::get_db_block]
set cell_area 0.0
set sram_area 0.0
set cell_count 0
set flop_count 0
set partitions {}
set srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[regexp {^u_partition(\d)$} [$inst getName] -> index]} {
        dict set partitions $index $inst
        continue
    }
    if {[$master isBlock]} {
        set sram_area [expr {$sram_area + $area}]
        lappend srams $inst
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
if {[dict size $partitions] != 4 || [llength $srams] != 2} {
    error "floorplan: expected four partitions and two SRAMs, found [dict size $partitions] and [llength $srams]"
}
set partition_master [[dict get $partitions 0] getMaster]
set partition_width [expr {[$partition_master getWidth] / 1e3}]
set partition_height [expr {[$partition_master getHeight] / 1e3}]

# OUTLINE
# Two partitions and the channel between them set the width, and the spine takes the top's own cells, grown
# by the buffers that the clock tree and repair add, and its SRAMs at the spine utilization across that width
set site_width [expr {[[find_site $site] getWidth] / 1e3}]
set row_height [expr {[[find_site $site] getHeight] / 1e3}]
set channel [expr {$site_width * floor($top_channel_width / $site_width)}]
set core_width [expr {2 * $partition_width + $channel}]
set spine_area [expr {($top_cell_growth * $cell_area + $sram_area) / $top_spine_utilization}]
set spine_height [expr {$row_height * ceil($spine_area / $core_width / $row_height)}]
# The die is frozen at its RTL-freeze outline, so a later netlist keeps that spine and a little more of it is used
if {$spine_height > $top_spine_rows * $row_height} {
    puts [format "floorplan: the netlist asks for a %.0f um spine, held to the frozen %.0f um at %.1f%%" $spine_height \
        [expr {$top_spine_rows * $row_height}] \
        [expr {100 * $top_spine_utilization * $spine_height / ($top_spine_rows * $row_height)}]]
}
set spine_height [expr {$top_spine_rows * $row_height}]
set core_height [expr {2 * $partition_height + $spine_height}]
set margin_x [expr {$site_width * ceil($top_margin / $site_width)}]
set margin_y [expr {$row_height * ceil($top_margin / $row_height)}]
puts [format "floorplan: %d cells (%d flops at scan size) %.0f um2, SRAMs %.0f um2, spine %.0f x %.0f um at %.0f%%" \
    $cell_count $flop_count $cell_area $sram_area $core_width $spine_height [expr {100 * $top_spine_utilization}]]
initialize_floorplan -site $site \
    -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# PARTITIONS
# Partitions 0 and 1 sit above the spine and 2 and 3 below it, mirrored, so that every pin edge faces the spine
set spine_ly [expr {$margin_y + $partition_height}]
set spine_uy [expr {$spine_ly + $spine_height}]
foreach {index column row orientation} {0 0 1 R0 1 1 1 R0 2 0 0 MX 3 1 0 MX} {
    set x [expr {$margin_x + $column * ($partition_width + $channel)}]
    set y [expr {$row ? $spine_uy : $margin_y}]
    set inst [dict get $partitions $index]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

set channel_lx [expr {$margin_x + $partition_width}]
set channel_ux [expr {$channel_lx + $channel}]

# SPINE SRAMS
# Each SRAM is 785 um wide and blocks Metal2 to Metal4 over its length, so routes can cross it upright only
# on TopMetal1. On the spine's centre line the wires between its upper and lower halves overflowed there.
# Both SRAMs therefore lie against an edge of the spine with their pins facing the logic, clear of the
# partitions' pin groups: the descriptor SRAM against the south edge at the east end of the west half, so
# that the register port's wires reach the spine down the north channel beside it, and the column SRAM
# against the north edge at the east end of the spine, beside the correction.
set descriptor [lsearch -inline -glob [lmap inst $srams {list [$inst getName] $inst}] *u_descriptor_store*]
set column [lsearch -inline -glob [lmap inst $srams {list [$inst getName] $inst}] *u_column_store*]
if {$descriptor eq "" || $column eq ""} {
    error "floorplan: descriptor or column SRAM not found among [lmap inst $srams {$inst getName}]"
}
set descriptor [lindex $descriptor 1]
set column [lindex $column 1]
set sram_width [expr {[[$descriptor getMaster] getWidth] / 1e3}]
set sram_height [expr {[[$descriptor getMaster] getHeight] / 1e3}]
set descriptor_y [expr {$spine_ly + $row_height * ceil($top_sram_halo / $row_height)}]
set column_y [expr {$spine_ly + $row_height * floor(($spine_height - $sram_height - $top_sram_halo) / $row_height)}]
set descriptor_x [expr {$site_width * floor(($channel_lx - $top_sram_halo - $sram_width) / $site_width)}]
set column_x [expr {$site_width * floor(($margin_x + $core_width - $top_sram_halo - $sram_width) / $site_width)}]
place_macro -macro_name [$descriptor getName] -location [list $descriptor_x $descriptor_y] -orientation MX -exact
place_macro -macro_name [$column getName] -location [list $column_x $column_y] -orientation R0 -exact
$descriptor setPlacementStatus FIRM
$column setPlacementStatus FIRM

# ROWS AND CHANNELS
cut_rows -halo_width_x $top_partition_halo -halo_width_y $top_partition_halo
foreach inst $srams {
    set box [$inst getBBox]
    create_blockage -region [list [expr {[$box xMin] / 1e3 - $top_sram_halo}] [expr {[$box yMin] / 1e3 - $top_sram_halo}] \
        [expr {[$box xMax] / 1e3 + $top_sram_halo}] [expr {[$box yMax] / 1e3 + $top_sram_halo}]]
}
create_blockage -region [list $channel_lx $margin_y $channel_ux $spine_ly]
create_blockage -region [list $channel_lx $spine_uy $channel_ux [expr {$margin_y + $core_height}]]

# PINS
# The west stream and gate state enter the spine's west end, the voltage stream leaves its east end, and
# the register port and scan reach the spine down the north and south channels
proc place_pin_row {patterns edge from to layers} {
    global track_pitch_x track_pitch_y
    set names {}
    foreach pattern $patterns {
        foreach port [lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]] {
            lappend names $port
        }
    }
    set pitch [expr {$edge in {north south} ? $track_pitch_x : $track_pitch_y}]
    set step [expr {$pitch * floor(($to - $from) / [llength $names] / $pitch)}]
    if {$step < $pitch} {
        error "floorplan: [llength $names] pins do not fit the $edge edge between $from and $to um"
    }
    set die [[ord::get_db_block] getDieArea]
    set position [expr {$pitch * ceil(($from + $step / 2) / $pitch)}]
    set index 0
    foreach name $names {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        switch $edge {
            west {set location [list 0 $position]; set size {1.0 0.2}}
            east {set location [list [expr {[$die xMax] / 1e3}] $position]; set size {1.0 0.2}}
            north {set location [list $position [expr {[$die yMax] / 1e3}]]; set size {0.2 1.0}}
            south {set location [list $position 0]; set size {0.2 1.0}}
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary -placed_status
        set position [expr {$position + $step}]
        incr index
    }
    return [llength $names]
}
set placed 0
incr placed [place_pin_row {clk rst_n inj_valid inj_load inj_ready inj_data* gate_strobe gate_state*} west \
    $spine_ly $spine_uy $pin_layers_horizontal]
incr placed [place_pin_row {volt_valid volt_data*} east $spine_ly $spine_uy $pin_layers_horizontal]
incr placed [place_pin_row {clk_csr rst_csr_n csr_*} north $channel_lx $channel_ux $pin_layers_vertical]
incr placed [place_pin_row {scan_en scan_mode scan_in* scan_out*} south $channel_lx $channel_ux $pin_layers_vertical]
if {$placed != [llength [get_ports *]]} {
    error "floorplan: $placed of [llength [get_ports *]] ports have a place"
}

# CHECKS AND SAVE
source $flow_dir/check_macros.tcl
report_design_area
save_checkpoint floorplan
