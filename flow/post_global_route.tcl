# scan_en held low again before the constraints are written
set_case_analysis 0 [get_ports scan_en]
