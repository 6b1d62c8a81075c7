source [file dirname [info script]]/load.tcl
source $flow_dir/backend.tcl
source $flow_dir/fanout_trees.tcl

# WRITE-BACK ROUNDING
# The write-data registers and the clock gate keep their instances, places and scan connections, so only
# their data inputs move to the new logic and the scan chains stay as they were stitched
set start $::env(ECO_START)
set netlist $out/writeback.blif

# Lane signals of the write-back by their net in the routed partition, as format strings of the lane and
# the bit. The lane's own signals keep the lane's names and its ports take the partition's.
set lane_nets {
    result       {gen_lane[%1$d].u_lane/result[%2$d]}
    result_sweep {gen_lane[%1$d].u_lane/result_sweep}
    access_valid {access_valid[%1$d]}
    access_write {access_write}
    load_entry   {load_entry[%2$d]}
    write_data   {gen_lane[%1$d].u_lane/u_sram.b_write_data[%2$d]}
}
# The write-back's saturation output has no net of its own: synthesis merged it into the next state of the
# lane's saturation flag
set saturation_output writeback_saturated
set saturation_flag {gen_lane[%1$d].u_lane/saturated$_DFF_PN0_}
set lanes {0 1}

file mkdir $out
set report $out/eco_partition.rpt
file delete $report

# START DATABASE
define_corners {*}$repair_corners
foreach corner $repair_corners {
    read_liberty -corner $corner $platform_dir/lib/sg13g2_stdcell_$cell_corner($corner).lib
    foreach macro $sram_macros {
        read_liberty -corner $corner $sram_dir/lib/${macro}_$sram_corner($corner).lib
    }
}
read_db $start/final.odb
set ::clock_tree_built 1
read_constraints [flow_sdc_files]
set_flow_rc $repair_corners
set_dont_use $dont_use
set_routing_layers -signal [join $routing_layers($design) -]
foreach {layer adjustment} $layer_adjustment {
    if {[[ord::get_db_tech] findLayer $layer] ne "NULL"} {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}
set block [ord::get_db_block]
foreach corner $repair_corners {
    read_spef -corner $corner $start/final_$corner.spef
}
report_corner_slack "start" $report
source $flow_dir/eco_slack.tcl
report_old_slack "start old"

set snapshot [routed_snapshot]
# Fill is taken out for the new cells and placed again at the end
set start_fill 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        incr start_fill
    }
}
remove_fillers
set start_status {}
foreach inst [$block getInsts] {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
}

proc odb_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc lane_net {lane signal} {
    global lane_nets block
    regexp {^([^\[]+)(?:\[(\d+)\])?$} $signal -> base bit
    if {![dict exists $lane_nets $base]} {
        error "eco: lane signal $signal has no net in the partition"
    }
    set name [odb_name [format [dict get $lane_nets $base] $lane [expr {$bit eq "" ? 0 : $bit}]]]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco: lane $lane has no net $name for $signal"
    }
    return $net
}

# A signal and its copies behind buffers
proc buffer_tree {net} {
    set nets [list $net]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                set output [[$inst findITerm X] getNet]
                if {$output ne "NULL"} {
                    lappend nets $output
                }
            }
        }
    }
    return $nets
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# The value of a net from the Liberty functions of its cone, with the leaf nets' values given in the
# array named by leaves
proc net_value {net leaves_name} {
    upvar #0 $leaves_name leaves
    global cell_functions
    set name [$net getName]
    if {[info exists leaves($name)]} {
        return $leaves($name)
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isSequential]} {
        error "eco: $name is not a function of the write-back's inputs"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set key $master/[[$driver getMTerm] getName]
    if {![info exists cell_functions($key)]} {
        set function [[lindex [get_lib_pins */$key] 0] function]
        set cell_functions($key) [regsub -all {([A-Za-z_]\w*)} [string map {* & + |} $function] {$inputs(\1)}]
    }
    array set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            set inputs([[$iterm getMTerm] getName]) [net_value [$iterm getNet] $leaves_name]
        }
    }
    set leaves($name) [expr [subst -nocommands $cell_functions($key)]]
    return $leaves($name)
}

