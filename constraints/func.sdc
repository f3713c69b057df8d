# ==============================================================================
# func.sdc   Functional mode of overlay_engine at 137 MHz
# ==============================================================================
set sdc_mode    func
set speed_grade 137

# Test controls
# scan_en and test_mode are held low by the chip in functional operation.
set_case_analysis 0 [get_ports scan_en]
# test_mode low selects the synchronized resets.
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] overlay_engine.sdc]
