set faults {}
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
    }
}
if {[llength $faults]} {
    puts stderr [join [lrange $faults 0 19] "\n"]
    error "supplies: [llength $faults] supply pins unconnected"
}

foreach net {VDD VSS} {
    set report $out/power_grid_$net.rpt
    sta::with_output_to_variable text {
        check_power_grid -net $net -error_file $report
    }
    puts $text
    if {[regexp -nocase {unconnected|floating|not connected} $text]} {
        error "supplies: $net has unconnected parts, see $report"
    }
}
puts "supplies: every supply pin is on its net and both grids are connected"
