source flow/settings.tcl

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set sdc_files $::env(FLAT_SDC)
set partition_netlist $::env(PARTITION_NETLIST)
set top_netlist $::env(TOP_NETLIST)
set partition_spef $::env(PARTITION_SPEF)
set top_spef $::env(TOP_SPEF)
set development [expr {[info exists ::env(FLAT_DEVELOPMENT)] && $::env(FLAT_DEVELOPMENT)}]
set in_openroad [expr {[info commands ::ord::get_db] ne ""}]

# RESULTS
# Every verdict goes to CHECK.result, which the driver reads. A session that stops before the closing END
# line is a failure, whatever its exit code.
file mkdir $out
set result_channel [open $out/$check.result w]

proc result {status text} {
    puts $::result_channel "$status $text"
    flush $::result_channel
    puts "$status $text"
}

proc stop {text} {
    result FAIL $text
    puts $::result_channel END
    close $::result_channel
    exit 1
}

proc finish {} {
    puts $::result_channel END
    close $::result_channel
}

proc captured {what script} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $script} error]
    set text [sta::redirect_string_end]
    if {$failed} {
        stop "$what: $error"
    }
    return $text
}

proc warnings {text} {
    return [regexp -all -inline -line {^\s*(?:Warning|\[WARNING).*$} $text]
}

proc ns {seconds} {
    return [format %.3f [expr {$seconds * 1e9}]]
}

# INPUTS
set libraries [list $platform_dir/lib/sg13g2_stdcell_$cell_corner($corner).lib]
foreach macro $sram_macros {
    lappend libraries $sram_dir/lib/${macro}_$sram_corner($corner).lib
}
if {$top_spef eq "" && !$development} {
    stop "no top parasitics given (only a development run may leave them out)"
}
foreach file [concat $libraries [list $partition_netlist $top_netlist $partition_spef] $top_spef $sdc_files] {
    if {![file readable $file]} {
        stop "missing file $file"
    }
}
if {$in_openroad} {
    set_thread_count $threads
} else {
    sta::set_thread_count $threads
}

# LINK
if {$in_openroad} {
    foreach lef [concat [list $tech_lef $cell_lef] [lmap macro $sram_macros {set lef $sram_dir/lef/$macro.lef}]] {
        captured "read_lef $lef" { read_lef $lef }
    }
}
foreach library $libraries {
    captured "read_liberty $library" { read_liberty $library }
}
captured "read_verilog $partition_netlist" { read_verilog $partition_netlist }
captured "read_verilog $top_netlist" { read_verilog $top_netlist }
if {$in_openroad} {
    # The notice that hierarchical linking is still in development
    suppress_message ORD 11
    set text [captured "link_design nsu_top" { link_design -hier nsu_top }]
} else {
    set text [captured "link_design nsu_top" { link_design nsu_top }]
}
if {[llength [warnings $text]]} {
    stop "link_design nsu_top: [lindex [warnings $text] 0]"
}

# The copies are taken from the RTL, and the netlist must hold each of them as the partition's own netlist
set channel [open rtl/nsu_top.sv]
set copies [lmap {match name} [regexp -all -inline {\mnsu_partition\s+(\w+)\s*\(} [read $channel]] {set name}]
close $channel
if {![llength $copies]} {
    stop "rtl/nsu_top.sv instantiates no nsu_partition"
}
# OpenROAD links each further copy as a module of its own, named after the instance
set placed {}
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    if {[get_property $cell ref_name] in [list nsu_partition nsu_partition_$name]} {
        lappend placed $name
    }
}
if {[lsort $placed] ne [lsort $copies]} {
    stop "the top netlist holds the copies {$placed}, and the RTL names {$copies}"
}
foreach copy $copies {
    if {[[sta::find_instance $copy] is_leaf]} {
        stop "$copy is linked as a black box"
    }
}
set unbound {}
foreach instance [sta::network_leaf_instances] {
    if {[$instance liberty_cell] eq "NULL"} {
        lappend unbound [get_full_name $instance]
    }
}
if {[llength $unbound]} {
    stop "[llength $unbound] instances have no library cell, such as [lindex $unbound 0]"
}
result PASS "link: nsu_top with [join $copies {, }] from $partition_netlist, [llength [sta::network_leaf_instances]] cells"

# PARASITICS
# With the top's parasitics, the driver has stitched the partition's into them (scripts/stitch_spef.py), one
# copy for each instance, so that a net across the edge is one network; read one after the other, each
# crossing net kept only the half that holds its driver. A development run reads the partition's alone.
if {$top_spef ne ""} {
    set text [captured "read_spef $top_spef" { read_spef $top_spef }]
    if {[llength [warnings $text]]} {
        stop "read_spef $top_spef: [llength [warnings $text]] warnings, such as [lindex [warnings $text] 0]"
    }
} else {
    foreach copy $copies {
        set text [captured "read_spef -path $copy $partition_spef" { read_spef -path $copy $partition_spef }]
        if {[llength [warnings $text]]} {
            stop "read_spef -path $copy $partition_spef: [llength [warnings $text]] warnings, such as [lindex [warnings $text] 0]"
        }
    }
}

# A driver counts when its net has a load. Without the top's parasitics, every driver in the top is
# unannotated, and so are the partition nets that continue into the top: only the rest is then judged.
proc inside_copy {pin} {
    foreach copy $::copies {
        if {[string first $copy/ [get_full_name $pin]] == 0} {
            return $copy
        }
    }
    return ""
}

proc loads_of {driver} {
    set loads {}
    set pins [$driver connected_pin_iterator]
    while {[$pins has_next]} {
        set pin [$pins next]
        if {$pin ne $driver && ([$pin is_leaf] || [$pin is_top_level_port]) && [$pin is_load]} {
            lappend loads $pin
        }
    }
    $pins finish
    return $loads
}

set unannotated_allowed 10
# Written to a file, because a report of some 100,000 lines into a variable takes minutes
sta::redirect_file_begin $out/annotation.rpt
report_parasitic_annotation -report_unannotated
sta::redirect_file_end
set channel [open $out/annotation.rpt]
set text [read $channel]
close $channel
set unannotated_at [string first " unannotated drivers.\n" $text]
set partial_at [string first " partially unannotated drivers.\n" $text]
if {![regexp {^Found \d+$} [string range $text 0 [expr {$unannotated_at - 1}]]] || $partial_at < $unannotated_at} {
    stop "report_parasitic_annotation: unreadable output in $out/annotation.rpt"
}
set unannotated [string range $text $unannotated_at $partial_at]
set partial [string range $text $partial_at end]
set judged {}
set unloaded 0
set excused 0
foreach {kind names} [list unannotated $unannotated partial $partial] {
    foreach {line name} [regexp -all -inline -line {^ (\S+)$} $names] {
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} {
            stop "report_parasitic_annotation: no pin $name"
        }
        set loads [loads_of $pin]
        set copy [inside_copy $pin]
        set crossing [expr {$copy eq ""}]
        foreach load $loads {
            if {[inside_copy $load] ne $copy} {
                set crossing 1
            }
        }
        if {![llength $loads]} {
            incr unloaded
        } elseif {$top_spef eq "" && $crossing} {
            incr excused
        } else {
            lappend judged "$kind $name"
        }
    }
}
if {[llength $judged] > $unannotated_allowed} {
    stop "parasitics: [llength $judged] loaded drivers unannotated or partly annotated (at most $unannotated_allowed), such as [lindex $judged 0]; see $out/annotation.rpt"
}
if {$top_spef eq ""} {
    result PASS "parasitics: development run without the top's parasitics, $excused drivers in the top or across an edge left out, [llength $judged] others not fully annotated, $unloaded without a load"
} else {
    result PASS "parasitics: $top_spef (the top's with $partition_spef on each copy), [llength $judged] loaded drivers not fully annotated, $unloaded without a load"
}

