source [file dirname [info script]]/settings.tcl

set design $::env(DESIGN)
set out $::env(OUT)
set flow_dir [file dirname [info script]]
set partition_views [expr {[info exists ::env(PARTITION_VIEWS)] ? $::env(PARTITION_VIEWS) : "build/nsu_partition"}]
set_thread_count $threads

proc read_kit_views {{corner slow}} {
    global tech_lef cell_lef sram_dir sram_macros platform_dir cell_corner sram_corner
    read_lef $tech_lef
    read_lef $cell_lef
    foreach macro $sram_macros {
        read_lef $sram_dir/lef/$macro.lef
    }
    read_liberty $platform_dir/lib/sg13g2_stdcell_$cell_corner($corner).lib
    foreach macro $sram_macros {
        read_liberty $sram_dir/lib/${macro}_$sram_corner($corner).lib
    }
}

proc read_partition_views {{corner slow}} {
    global partition_views
    read_lef $partition_views/nsu_partition.lef
    set timing_view $partition_views/nsu_partition_$corner.lib
    if {[file exists $timing_view]} {
        read_liberty $timing_view
    }
}

proc find_site {name} {
    foreach lib [[ord::get_db] getLibs] {
        set site [$lib findSite $name]
        if {$site ne "NULL"} {
            return $site
        }
    }
    error "no site $name"
}

proc open_checkpoint {name} {
    global out design
    read_kit_views
    if {$design eq "nsu_top"} {
        read_partition_views
    }
    read_db $out/$name.odb
}

proc save_checkpoint {name} {
    global out
    write_db $out/$name.odb
}

# An SDC warning, such as a name that matches nothing, stops the flow here rather than at sign-off
proc read_constraints {sdc_files} {
    global out
    set log $out/sdc_read.log
    utl::teeFileBegin $log
    foreach sdc $sdc_files {
        read_sdc $sdc
    }
    utl::teeFileEnd
    set channel [open $log]
    set messages [read $channel]
    close $channel
    set warnings [regexp -all -inline -line {^.*\[(?:WARNING|ERROR) STA-\d+\].*$} $messages]
    if {[llength $warnings]} {
        puts stderr [join $warnings "\n"]
        error "constraints: [llength $warnings] warnings while reading [join $sdc_files]"
    }
}

# An input bounded by set_max_delay alone (an asynchronous reset) has no input delay by design
proc check_constraints {report} {
    global asynchronous_inputs design
    sta::with_output_to_variable inputs {
        check_setup -verbose -no_input_delay
    }
    set missing {}
    foreach {line port} [regexp -all -inline -line {^\s+(\S+)\s*$} $inputs] {
        if {$port ni $asynchronous_inputs($design)} {
            lappend missing $port
        }
    }
    sta::with_output_to_variable text {
        check_setup -verbose -unconstrained_endpoints -no_output_delay -multiple_clock -no_clock -loops \
            -generated_clocks
    }
    if {[llength $missing]} {
        append text "inputs without an input delay or a bound: [join $missing]\n"
    }
    set channel [open $report w]
    puts $channel $text
    close $channel
    if {[string trim $text] ne ""} {
        puts stderr $text
        error "check_setup: constraints are incomplete, see $report"
    }
}

# The kit's wire estimates are nominal. Each corner's capacitance is scaled as its extracted parasitics are
# (wire_cap_scale), so that repair sees the slow corner's heavier wires. Without corners, the one loaded
# is the slow corner.
proc set_flow_rc {{corners {}}} {
    global platform_dir wire_cap_scale
    set channel [open $platform_dir/setRC.tcl]
    set lines [split [read $channel] "\n"]
    close $channel
    foreach corner [expr {[llength $corners] ? $corners : {slow}}] {
        foreach line $lines {
            if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s} $line]} continue
            set words [regexp -inline -all {\S+} $line]
            set index [lsearch -exact $words -capacitance]
            if {$index >= 0} {
                lset words [expr {$index + 1}] [expr {[lindex $words [expr {$index + 1}]] * $wire_cap_scale($corner)}]
            }
            if {[llength $corners]} {
                lappend words -corner $corner
            }
            {*}$words
        }
    }
}

# Extracted parasitics for each corner: one nominal extraction, written once a corner with its capacitance
# scaled by wire_cap_scale through the SPEF's capacitance unit, and read. Without corners, the one loaded
# is named. Extraction drops the router's patches, so the database must not be routed or saved after it.
proc extract_corner_parasitics {rules prefix {corners {}} {single slow}} {
    global out wire_cap_scale
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $rules
    set nominal $out/${prefix}_nominal.spef
    write_spef $nominal
    set channel [open $nominal]
    set text [read $channel]
    close $channel
    foreach corner [expr {[llength $corners] ? $corners : [list $single]}] {
        if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $wire_cap_scale($corner) PF" copy]} {
            error "extraction: $nominal has no capacitance unit of 1 PF"
        }
        set channel [open $out/${prefix}_$corner.spef w]
        puts -nonewline $channel $copy
        close $channel
    }
    read_corner_parasitics $prefix $corners $single
}

proc read_corner_parasitics {prefix {corners {}} {single slow}} {
    global out
    if {[llength $corners]} {
        foreach corner $corners {
            read_spef -corner $corner $out/${prefix}_$corner.spef
        }
    } else {
        read_spef $out/${prefix}_$single.spef
    }
}

proc flow_sdc_files {} {
    global design
    if {[info exists ::env(FLOW_SDC)]} {
        return $::env(FLOW_SDC)
    }
    return [list constraints/$design.func.sdc]
}
