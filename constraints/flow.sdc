# ==============================================================================
# flow.sdc   Implementation constraints of overlay_engine
# ==============================================================================
# The flow builds the layout for the 150 MHz grade, which is also signed off
# at 137 MHz. scan_en and test_mode stay free (overlay_engine.sdc, last
# section).
set sdc_mode    flow
set speed_grade 150

source [file join [file dirname [info script]] overlay_engine.sdc]
