# Shift mode holds scan mode and the scan enable high, so every scan register takes the chain, every clock
# gate is open and the reset synchronizers hold the resets released
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]