# Start cells are locked while the new cells are legalised, and then get their own status back. The new
# cells of a lane all start near one point of its strip, and packed there they left the router 92 violations
# it could not clear beside a VDD strap's via stack (x = 530 to 552 um in lane 0). Three sites of padding on
# each side spread them along the strip at about half density. The padding is set on the database objects,
# because get_cells did not find the cells by their escaped names. A new cell that met a strap's via stack
# had no access point for its output (DRT-1231), so the strap columns are blocked while new cells are
# legalised. The ninth routing trial and the first run that routed every wire again (records of the
# write-back ECO) showed that the padding spread each lane's new logic over a disc of about 120 um around the
# strip's end, which left its nets 150 to 300 um long and the write data 1.97 ns late after routing. Every
# wire is now routed again, so one site on each side is kept, against router crowding at a new cell.
set eco_padding_sites 1
set eco_strap_keepout 1000
proc strap_blockages {} {
    global block eco_strap_keepout
    set blockages {}
    set core [$block getCoreArea]
    foreach name {VDD VSS} {
        foreach swire [[$block findNet $name] getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal1"} continue
                if {[$wire getDY] < [$wire getDX]} continue
                lappend blockages [odb::dbBlockage_create $block [expr {[$wire xMin] - $eco_strap_keepout}] [$core yMin] \
                    [expr {[$wire xMax] + $eco_strap_keepout}] [$core yMax]]
            }
        }
    }
    return $blockages
}
proc legalize_new_cells {} {
    global block start_status detail_max_displacement eco_padding_sites
    foreach inst [$block getInsts] {
        if {[dict exists $start_status [$inst getName]]} {
            $inst setPlacementStatus LOCKED
        } else {
            dpl::set_padding_inst $inst $eco_padding_sites $eco_padding_sites
        }
    }
    set blockages [strap_blockages]
    detailed_placement -max_displacement $detail_max_displacement
    foreach blockage $blockages {
        odb::dbBlockage_destroy $blockage
    }
    foreach inst [$block getInsts] {
        if {[dict exists $start_status [$inst getName]]} {
            $inst setPlacementStatus [dict get $start_status [$inst getName]]
        }
    }
}

# NEW WRITE-BACK NETLIST
set channel [open $netlist]
set text [string map {"\\\n" " "} [read $channel]]
close $channel
set inputs {}
set outputs {}
set cells {}
set aliases {}
foreach line [split $text "\n"] {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
        .inputs {
            lappend inputs {*}[lrange $words 1 end]
        }
        .outputs {
            lappend outputs {*}[lrange $words 1 end]
        }
        .subckt {
            set pins {}
            foreach pin [lrange $words 2 end] {
                regexp {^([^=]+)=(.*)$} $pin -> name net
                dict set pins $name $net
            }
            lappend cells [list [lindex $words 1] "" $pins]
        }
        .cname {
            lset cells end 1 [lindex $words 1]
        }
        .conn {
            dict set aliases [lindex $words 2] [lindex $words 1]
        }
    }
}
if {[dict size $aliases]} {
    error "eco: the write-back netlist joins nets directly: $aliases"
}

set drivers {}
foreach cell $cells {
    lassign $cell master name pins
    foreach {pin net} $pins {
        if {[[[[ord::get_db] findMaster $master] findMTerm $pin] getIoType] eq "OUTPUT"} {
            dict set drivers $net $cell
        }
    }
}

# Inputs that the saturation output depends on
set saturation_inputs {}
set queue [list $saturation_output]
set seen {}
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    if {$net in $inputs} {
        lappend saturation_inputs $net
        continue
    }
    lassign [dict get $drivers $net] master name pins
    if {![string match {$*} $name]} continue
    foreach {pin input} $pins {
        if {[[[[ord::get_db] findMaster $master] findMTerm $pin] getIoType] eq "INPUT"} {
            lappend queue $input
        }
    }
}
puts "eco: the new netlist has [llength $cells] cells; the saturation output reads [llength $saturation_inputs] inputs"

