# ==============================================================================
# shift.sdc   Scan shift mode of overlay_engine, 137 MHz grade
# ==============================================================================
set sdc_mode    shift
set speed_grade 137

# Test controls
# scan_en high selects the scan data input of every flip-flop and opens the
# clock gates through their SCE pins.
set_case_analysis 1 [get_ports scan_en]
# test_mode high makes the synchronized resets follow their ports.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] overlay_engine.sdc]
