set check clocks
source [file dirname [info script]]/flat_design.tcl

# Each lane SRAM's clock pins lead the registers around it by this window at the slow corner, where the
# partition's tree was built to it. At the fast corner every delay is shorter, so the lead is reported there
# and not judged.
set sram_lead_ns {0.5 0.9}
set sram_lead_corner slow

# LIMITS
# Goals on clock_skew_ns and clock_latency_ns from the clock targets, as "level figure value" triples. The
# top's bind every register of a clock in the flat design, the partition's each copy's own registers, with
# its latency counted from the copy's clock pin.
set limits {}
foreach {level figure value} $::env(CLOCK_LIMITS) {
    dict set limits $level $figure [expr {$value * 1e-9}]
}

proc judge {what figure value level} {
    if {[dict exists $::limits $level $figure]} {
        set limit [dict get $::limits $level $figure]
        set line "$what: [ns $value] ns against the $level limit of [ns $limit] ns"
        result [expr {$value > $limit ? "FAIL" : "PASS"}] $line
    } else {
        result FAIL "$what: [ns $value] ns, and the $level clock targets set no $figure"
    }
}

proc statistics {times} {
    set sorted [lsort -real $times]
    return [list [llength $times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [lindex $sorted 0] [lindex $sorted end]]
}

proc midway {pin clock} {
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $found $clock]} {
        return ""
    }
    return [lindex [dict get $found $clock] 1]
}

# REGISTER LATENCIES
# Each register's latency is midway between its early and late arrival, as in the mean that the port budgets
# count from. SRAMs and clock gates are no sinks here.
set latencies [::clock_arrival::all_latencies $sram_macros]
if {![dict size $latencies]} {
    stop "clocks: no clock reaches a register"
}
set report [open $out/clocks.rpt w]
puts $report "Clocks of the flat nsu_top, mode $mode, $corner corner (times in ns)"
puts $report "\nRegister latency"
puts $report [format "%-8s %-14s %9s %8s %8s %8s %8s %8s" clock registers count mean min max skew "from pin"]
foreach clock [lsort [dict keys $latencies]] {
    set groups [dict create all {} top {}]
    foreach copy $copies {
        dict set groups $copy {}
    }
    dict for {pin scenes} [dict get $latencies $clock] {
        set time [lindex $scenes 1]
        dict lappend groups all $time
        set copy [inside_copy $pin]
        dict lappend groups [expr {$copy eq "" ? "top" : $copy}] $time
    }
    dict for {group times} $groups {
        if {![llength $times]} {
            if {$group ni $copies} {
                puts $report [format "%-8s %-14s %9d" $clock $group 0]
            }
            continue
        }
        lassign [statistics $times] count mean earliest latest
        set skew [expr {$latest - $earliest}]
        set internal "-"
        if {$group in $copies} {
            # The copy's own latency counts from its clock pin, taken at the first cells behind it
            set pin_times {}
            set connected [[sta::find_pin $group/clk] connected_pin_iterator]
            while {[$connected has_next]} {
                set load [$connected next]
                if {[$load is_leaf] && [$load is_load] && [inside_copy $load] eq $group} {
                    set time [midway $load $clock]
                    if {$time ne ""} {
                        lappend pin_times $time
                    }
                }
            }
            $connected finish
            if {![llength $pin_times]} {
                stop "clocks: $clock reaches the registers of $group but no cell behind its clock pin"
            }
            set own_latency [expr {$mean - [tcl::mathfunc::min {*}$pin_times]}]
            set internal [ns $own_latency]
            judge "$clock skew in $group" clock_skew_ns $skew partition
            judge "$clock mean latency in $group from its clock pin" clock_latency_ns $own_latency partition
        }
        if {$group eq "all"} {
            judge "$clock skew over all [llength $times] registers" clock_skew_ns $skew top
            judge "$clock mean latency over all registers (latest [ns $latest] ns)" clock_latency_ns $mean top
        }
        puts $report [format "%-8s %-14s %9d %8s %8s %8s %8s %8s" $clock $group $count [ns $mean] [ns $earliest] [ns $latest] \
            [ns $skew] $internal]
    }
}

# SRAM CLOCK LEAD
# The registers that drive an SRAM's inputs or take its read data through buffers and inverters, as the
# partition's tree builder counts them
set register_cells {}
foreach cell [all_registers -cells] {
    dict set register_cells [get_full_name $cell] 1
}

proc neighbours {pin direction} {
    set found {}
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
        set other [$connected next]
        if {[$other is_leaf] && (($direction eq "back" && [$other is_driver]) || ($direction eq "forward" && [$other is_load]))} {
            lappend found $other
        }
    }
    $connected finish
    return $found
}

proc registers_around {sram} {
    set found {}
    set pins [$sram pin_iterator]
    while {[$pins has_next]} {
        set start [$pins next]
        if {[sta::is_clock $start] || [$start is_pwr_gnd] || [sta::pin_sim_logic_value $start] in {0 1}} continue
        set direction [expr {[$start is_load] ? "back" : "forward"}]
        set frontier [list $start]
        for {set depth 0} {$depth < 4 && [llength $frontier]} {incr depth} {
            set next {}
            foreach pin $frontier {
                foreach other [neighbours $pin $direction] {
                    set instance [$other instance]
                    set name [get_full_name $instance]
                    if {[dict exists $::register_cells $name]} {
                        dict set found $name $instance
                    } elseif {[$instance liberty_cell] ne "NULL" && ([[$instance liberty_cell] is_buffer] || [[$instance liberty_cell] is_inverter])} {
                        set cell_pins [$instance pin_iterator]
                        while {[$cell_pins has_next]} {
                            set cell_pin [$cell_pins next]
                            if {($direction eq "back" && [$cell_pin is_load]) || ($direction eq "forward" && [$cell_pin is_driver])} {
                                lappend next $cell_pin
                            }
                        }
                        $cell_pins finish
                    }
                }
            }
            set frontier $next
        }
    }
    $pins finish
    return [dict values $found]
}

