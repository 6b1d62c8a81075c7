yosys -import
source [file dirname [info script]]/settings.tcl

set design $::env(DESIGN)
set out $::env(OUT)
set blackboxes [expr {[info exists ::env(BLACKBOXES)] ? $::env(BLACKBOXES) : ""}]
file mkdir $out

# LIBRARIES
set cell_lib $platform_dir/lib/sg13g2_stdcell_$cell_corner(slow).lib
set macro_libs {}
foreach macro $sram_macros {
    lappend macro_libs $sram_dir/lib/${macro}_$sram_corner(slow).lib
}
read_liberty -overwrite -setattr liberty_cell -lib $cell_lib {*}$macro_libs

set dont_use_args {}
foreach cell $dont_use {
    lappend dont_use_args -dont_use $cell
}

# ELABORATION
set slang_args [list --top $design --keep-hierarchy --ignore-assertions -D SYNTHESIS]
foreach macro $sram_macros {
    lappend slang_args --blackboxed-module $macro
}
foreach module $blackboxes {
    lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design

# A hardened block takes no parameters, but the frontend copies the block's local parameters onto its
# instances, which the netlist readers downstream reject
foreach module $blackboxes {
    foreach cell [split [string trim [tee -q -s result.string select -list t:$module]]] {
        foreach {match name} [regexp -all -inline -line {^\s*parameter \\(\S+)} [tee -q -s result.string dump $cell]] {
            setparam -unset $name $cell
        }
    }
}

# COARSE SYNTHESIS
synth -run :fine -booth
# Kit cells and black boxes count as one gate each when sizing modules for kept hierarchy
setattr -mod -set gate_cost_equivalent 1 =A:liberty_cell =A:blackbox
keep_hierarchy -min_cost $keep_hierarchy_cost
synth -flatten -run coarse:fine -booth -noabc -extra-map $adder_map
synth -top $design -run fine: -booth -noabc -extra-map $adder_map
chformal -remove
delete t:\$print
opt -purge

# Every register keeps the name of the RTL signal it holds, so that equivalence and scan rules can find it
splitnets
yosys rename -wire t:*DFF*

# REGISTERS
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt

# LOGIC MAPPING
setundef -zero
set constraints $out/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell $abc_driver"
puts $channel "set_load $abc_load_ff"
close $channel
abc -script $abc_script -liberty $cell_lib {*}$dont_use_args -constr $constraints -D $clock_period_ps

# CLEANUP
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf sg13g2_buf_1 A X
check -assert -mapped

# REPORTS
set stat_args [list -liberty $cell_lib]
foreach lib $macro_libs {
    lappend stat_args -liberty $lib
}
tee -o $out/synth_stat.txt stat {*}$stat_args
write_verilog -noexpr -noattr -nohex -nodec $out/synth.v
