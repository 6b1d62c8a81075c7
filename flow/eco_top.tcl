source [file dirname [info script]]/load.tcl
source $flow_dir/backend.tcl
source $flow_dir/route_layers.tcl

# TIMING ECO OF THE TOP
# The last misses of the routed and filled top are mended on its routed database, with the extracted
# parasitics of finish: clock pins whose slew at the typical corner is over the sign-off's limit, and the
# last setup and hold misses at the slow and fast corners. Only the nets whose pins change or whose cells
# move are routed again. On the top of 7233930 the sign-off found six clock pins at 208 ps on one clock net,
# a 1 mm wire from a tree buffer to two registers and a leaf buffer at the spine's east end, and one setup
# path 0.022 ns short.
set eco_clock_slew_limit 0.150e-9
set eco_clock_slew_margin 0.005e-9
set eco_clock_buffer sg13g2_buf_16

# ROUNDS
# Routing the changed nets can move the wires of a path that was repaired on the estimate: on the top of
# a3c31a1 one register-port read path read +0.06 ns on the parasitics of finish and -0.02 ns once the ECO's
# 167 touched nets were routed again. So the stage runs in rounds (ECO_ROUND, from the make rule). Round 1
# starts from finish; each later round starts from the database and extraction of the round before. Each
# round is a session of its own, because extraction drops the router's patches from the database in memory.
set eco_round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set source [expr {$eco_round == 1 ? "final" : "eco"}]

set repair_corners {slow typical fast}
# The same hold margin as the finish stage
set routed_hold_margin $hold_margin
open_corner_checkpoint $source
set ::clock_tree_built 1
read_constraints [flow_sdc_files]
set_flow_rc $repair_corners
set_dont_use $dont_use
set_routing_layers -signal [join $routing_layers($design) -]
foreach {layer adjustment} $route_layer_adjustment($design) {
    if {[[ord::get_db_tech] findLayer $layer] ne "NULL"} {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}
# finish and each round write the typical corner's parasitics, at nominal capacitance, as SOURCE_nominal.spef
proc read_source_parasitics {} {
    global out source
    read_spef -corner slow $out/${source}_slow.spef
    read_spef -corner typical $out/${source}_nominal.spef
    read_spef -corner fast $out/${source}_fast.spef
}
read_source_parasitics
set report $out/eco_timing.rpt
set round_file $out/eco_round.txt
if {$eco_round == 1} {
    file delete $report
}
file delete $round_file
report_corner_slack [expr {$eco_round == 1 ? "final" : "eco [expr {$eco_round - 1}]"}] $report
set block [ord::get_db_block]

# CLOCK PINS OVER THE SLEW LIMIT
# Each clock net with load pins over the limit at the typical corner gets one buffer halfway between its
# driver and those pins, and the buffer drives them
proc typical_slew {pin} {
    sta::redirect_string_begin
    report_slews -scenes typical -digits 4 $pin
    set text [sta::redirect_string_end]
    set values [regexp -all -inline {\d+\.\d+} $text]
    if {![llength $values]} {
        error "eco: no slew read for [get_full_name $pin] from '$text'"
    }
    return [tcl::mathfunc::max {*}$values]
}

proc clock_slew_misses {limit} {
    set misses {}
    foreach db_net [[ord::get_db_block] getNets] {
        if {[$db_net getSigType] ne "CLOCK"} continue
        set net [get_nets [$db_net getName]]
        set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {[llength $driver] != 1} continue
        set over {}
        foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
            # A partition's clock pin is left alone: the top's tree is balanced with its insertion delay
            if {[get_property [get_cells -of_objects $pin] ref_name] eq "nsu_partition"} continue
            if {[get_property $pin slew_max] > $limit && [typical_slew $pin] > $limit} {
                lappend over $pin
            }
        }
        if {[llength $over]} {
            lappend misses [list $net $driver $over]
        }
    }
    return $misses
}

proc pin_location {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    lassign [[$iterm getInst] getOrigin] x y
    return [list [expr {$x / 1e3}] [expr {$y / 1e3}]]
}

set snapshot [routed_snapshot]
remove_fillers
global_route -start_incremental

# The clock pins and SRAM outputs are mended in round 1 only
set limit [expr {($eco_clock_slew_limit - $eco_clock_slew_margin) * 1e9}]
set misses {}
if {$eco_round == 1} {
    set misses [clock_slew_misses $limit]
}
set added 0
foreach miss $misses {
    lassign $miss net driver over
    lassign [pin_location $driver] dx dy
    set lx 0.0
    set ly 0.0
    foreach pin $over {
        lassign [pin_location $pin] x y
        set lx [expr {$lx + $x / [llength $over]}]
        set ly [expr {$ly + $y / [llength $over]}]
    }
    set location [list [expr {($dx + $lx) / 2}] [expr {($dy + $ly) / 2}]]
    incr added
    puts [format "eco: %s drives %d clock pins over %.0f ps at the typical corner (%s); buffer at %.0f %.0f" \
        [get_full_name $driver] [llength $over] [expr {$limit * 1e3}] [join [lmap pin $over {get_full_name $pin}] ", "] \
        {*}$location]
    insert_buffer -buffer_cell $eco_clock_buffer -net [get_full_name $net] -load_pins $over \
        -location $location -buffer_name eco_clock_$added -net_name eco_clock_net_$added
}
puts "eco: $added clock buffers"