# EDIT EACH LANE
expr {srand(1)}
set max_fanout 8                 ;# the kit's Liberty limit
set eco_buffer sg13g2_buf_4
set added {}
set removed {}
set start_boxes {}
set strip_boxes {}
set rewired 0
foreach lane $lanes {
    set prefix [odb_name "gen_lane\[$lane\].u_lane/"]

    # KEPT CELLS
    # A cell with a name of its own (a register or the clock gate) keeps the old instance that drives the
    # same lane signal, or that has the same name in the lane; the synthesised logic is new
    set kept {}
    set new_cells {}
    foreach cell $cells {
        lassign $cell master name pins
        if {[string match {$*} $name]} {
            lappend new_cells $cell
            continue
        }
        set old NULL
        foreach {pin net} $pins {
            if {$net in $outputs && $net ne $saturation_output} {
                set driver [[lane_net $lane $net] getFirstOutput]
                set old [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
            }
        }
        if {$old eq "NULL"} {
            set old [$block findInst $prefix[odb_name $name]]
        }
        if {$old eq "NULL"} {
            error "eco: the new register $name of lane $lane has no old instance and no place in a scan chain"
        }
        set old_master [regsub {_\d+$} [[$old getMaster] getName] ""]
        if {$old_master ni [list [regsub {_\d+$} $master ""] [regsub {_\d+$} [regsub {^sg13g2_df} $master sg13g2_sdf] ""]]} {
            error "eco: [$old getName] is a [[$old getMaster] getName], the new netlist has a $master"
        }
        dict set kept $name $old
    }

    # NEW CELLS AND NETS
    # Inputs are first joined to the signal's own net; each is moved to its nearest copy once placed
    set nets {}
    foreach net $inputs {
        if {![catch {lane_net $lane $net} odb_net]} {
            dict set nets $net $odb_net
        }
    }
    dict for {name inst} $kept {
        foreach cell $cells {
            if {[lindex $cell 1] ne $name} continue
            foreach {pin net} [lindex $cell 2] {
                set iterm [$inst findITerm $pin]
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    dict set nets $net [$iterm getNet]
                }
            }
        }
    }
    set lane_added {}
    foreach cell $new_cells {
        lassign $cell master name pins
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] "${prefix}u_writeback.eco_[llength $added]"]
        lappend added $inst
        lappend lane_added $inst
        foreach {pin net} $pins {
            if {[[$inst findITerm $pin] isOutputSignal]} {
                set odb_net [odb::dbNet_create $block "${prefix}u_writeback.eco_net_[llength $added]_$pin"]
                dict set nets $net $odb_net
            }
        }
    }
    foreach cell $new_cells inst $lane_added {
        foreach {pin net} [lindex $cell 2] {
            if {![dict exists $nets $net]} {
                error "eco: $net of the new netlist has no net in lane $lane"
            }
            [$inst findITerm $pin] connect [dict get $nets $net]
        }
    }

    # KEPT CELLS TAKE THE NEW LOGIC
    # Clock, reset and scan pins stay on the tree and chain that they are on
    set touched {}
    dict for {name old} $kept {
        foreach cell $cells {
            if {[lindex $cell 1] ne $name} continue
            foreach {pin net} [lindex $cell 2] {
                set iterm [$old findITerm $pin]
                if {![$iterm isInputSignal] || ![dict exists $nets $net]} continue
                if {![dict exists $drivers $net] && $net ni $inputs} continue
                if {[dict exists $drivers $net] && ![string match {$*} [lindex [dict get $drivers $net] 1]]} continue
                if {[$iterm getNet] ne "NULL"} {
                    lappend touched [[$iterm getNet] getName]
                    $iterm disconnect
                }
                $iterm connect [dict get $nets $net]
                incr rewired
            }
        }
    }

    # SATURATION FLAG
    # The flag's next state reads the old saturation term as one net, the only net of its cone that is a
    # function of the write-back's inputs alone and feeds the rest. Its loads in the cone take the new term.
    set inputs_tree {}
    foreach signal $saturation_inputs {
        foreach net [buffer_tree [lane_net $lane $signal]] {
            dict set inputs_tree [$net getName] $signal
        }
    }
    set flag [$block findInst [odb_name [format $saturation_flag $lane]]]
    if {$flag eq "NULL"} {
        error "eco: lane $lane has no saturation flag [format $saturation_flag $lane]"
    }
    set cone {}
    set queue [list [[$flag findITerm D] getNet]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $inputs_tree [$net getName]]} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        if {[dict exists $cone [$inst getName]] || [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
        # Cells of the lane's kept modules lie outside the write-back
        if {[regexp {/.*/} [$inst getName]]} continue
        dict set cone [$inst getName] $inst
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend queue [$iterm getNet]
            }
        }
    }
    set pure {}
    foreach name [dict keys $inputs_tree] {
        dict set pure $name 1
    }
    set changed 1
    while {$changed} {
        set changed 0
        dict for {name inst} $cone {
            set output [[output_iterm $inst] getNet]
            if {[dict exists $pure [$output getName]]} continue
            set all 1
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && ![dict exists $pure [[$iterm getNet] getName]]} {
                    set all 0
                }
            }
            if {$all} {
                dict set pure [$output getName] 1
                set changed 1
            }
        }
    }
    set frontier {}
    set flag_loads {}
    dict for {name inst} $cone {
        if {[dict exists $pure [[[output_iterm $inst] getNet] getName]]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [dict exists $pure [[$iterm getNet] getName]]} {
                dict set frontier [[$iterm getNet] getName] [$iterm getNet]
                lappend flag_loads $iterm
            }
        }
    }
    if {[dict size $frontier] != 1 || [dict exists $inputs_tree [lindex [dict keys $frontier] 0]]} {
        error "eco: lane $lane: the saturation term is not one net of the flag's cone ([dict keys $frontier])"
    }
    set old_term [lindex [dict values $frontier] 0]
    set new_term [dict get $nets $saturation_output]

    # With every input low the old and new terms are both low, which gives the old net's polarity; random
    # inputs must then agree, except where rounding changes the saturation
    set agree 0
    for {set trial 0} {$trial < 64} {incr trial} {
        array unset ::leaves
        foreach signal $inputs {
            set value [expr {$trial == 0 ? 0 : int(rand() * 2)}]
            if {[dict exists $nets $signal]} {
                set ::leaves([[dict get $nets $signal] getName]) $value
            }
            dict for {name source} $inputs_tree {
                if {$source eq $signal} {
                    set ::leaves($name) $value
                }
            }
        }
        set difference [expr {[net_value $old_term ::leaves] ^ [net_value $new_term ::leaves]}]
        if {$trial == 0} {
            set inverted $difference
        } elseif {$difference == $inverted} {
            incr agree
        }
    }
    if {$agree < 60} {
        error "eco: lane $lane: [$old_term getName] agrees with the new saturation term on $agree of 63 inputs"
    }
    if {$inverted} {
        set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_1] "${prefix}u_writeback.eco_[llength $added]"]
        lappend added $inverter
        lappend lane_added $inverter
        [$inverter findITerm A] connect $new_term
        set new_term [odb::dbNet_create $block "${prefix}u_writeback.eco_net_[llength $added]_Y"]
        [$inverter findITerm Y] connect $new_term
    }
    foreach iterm $flag_loads {
        $iterm disconnect
        $iterm connect $new_term
        incr rewired
    }
    lappend touched [$old_term getName]
    puts "eco: lane $lane: saturation term [$old_term getName][expr {$inverted ? " (inverted)" : ""}] replaced"

    # DEAD LOGIC
    # Old cells that drive nothing are removed, back through their cones; antenna diodes on their nets go
    # with them
    set queue $touched
    while {[llength $queue]} {
        set net [$block findNet [lindex $queue 0]]
        set queue [lrange $queue 1 end]
        if {$net eq "NULL" || [llength [$net getBTerms]]} continue
        set diodes {}
        set loaded 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[[[$iterm getInst] getMaster] getName] eq $diode_cell} {
                lappend diodes [$iterm getInst]
            } else {
                set loaded 1
            }
        }
        if {$loaded} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] || $inst in $added} continue
        if {[llength [lsearch -all [lmap iterm [$inst getITerms] {$iterm isOutputSignal}] 1]] != 1} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend queue [[$iterm getNet] getName]
            }
        }
        foreach diode $diodes {
            lappend removed [$diode getName]
            odb::dbInst_destroy $diode
        }
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }

    # ECO STRIP
    # The floorplan held a strip beside each write port nearly empty for this change. Its blockage is
    # taken off, because the detailed placer treats it as a hard one.
    set sram_box NULL
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string first $prefix [$inst getName]] == 0} {
            set sram_box [$inst getBBox]
        }
    }
    set strip NULL
    set strip_distance 1e12
    foreach blockage [$block getBlockages] {
        if {[$blockage getMaxDensity] <= 0 || [$blockage getMaxDensity] >= 100} continue
        set box [$blockage getBBox]
        set distance [expr {max(0, [$sram_box yMin] - [$box yMax], [$box yMin] - [$sram_box yMax])}]
        if {$distance < $strip_distance} {
            set strip_distance $distance
            set strip $blockage
        }
    }
    if {$strip eq "NULL"} {
        error "eco: lane $lane has no strip beside its SRAM"
    }
    set box [$strip getBBox]
    set strip_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBlockage_destroy $strip

    # Each input signal reaches the new logic through a buffer of its own, joined to the copy of the signal
    # nearest the lane's kept registers that has room under the kit's fanout limit. The old nets so gain one
    # load each, and repair, which may not touch them, can still size and buffer the long wires behind the
    # new buffers. Each buffer starts beside the driver of its copy.
    set kept_x 0.0
    set kept_y 0.0
    dict for {name inst} $kept {
        lassign [$inst getLocation] x y
        set kept_x [expr {$kept_x + $x / double([dict size $kept])}]
        set kept_y [expr {$kept_y + $y / double([dict size $kept])}]
    }
    set input_buffers {}
    foreach signal $inputs {
        if {![dict exists $nets $signal]} continue
        set moving {}
        foreach iterm [[dict get $nets $signal] getITerms] {
            if {[$iterm getInst] in $lane_added} {
                lappend moving $iterm
                $iterm disconnect
            }
        }
        if {![llength $moving]} continue
        set best NULL
        set best_distance 1e12
        foreach net [buffer_tree [dict get $nets $signal]] {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} continue
            set loads 0
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $diode_cell} {
                    incr loads
                }
            }
            lassign [[$driver getInst] getLocation] x y
            set distance [expr {abs($x - $kept_x) + abs($y - $kept_y)}]
            if {$loads < $max_fanout && $distance < $best_distance} {
                set best_distance $distance
                set best $net
            }
        }
        if {$best eq "NULL"} {
            error "eco: lane $lane: every copy of $signal is at the fanout limit"
        }
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $eco_buffer] "${prefix}u_writeback.eco_[llength $added]"]
        lappend added $buffer
        lappend lane_added $buffer
        lappend input_buffers $buffer
        set buffered [odb::dbNet_create $block "${prefix}u_writeback.eco_net_[llength $added]_X"]
        [$buffer findITerm X] connect $buffered
        [$buffer findITerm A] connect $best
        foreach iterm $moving {
            $iterm connect $buffered
        }
        $buffer setLocation {*}[[[$best getFirstOutput] getInst] getLocation]
    }

    # INITIAL PLACES
    # Each new cell starts at the mean of the cells that it connects to, held inside the box that covers the
    # strip and the kept write-data registers, and the detailed placer then finds it a free site. The strip
    # ends short of the registers that it was held for (lane 0's strip ends at x = 697 um and its write-data
    # registers lie at x = 722 to 816 um), so a start inside the strip alone piled every cell onto the strip's
    # end. A cell that drives old logic other than the kept cells (the saturation term) starts beside its
    # loads instead, because repair may not buffer into a held cell.
    lassign $strip_box strip_lx strip_ly strip_ux strip_uy
    dict for {name inst} $kept {
        set box [$inst getBBox]
        set strip_lx [expr {min($strip_lx, [$box xMin])}]
        set strip_ly [expr {min($strip_ly, [$box yMin])}]
        set strip_ux [expr {max($strip_ux, [$box xMax])}]
        set strip_uy [expr {max($strip_uy, [$box yMax])}]
    }
    dict set start_boxes $lane [list $strip_lx $strip_ly $strip_ux $strip_uy]
    dict set strip_boxes $lane $strip_box
    set kept_cells [dict values $kept]
    set outside_strip $input_buffers
    foreach inst $lane_added {
        if {$inst in $input_buffers} continue
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach load [[[output_iterm $inst] getNet] getITerms] {
            set other [$load getInst]
            if {[$load isInputSignal] && [dict exists $start_status [$other getName]] && $other ni $kept_cells} {
                lassign [$other getLocation] x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
        }
        if {$count} {
            $inst setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
            lappend outside_strip $inst
        } else {
            $inst setLocation [expr {min(max(round($kept_x), $strip_lx), $strip_ux)}] [expr {($strip_ly + $strip_uy) / 2}]
        }
    }
    for {set round 0} {$round < 20} {incr round} {
        foreach inst $lane_added {
            if {$inst in $outside_strip} continue
            set sum_x 0.0
            set sum_y 0.0
            set count 0
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] ni {SIGNAL CLOCK} || [$iterm getNet] eq "NULL"} continue
                foreach other [[$iterm getNet] getITerms] {
                    if {[$other getInst] eq $inst} continue
                    lassign [[$other getInst] getLocation] x y
                    set sum_x [expr {$sum_x + $x}]
                    set sum_y [expr {$sum_y + $y}]
                    incr count
                }
            }
            if {$count} {
                $inst setLocation [expr {min(max(round($sum_x / $count), $strip_lx), $strip_ux)}] \
                    [expr {min(max(round($sum_y / $count), $strip_ly), $strip_uy)}]
            }
        }
    }
    foreach inst $lane_added {
        $inst setPlacementStatus PLACED
    }
    puts "eco: lane $lane: [llength $lane_added] cells added, strip [lmap value $strip_box {expr {$value / 1e3}}],\
        start box [lmap value [dict get $start_boxes $lane] {expr {$value / 1e3}}]"
}
puts "eco: [llength $added] cells added, [llength $removed] removed, $rewired pins joined to the new logic"

