# Functional mode holds scan mode and the scan enable low, so every scan register takes functional data,
# the clock gates follow their enables and the reset synchronizers drive the resets
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
