# ==============================================================================
# sourced.sdc   Hand-off SDC that still sources the project's file
# ==============================================================================
set sdc_mode func
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
source constraints/overlay_engine.sdc