# LEGALISE
global_connect
legalize_new_cells

# FANOUT TREES
# A new net with more loads than the kit's fanout limit gets a balanced tree of buffers by location. Left to
# the resizer, the rounding's select net in lane 0 (35 loads) became a ladder of five sg13g2_buf_1 cells,
# 2.05 ns of the write data's path after routing.
set tree_buffers 0
foreach inst $added {
    set iterm [output_iterm $inst]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    set loads [llength [lmap load [$net getITerms] {expr {[$load isInputSignal] ? 1 : [continue]}}]]
    if {$loads > $max_fanout} {
        incr tree_buffers [build_fanout_tree $net [[ord::get_db] findMaster $fanout_tree_buffer] $max_fanout]
    }
}
puts "eco: $tree_buffers buffers in fanout trees of new nets"
if {$tree_buffers} {
    global_connect
    legalize_new_cells
}

# TIMING OF THE NEW LOGIC
# Start cells and every net that no new cell drives are held, so that repair can only size and buffer the new
# logic. Endpoints that failed before the ECO stay as they were. Every net is estimated from placement: with
# the start's parasitics read over the estimate, the new nets had none, and the write data read 2.6 ns of
# slack where placement gave 0.03 ns and routing -1.97 ns. The new logic's endpoints, the write-data and
# saturation-flag registers, are reported on their own.
proc placement_parasitics {} {
    estimate_parasitics -placement
}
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
placement_parasitics
report_corner_slack "placed" $report
report_new_slack "placed"
set held {}
foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]]} {
        lappend held $inst
    }
}
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [dict exists $start_status [[$driver getInst] getName]]} {
        lappend held $net
    }
}
foreach object $held {
    $object setDoNotTouch 1
}
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_wire_length $max_wire_length
# Setup repair sizes, swaps pins and buffers only: its clone and split-load moves take loads off held nets and
# stop with ODB-0372. The estimate of the new wires is from placement, so the margin is global routing's.
# Legalising after repair moved resized and inserted cells by up to 120 um, so each round of setup repair is
# followed by legalisation and a new estimate, three rounds at most.
for {set round 1} {$round <= 3} {incr round} {
    repair_timing -setup -setup_margin $setup_margin -max_utilization $repair_max_utilization($design) \
        -skip_buffer_removal -sequence "sizeup,swap,buffer"
    legalize_new_cells
    placement_parasitics
    report_new_slack "legalised $round"
    if {[lindex [corner_slack slow max $new_endpoints] 0] >= $setup_margin} break
}
repair_timing -hold -hold_margin $routed_hold_margin -max_utilization $repair_max_utilization($design)
legalize_new_cells
placement_parasitics
foreach object $held {
    $object setDoNotTouch 0
}
report_corner_slack "repaired" $report
report_new_slack "repaired"