puts $report "\nSRAM clock lead (mean latency of the registers around it less that of its clock pins)"
puts $report [format "%-70s %9s %9s %9s %8s" SRAM registers latency "SRAM pins" lead]
set clk_latencies [dict get $latencies clk]
foreach instance [sta::network_leaf_instances] {
    if {[[$instance liberty_cell] name] ni $sram_macros} continue
    set name [get_full_name $instance]
    set sram_times {}
    set pins [$instance pin_iterator]
    while {[$pins has_next]} {
        set pin [$pins next]
        if {[sta::is_clock $pin]} {
            set time [midway $pin clk]
            if {$time ne ""} {
                lappend sram_times $time
            }
        }
    }
    $pins finish
    set register_times {}
    foreach register [registers_around $instance] {
        set clock_pin [$register find_pin CLK]
        if {$clock_pin ne "NULL" && [dict exists $clk_latencies $clock_pin]} {
            lappend register_times [lindex [dict get $clk_latencies $clock_pin] 1]
        }
    }
    if {![llength $sram_times] || ![llength $register_times]} {
        stop "clocks: $name has [llength $sram_times] clocked pins and [llength $register_times] registers around it on clk"
    }
    set registers [expr {[tcl::mathop::+ {*}$register_times] / [llength $register_times]}]
    set pins [expr {[tcl::mathop::+ {*}$sram_times] / [llength $sram_times]}]
    set lead [expr {$registers - $pins}]
    puts $report [format "%-70s %9d %9s %9s %8s" $name [llength $register_times] [ns $registers] [ns $pins] [ns $lead]]
    set line "lead of $name over its [llength $register_times] registers: [ns $lead] ns"
    if {[inside_copy $instance] eq ""} {
        result PASS "$line (a top SRAM, no window set)"
    } elseif {$corner ne $sram_lead_corner} {
        result PASS "$line (judged at the $sram_lead_corner corner only)"
    } else {
        lassign $sram_lead_ns low high
        set inside [expr {$lead >= $low * 1e-9 && $lead <= $high * 1e-9}]
        result [expr {$inside ? "PASS" : "FAIL"}] "$line, window $low to $high ns"
    }
}

# CLOCK TREE SLEW
# Every pin of each clock's network, from its source through buffers, inverters, gates and muxes to the
# clock pins of registers and macros
proc clock_network {clock} {
    set found {}
    set frontier [[sta::find_clock $clock] sources]
    foreach pin $frontier {
        dict set found [get_full_name $pin] $pin
    }
    while {[llength $frontier]} {
        set next {}
        foreach driver $frontier {
            foreach load [neighbours $driver forward] {
                set name [get_full_name $load]
                if {[dict exists $found $name] || ![sta::is_clock $load]} continue
                dict set found $name $load
                set pins [[$load instance] pin_iterator]
                while {[$pins has_next]} {
                    set pin [$pins next]
                    if {[$pin is_driver] && [sta::is_clock $pin] && ![dict exists $found [get_full_name $pin]]} {
                        dict set found [get_full_name $pin] $pin
                        lappend next $pin
                    }
                }
                $pins finish
            }
        }
        set frontier $next
    }
    return [dict values $found]
}

# The limit that the SDC puts on a clock's paths: set_max_transition on the clock (unless -data_path) or on
# the design
proc clock_slew_limit {clock} {
    set limit ""
    foreach call $::max_transitions {
        set value ""
        set applies 0
        set data_only 0
        foreach word $call {
            foreach item $word {
                if {$item eq "-data_path"} {
                    set data_only 1
                } elseif {[string match *_p_Clock $item] && [sta::get_name $item] eq $clock} {
                    set applies 1
                } elseif {$item eq [current_design]} {
                    set applies 1
                } elseif {$value eq "" && [string is double -strict $item]} {
                    set value $item
                }
            }
        }
        if {$applies && !$data_only && $value ne ""} {
            set value [sta::time_ui_sta $value]
            set limit [expr {$limit eq "" ? $value : min($limit, $value)}]
        }
    }
    return $limit
}

puts $report "\nClock tree slew"
puts $report [format "%-8s %9s %10s %8s  %s" clock pins "limit" worst pin]
foreach clock [lsort [lmap object [all_clocks] {get_name $object}]] {
    set worst_slew 0.0
    set worst_pin ""
    set over {}
    set limit [clock_slew_limit $clock]
    set network [clock_network $clock]
    foreach pin $network {
        set slew [sta::time_ui_sta [get_property $pin slew_max]]
        if {$slew > $worst_slew} {
            set worst_slew $slew
            set worst_pin [get_full_name $pin]
        }
        if {$limit ne "" && $slew > $limit} {
            lappend over "[get_full_name $pin] [ns $slew]"
        }
    }
    set shown [expr {$limit eq "" ? "none" : [ns $limit]}]
    puts $report [format "%-8s %9d %10s %8s  %s" $clock [llength $network] $shown [ns $worst_slew] $worst_pin]
    foreach line $over {
        puts $report "  over: $line"
    }
    set line "$clock tree slew: worst [ns $worst_slew] ns at $worst_pin over [llength $network] pins"
    if {$limit eq ""} {
        result PASS "$line (the SDC sets no max_transition on clock paths, so nothing is judged)"
    } elseif {[llength $over]} {
        result FAIL "$line, [llength $over] pins over the SDC's [ns $limit] ns"
    } else {
        result PASS "$line, within the SDC's [ns $limit] ns"
    }
}
close $report
finish
