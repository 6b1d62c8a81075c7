yosys -import
source [file dirname [info script]]/settings.tcl

set out $::env(OUT)
set rtl_files $::env(RTL_FILES)
file mkdir $out

# LIBRARY
set cell_lib $platform_dir/lib/sg13g2_stdcell_$cell_corner(slow).lib
read_liberty -overwrite -setattr liberty_cell -lib $cell_lib
set dont_use_args {}
foreach cell $dont_use {
    lappend dont_use_args -dont_use $cell
}

# WRITE-BACK AS ITS LANE JOINS IT
# The lane's own signal names become the ports of a one-instance module, so that the port expressions of the
# instance are synthesised with it and each port names the lane signal that the routed partition carries
proc source_text {files name} {
    foreach file $files {
        if {[file tail $file] eq $name} {
            set channel [open $file]
            set text [read $channel]
            close $channel
            return $text
        }
    }
    error "eco: $name is not among the RTL files"
}

set module_text [source_text $rtl_files nsu_writeback.sv]
set ports {}
foreach {match direction range name} [regexp -all -inline {(input|output)\s+logic\s*(\[\d+:\d+\])?\s*(\w+)} $module_text] {
    dict set ports $name [list $direction $range]
}
set lane_text [source_text $rtl_files nsu_lane.sv]
if {![regexp {nsu_writeback\s+u_writeback\s*\(([^;]*)\);} $lane_text -> connections]} {
    error "eco: no write-back instance in nsu_lane.sv"
}
set lane_ports {}
foreach {match port expression} [regexp -all -inline {\.(\w+)\s*\(([^)]*)\)} $connections] {
    lassign [dict get $ports $port] direction range
    foreach signal [regexp -all -inline {[A-Za-z_]\w*} $expression] {
        dict set lane_ports $signal "$direction logic $range $signal"
    }
}
set wrapper $out/nsu_writeback_lane.sv
set channel [open $wrapper w]
puts $channel "module nsu_writeback_lane ("
puts $channel "    [join [dict values $lane_ports] ",\n    "]"
puts $channel ");"
puts $channel "    nsu_writeback u_writeback ($connections);"
puts $channel "endmodule"
close $channel

# ELABORATION
read_slang --top nsu_writeback_lane -D SYNTHESIS {*}$rtl_files $wrapper
setattr -unset init
hierarchy -check -top nsu_writeback_lane

# COARSE SYNTHESIS
synth -run :fine -booth
setattr -mod -set gate_cost_equivalent 1 =A:liberty_cell =A:blackbox
keep_hierarchy -min_cost $keep_hierarchy_cost
synth -flatten -run coarse:fine -booth -noabc -extra-map $adder_map
synth -top nsu_writeback_lane -run fine: -booth -noabc -extra-map $adder_map
chformal -remove
delete t:\$print
opt -purge

splitnets
yosys rename -wire t:*DFF*

# REGISTERS
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt

# LOGIC MAPPING
setundef -zero
set constraints $out/writeback_abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell $abc_driver"
puts $channel "set_load $abc_load_ff"
close $channel
abc -script $abc_script -liberty $cell_lib {*}$dont_use_args -constr $constraints -D $clock_period_ps

# CLEANUP
# The delay script's buffers and delay cells are taken out, as the flow's floorplan does, and the ECO repairs what the
# routed timing needs
set buffer_map $out/buffer_map.v
set channel [open $buffer_map w]
puts $channel "(* techmap_celltype = \"sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1\" *)"
puts $channel "module eco_buffer (input A, output X);\n    assign X = A;\nendmodule"
close $channel
techmap -map $buffer_map
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
check -assert -mapped

# REPORTS
tee -o $out/writeback_stat.txt stat -liberty $cell_lib
write_verilog -noexpr -noattr -nohex -nodec $out/writeback.v
write_blif -conn -cname $out/writeback.blif