# ROUTE THE CHANGES IN PLACE
# Only the new nets and the old nets whose pins changed lose their wires and are routed. Every other net
# keeps the start's wires and global routes; the router moves an untouched net only where it must, to clear a
# violation beside the new wiring, and flow/eco_rerouted.py counts those nets against the start's DEF.
# Release 1.0's stage routed every signal wire again, because its in-place routes of attempts 4 to 8 had
# stopped on DRT-1231 after a jump to 42,000 to 61,000 violations. The cause was the antenna repair on the
# global routes, which left wires at the global-routing cells' centres on the new nets that the router read
# as real wiring (records of the write-back ECO). Antennas are therefore repaired on the detailed wires
# only, with every cell locked while a diode is placed.
set eco_route_iterations 64
set eco_route_rounds 3
proc violation_nets {report} {
    set nets {}
    if {![file exists $report]} {
        error "eco: the router wrote no violation report $report"
    }
    set channel [open $report]
    foreach line [split [read $channel] "\n"] {
        foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
            dict set nets $name 1
        }
    }
    close $channel
    return [dict keys $nets]
}
proc route_clean_up {} {
    global block out route_args eco_route_rounds
    for {set round 1} {$round <= $eco_route_rounds} {incr round} {
        set signal_nets {}
        foreach name [violation_nets $out/final_drc.rpt] {
            set net [$block findNet $name]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
                lappend signal_nets $net
            }
        }
        if {![llength $signal_nets]} return
        global_route -start_incremental
        foreach net $signal_nets {
            odb::dbWire_destroy [$net getWire]
        }
        global_route -end_incremental
        puts "eco: route round $round: wires of [llength $signal_nets] nets with violations destroyed"
        detailed_route_retry
    }
}
set touched_nets [destroy_touched_wires $snapshot]
# A plain global route routes only the nets without wires and keeps the start's guides of the rest. The
# incremental global route that release 1.0's stage opened before the edit also took the wires of 71 old
# nets that end with their start's pins, such as access_write and the lane results (attempts 21 and 22).
global_route -congestion_iterations $congestion_iterations -verbose
set route_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {![llength [$net getGuides]]} {
        error "eco: global routing gave the changed net [$net getName] no guides"
    }
    lappend route_nets [$net getName]
}
set channel [open $out/eco_route_nets.txt w]
puts $channel [join [lsort $route_nets] "\n"]
close $channel
puts "eco: [llength $route_nets] nets to route ($touched_nets old nets touched by the edit)"
# The database ahead of detailed routing is kept, so that a router stop can be looked at
save_checkpoint eco_placed
# Slack on the global routes, for the record: detailed routing and extraction follow
estimate_parasitics -global_routing
report_corner_slack "global route" $report
report_new_slack "global route"
set route_args [list -output_drc $out/final_drc.rpt -droute_end_iter $eco_route_iterations -verbose 1]
# A stop with DRT-1231 names the pin: its net loses its wires and the route starts again, a few times at most
proc detailed_route_retry {} {
    global out route_args block
    for {set attempt 1} {$attempt <= 4} {incr attempt} {
        set log $out/detailed_route_$attempt.log
        utl::teeFileBegin $log
        set failed [catch {detailed_route {*}$route_args} message]
        utl::teeFileEnd
        if {!$failed} return
        set channel [open $log]
        set text [read $channel]
        close $channel
        set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
        if {![llength $pins]} {
            error "eco: detailed routing stopped: $message"
        }
        global_route -start_incremental
        foreach {match pin} $pins {
            set slash [string last / $pin]
            set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
            if {$inst eq "NULL"} {
                error "eco: no instance for the pin $pin without an access point"
            }
            set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            puts "eco: $pin has no access point; the wires of [$net getName] are destroyed"
        }
        global_route -end_incremental
    }
    error "eco: detailed routing stopped four times on pins without access points"
}
detailed_route_retry
route_clean_up
set antenna_rounds 0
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
    detailed_route_retry
    route_clean_up
    incr antenna_rounds
}
puts "eco: $antenna_rounds rounds of antenna repair after detailed routing"

