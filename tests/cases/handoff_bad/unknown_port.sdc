# ==============================================================================
# unknown_port.sdc   Hand-off SDC naming a port the netlist lacks
# ==============================================================================
create_clock -name core_clk -period 40.0000 [get_ports {core_clk}]
set_propagated_clock [get_clocks {core_clk}]
set_input_delay 20.0000 -clock [get_clocks {core_clk}] -max [get_ports {scan_enable}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min [get_ports {scan_enable}]