# SRAM OUTPUTS NEAR THEIR LOAD LIMIT
# repair_design buffers no SRAM output, and the routing of finish left the column SRAM's A_DOUT[8] at 67.7 fF
# against its 64 fF limit at the slow corner. Each SRAM output over 90% of that limit gets a buffer 5 um from
# its pin, towards its loads, that takes every load.
set eco_macro_load_limit 0.0576
set eco_macro_buffer sg13g2_buf_4
set macro_outputs [get_pins -of_objects [get_cells -hier -filter "ref_name=~RM_IHPSG13_*"] -filter "direction==output"]
set_max_capacitance $eco_macro_load_limit $macro_outputs
sta::redirect_string_begin
report_check_types -max_capacitance -violators
set violators [sta::redirect_string_end]
set macro_buffers 0
if {$eco_round > 1} {
    set violators ""
}
foreach {match name} [regexp -all -line -inline {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $violators] {
    set pin [get_pins $name]
    if {[lsearch -exact [lmap other $macro_outputs {get_full_name $other}] $name] < 0} continue
    set net [get_nets -of_objects $pin]
    set loads [get_pins -of_objects $net -filter "direction==input"]
    set iterm [sta::sta_to_db_pin $pin]
    set box [$iterm getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2e3}]
    set py [expr {([$box yMin] + [$box yMax]) / 2e3}]
    set lx 0.0
    set ly 0.0
    foreach load $loads {
        lassign [pin_location $load] x y
        set lx [expr {$lx + $x / [llength $loads]}]
        set ly [expr {$ly + $y / [llength $loads]}]
    }
    set distance [expr {max(hypot($lx - $px, $ly - $py), 1.0)}]
    set location [list [expr {$px + 5.0 * ($lx - $px) / $distance}] [expr {$py + 5.0 * ($ly - $py) / $distance}]]
    incr macro_buffers
    puts [format "eco: %s drives %d loads over %.1f fF at the slow corner; buffer at %.0f %.0f" $name [llength $loads] \
        [expr {$eco_macro_load_limit * 1e3}] {*}$location]
    insert_buffer -buffer_cell $eco_macro_buffer -net [get_full_name $net] -load_pins $loads -location $location \
        -buffer_name eco_macro_$macro_buffers -net_name eco_macro_net_$macro_buffers
}
puts "eco: $macro_buffers SRAM output buffers"
# The new nets have no global route yet: they are estimated from placement, and the others read back
estimate_parasitics -placement
read_source_parasitics

# SETUP AND HOLD
repair_timing -setup -setup_margin $routed_setup_margin -repair_tns 100 \
    -max_utilization $repair_max_utilization($design) -skip_buffer_removal
repair_timing -hold -hold_margin $routed_hold_margin -max_utilization $repair_max_utilization($design)
report_corner_slack "repaired $eco_round" $report

# ROUTE THE CHANGES
detailed_placement -max_displacement $detail_max_displacement
destroy_touched_wires $snapshot
global_route -end_incremental {*}[expr {$route_allow_congestion($design) ? "-allow_congestion" : ""}]
set route_args [list -output_drc $out/eco_drc.rpt -droute_end_iter $detail_route_iterations -verbose 1]
detailed_route {*}$route_args
for {set round 1} {$route_antenna_repair($design) && $round <= $routing_antenna_rounds && [check_antennas]} \
    {incr round} {
    repair_antennas $diode_cell -iterations 1
    detailed_route {*}$route_args
}

# FILL AND CHECKS
filler_placement $fill_cells
global_connect
check_placement -verbose
if {![design_is_routed]} {
    error "eco: the design has unrouted nets"
}
check_antennas -report_file $out/eco_antennas.rpt
source $flow_dir/check_supplies.tcl

# SAVE
save_checkpoint eco
write_def $out/eco.def
write_verilog $out/eco.v

# EXTRACTED TIMING
# After the database and DEF are written, because extraction drops the router's patches
set repair_corners {slow fast}
extract_corner_parasitics $rcx_rules eco $repair_corners
set met 1
foreach corner $repair_corners {
    foreach delay {max min} {
        if {[lindex [corner_slack $corner $delay] 0] < 0} {
            set met 0
        }
    }
}
report_corner_slack "eco $eco_round" $report
set channel [open $round_file w]
puts $channel [expr {$met ? "met" : "missed"}]
close $channel
puts "eco: round $eco_round [expr {$met ? {meets setup and hold} : {misses setup or hold}}] at the extracted parasitics"
report_checks -path_delay max -scenes slow -group_path_count 5 -format end >> $report
report_checks -path_delay min -scenes fast -group_path_count 5 -format end >> $report
report_design_area >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts [exec cat $report]
