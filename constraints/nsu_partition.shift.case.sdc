# Shift mode holds the scan enable high, which selects the chain at every scan register and opens every clock gate
set_case_analysis 1 [get_ports scan_en]