# FILL AND CHECKS
filler_placement $fill_cells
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
set added_cells 0
set added_fill 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        incr added_fill
        continue
    }
    if {![dict exists $start_instances $name]} {
        incr added_cells
        continue
    }
    lassign [dict get $start_instances $name] x y orientation master
    lassign [$inst getLocation] now_x now_y
    if {$now_x != $x || $now_y != $y || [$inst getOrient] ne $orientation} {
        lappend moved $name
    }
    if {[[$inst getMaster] getName] ne $master} {
        lappend resized $name
    }
}
set new_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![dict exists $start_nets [$net getName]]} {
        incr new_nets
    }
}
# Where the new cells of each lane lie: in its strip, in the start box around the strip and the kept
# registers, or elsewhere (input buffers beside their drivers, and cells that the legaliser moved out)
set places {}
foreach inst $added {
    regexp {gen_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane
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
    "cells added      $added_cells (fill: $start_fill cells taken out, $added_fill placed)" \
    "cells removed    [llength $removed] (eco_removed.txt)" \
    "cells moved      [llength $moved]" \
    "cells resized    [llength $resized]" \
    "new cells placed [join [lmap {key count} [lsort -stride 2 $places] {format "%s %d" $key $count}] ", "]" \
    "nets routed      [llength $route_nets] ($touched_nets old nets touched by the edit, $new_nets new nets); the\
        nets that the router moved besides are counted by flow/eco_rerouted.py"] {
    puts $line
    puts $channel $line
}
close $channel
if {[llength $moved] || [llength $resized]} {
    error "eco: start cells moved ([join [lrange $moved 0 9]]) or resized ([join [lrange $resized 0 9]])"
}

# SAVE
# The database and DEF are written ahead of extraction, which drops the router's patches
save_checkpoint final
write_def $out/final.def
write_verilog $out/final.v

# EXTRACTED TIMING
extract_corner_parasitics $rcx_rules final $repair_corners
report_corner_slack "eco" $report
report_new_slack "eco"
report_old_slack "eco old"
report_checks -path_delay max -scenes slow -group_path_count 5 -format end >> $report
report_checks -path_delay min -scenes fast -group_path_count 5 -format end >> $report
report_design_area >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts [exec cat $report]
