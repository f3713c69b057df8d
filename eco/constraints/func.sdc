# ==============================================================================
# func.sdc   Functional mode of the ECO revision at 137 MHz
# ==============================================================================
# The top's revised floorplan gives the pixel port 65% and the result stream
# 50% of the period.
set sdc_mode     func
set speed_grade  137
set sdc_revision eco

# Test controls
# scan_en and test_mode are held low by the chip in functional operation.
set_case_analysis 0 [get_ports scan_en]
# test_mode low selects the synchronized resets.
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] .. .. constraints overlay_engine.sdc]