# CONSTRAINTS
# The SDC takes the port budgets from the mean clock arrival of the tree as built. In the top's sign-off each
# copy and SRAM is a macro, so the mean is that of the top's own registers. Each time the SDC sources the
# SDC helper (sdc.tcl) of the sign-off command, its register list is narrowed to those, and the whole list stays at hand as all_latencies.
proc narrow_registers {args} {
    if {[info commands ::clock_arrival::latencies] eq "" || [string match *all_latencies* [info body ::clock_arrival::latencies]]} {
        return
    }
    if {[info commands ::clock_arrival::all_latencies] ne ""} {
        rename ::clock_arrival::all_latencies {}
    }
    rename ::clock_arrival::latencies ::clock_arrival::all_latencies
    proc ::clock_arrival::latencies {{skip {}}} {
        set found {}
        dict for {clock pins} [all_latencies [concat $skip $::sram_macros]] {
            dict for {pin corners} $pins {
                if {[inside_copy $pin] eq ""} {
                    dict set found $clock $pin $corners
                }
            }
        }
        return $found
    }
}
trace add execution source leave narrow_registers

# Each set_max_transition is kept, so that the clock check can tell whether the SDC limits clock slew
set ::clock_tree_built 1
set max_transitions {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
    lappend ::max_transitions $args
    uplevel 1 [list sdc_set_max_transition {*}$args]
}
foreach sdc $sdc_files {
    set text [captured "read_sdc $sdc" { read_sdc $sdc }]
    if {[llength [warnings $text]]} {
        stop "read_sdc $sdc: [lindex [warnings $text] 0]"
    }
}
set_propagated_clock [all_clocks]
if {[info commands ::clock_arrival::all_latencies] eq ""} {
    source /opt/signoff/sdc.tcl
}
result PASS "constraints: [join $sdc_files {, }] in mode $mode at the $corner corner"
