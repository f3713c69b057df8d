# ==============================================================================
# func.sdc   Functional mode of the ECO revision
# ==============================================================================
set sdc_mode func

# Test controls
# scan_en and test_mode are held low by the chip in functional operation.
set_case_analysis 0 [get_ports scan_en]
# test_mode low selects the synchronized resets.
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] .. .. constraints overlay_engine.sdc]

# ------------------------------------------------------------------------------
# ECO port budgets
# ------------------------------------------------------------------------------
# The top's revised floorplan gives the pixel port 65% and the result stream
# 50% of the period. Each set_input_delay and set_output_delay below replaces
# the base budget on the same ports and clock edge.
set pix_budget 4.75
set res_budget 3.65

set_input_delay  {*}$core_outside -max $pix_budget $pix_inputs
set_output_delay {*}$core_outside -max $pix_budget $pix_outputs
set_input_delay  {*}$core_outside -max $res_budget $res_inputs
set_output_delay {*}$core_outside -max $res_budget $res_outputs
