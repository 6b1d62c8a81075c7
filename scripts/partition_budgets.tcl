source flow/settings.tcl

set out $::env(FLAT_OUT)
file mkdir $out
if {[info commands ::ord::get_db] ne ""} {
    read_lef $tech_lef
    read_lef $cell_lef
    foreach macro $sram_macros {
        read_lef $sram_dir/lef/$macro.lef
    }
}
read_liberty $platform_dir/lib/sg13g2_stdcell_$cell_corner(slow).lib
foreach macro $sram_macros {
    read_liberty $sram_dir/lib/${macro}_$sram_corner(slow).lib
}
read_verilog $::env(PARTITION_NETLIST)
link_design nsu_partition

# The budgets as the partition's own sign-off reads them: with the tree built, so that a budget taken from
# at_mean_arrival shows its reference pin
set ::clock_tree_built 1
foreach sdc $::env(FLAT_SDC) {
    read_sdc $sdc
}
write_sdc -digits 6 $out/partition.sdc

# BUDGETS
# The written SDC is read back in a child interpreter, where only clocks, uncertainty and port delays count
proc record {command args} {
    set values {}
    set flags {}
    for {set i 0} {$i < [llength $args]} {incr i} {
        set word [lindex $args $i]
        switch -- $word {
            -clock - -reference_pin - -name - -period - -waveform {
                dict set flags $word [lindex $args [incr i]]
            }
            default {
                # A negative delay is a value, not a flag
                if {[string match -* $word] && ![string is double -strict $word]} {
                    dict set flags $word 1
                } else {
                    lappend values $word
                }
            }
        }
    }
    lappend ::constraints [list $command $flags $values]
}

set constraints {}
set reader [interp create -safe]
foreach command {get_ports get_pins get_clocks} {
    $reader alias $command apply {{args} {lindex $args end}}
}
foreach command {create_clock set_clock_uncertainty set_input_delay set_output_delay} {
    $reader alias $command record $command
}
$reader eval {proc unknown {args} {}}
set channel [open $out/partition.sdc]
$reader eval [read $channel]
close $channel
interp delete $reader

set table [open $out/budgets.tsv w]
foreach constraint $constraints {
    lassign $constraint command flags values
    switch $command {
        create_clock {
            puts $table [join [list clock [dict get $flags -name] period [dict get $flags -period]] \t]
        }
        set_clock_uncertainty {
            lassign $values amount clock
            foreach side {-setup -hold} {
                if {[dict exists $flags $side]} {
                    puts $table [join [list clock $clock [string trimleft $side -] $amount] \t]
                }
            }
        }
        set_input_delay -
        set_output_delay {
            lassign $values delay port
            set direction [expr {$command eq "set_input_delay" ? "in" : "out"}]
            set reference [expr {[dict exists $flags -reference_pin] ? "mean" : "edge"}]
            set transitions [expr {[dict exists $flags -rise] ? "rise" : [dict exists $flags -fall] ? "fall" : "both"}]
            foreach side {min max} {
                if {[dict exists $flags -$side] || !([dict exists $flags -min] || [dict exists $flags -max])} {
                    puts $table [join [list port $port $direction $side $delay [dict get $flags -clock] $reference $transitions] \t]
                }
            }
        }
    }
}
puts $table END
close $table
