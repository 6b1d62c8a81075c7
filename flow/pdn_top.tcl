source [file dirname [info script]]/load.tcl

open_checkpoint scan

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The spine has the partition's own grid, and TopMetal2 straps run over the whole die as the top's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_strap_width -pitch $topmetal1_strap_pitch \
    -offset [expr {$topmetal1_strap_pitch / 2}]
add_pdn_stripe -grid core -layer TopMetal2 -width $topmetal2_strap_width -pitch $topmetal2_strap_pitch \
    -offset [expr {$topmetal2_strap_pitch / 2}] -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM GRID
define_pdn_grid -name sram -macro -cells $sram_macros -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
    -offset [expr {$sram_strap_pitch / 2}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# PARTITION GRID
# The partitions' supply pins are their TopMetal1 straps, which the die's TopMetal2 straps cross
define_pdn_grid -name partition -macro -cells nsu_partition
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

pdngen

source $flow_dir/check_supplies.tcl
save_checkpoint pdn
