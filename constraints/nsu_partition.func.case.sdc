# Functional mode holds the scan enable low, which selects functional data at every scan register and
# leaves the clock gates to their enables
set_case_analysis 0 [get_ports scan_en]
