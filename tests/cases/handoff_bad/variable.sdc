# ==============================================================================
# variable.sdc   Hand-off SDC with a budget left as a variable
# ==============================================================================
create_clock -name core_clk -period 7.3000 [get_ports {core_clk}]
set_propagated_clock [get_clocks {core_clk}]
set_input_delay $pix_budget -clock [get_clocks {core_clk}] -max [get_ports {pix_tvalid}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min [get_ports {pix_tvalid}]
