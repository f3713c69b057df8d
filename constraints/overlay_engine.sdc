# ==============================================================================
# overlay_engine.sdc   Clocks, budgets and exceptions of overlay_engine
# ==============================================================================
# Sourced by a mode file, which sets sdc_mode to func, shift or flow and
# speed_grade to 137 or 150, and holds the mode's case analysis. The ECO
# revision's mode file also sets sdc_revision to eco.

if {![info exists sdc_mode] || $sdc_mode ni {func shift flow}} {
  error "overlay_engine.sdc: set sdc_mode to func, shift or flow before sourcing it"
}
if {![info exists speed_grade] || $speed_grade ni {137 150}} {
  error "overlay_engine.sdc: set speed_grade to 137 or 150 before sourcing it"
}
if {![info exists sdc_revision]} {
  set sdc_revision base
}
if {$sdc_revision ni {base eco}} {
  error "overlay_engine.sdc: sdc_revision must be base or eco"
}

# ------------------------------------------------------------------------------
# Speed grades
# ------------------------------------------------------------------------------
# core_clk period and port budgets in ns. Each budget keeps its share of the
# period: pixel port 50% (65% after the ECO), result stream 40% (50% after the
# ECO) and AXI4-Lite 45% of cfg_clk, rounded up to 10 ps.
#                  period  pix   res   csr   eco_pix eco_res
set grade_table {
  137            { 7.30    3.65  2.92  6.60  4.75    3.65 }
  150            { 6.667   3.34  2.67  6.01  4.34    3.34 }
}
lassign [dict get $grade_table $speed_grade] \
  grade_period grade_pix grade_res grade_csr grade_eco_pix grade_eco_res

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
if {$sdc_mode eq "shift"} {
  set core_period 40.0
  set cfg_period  40.0
  create_clock -name core_clk -period $core_period [get_ports core_clk]
  create_clock -name cfg_clk  -period $cfg_period  [get_ports cfg_clk]
} else {
  set core_period $grade_period
  set cfg_period  [expr {2 * $core_period}]
  create_clock -name core_clk -period $core_period [get_ports core_clk]
  # cfg_clk is core_clk divided by two at the top, so it is created on its port
  # as a divided clock and every crossing is timed as synchronous.
  create_generated_clock -name cfg_clk -source [get_ports core_clk] -divide_by 2 \
    [get_ports cfg_clk]
}

# ------------------------------------------------------------------------------
# Uncertainty
# ------------------------------------------------------------------------------
set core_setup_uncertainty 0.22
set cfg_setup_uncertainty  0.44
set hold_uncertainty       0.05
set port_clock_offset      0.20

set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks core_clk]
set_clock_uncertainty -setup $cfg_setup_uncertainty  [get_clocks cfg_clk]
set_clock_uncertainty -hold  $hold_uncertainty       [get_clocks {core_clk cfg_clk}]

# The top may deliver cfg_clk up to 0.20 ns early or late against core_clk.
# Paths between the clocks add that offset to the capturing clock's own
# uncertainty, in both directions and for setup and hold.
set_clock_uncertainty -from [get_clocks core_clk] -to [get_clocks cfg_clk] \
  -setup [expr {$cfg_setup_uncertainty + $port_clock_offset}]
set_clock_uncertainty -from [get_clocks cfg_clk] -to [get_clocks core_clk] \
  -setup [expr {$core_setup_uncertainty + $port_clock_offset}]
set_clock_uncertainty -from [get_clocks core_clk] -to [get_clocks cfg_clk] \
  -hold [expr {$hold_uncertainty + $port_clock_offset}]
set_clock_uncertainty -from [get_clocks cfg_clk] -to [get_clocks core_clk] \
  -hold [expr {$hold_uncertainty + $port_clock_offset}]

# ------------------------------------------------------------------------------
# Drivers, loads and derates
# ------------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# The SRAM's Liberty limits A_DOUT to 6.4e-14 pF, a unit slip for the
# 0.064 pF at which its load tables end. That is the limit held here.
set_max_capacitance 0.064 [get_pins {*u_sram/A_DOUT[*]}]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside  [at_mean_arrival cfg_clk]

# Budget of each interface, in ns
if {$sdc_mode eq "shift"} {
  set pix_budget  [expr {0.5 * $core_period}]
  set res_budget  [expr {0.5 * $core_period}]
  set csr_budget  [expr {0.5 * $cfg_period}]
} elseif {$sdc_revision eq "eco"} {
  set pix_budget  $grade_eco_pix
  set res_budget  $grade_eco_res
  set csr_budget  $grade_csr
} else {
  set pix_budget  $grade_pix
  set res_budget  $grade_res
  set csr_budget  $grade_csr
}
set core_half [expr {0.5 * $core_period}]
set cfg_half  [expr {0.5 * $cfg_period}]

# Pixel stream
set pix_inputs  [get_ports {pix_tvalid pix_tdata[*] pix_tlast pix_tuser[*]}]
set pix_outputs [get_ports pix_tready]
set_input_delay  {*}$core_outside -max $pix_budget $pix_inputs
set_input_delay  {*}$core_outside -min 0.0         $pix_inputs
set_output_delay {*}$core_outside -max $pix_budget $pix_outputs
set_output_delay {*}$core_outside -min 0.0         $pix_outputs

# Result stream
set res_inputs  [get_ports res_tready]
set res_outputs [get_ports {res_tvalid res_tdata[*] res_tlast}]
set_input_delay  {*}$core_outside -max $res_budget $res_inputs
set_input_delay  {*}$core_outside -min 0.0         $res_inputs
set_output_delay {*}$core_outside -max $res_budget $res_outputs
set_output_delay {*}$core_outside -min 0.0         $res_outputs

# AXI4-Lite
set csr_inputs  [get_ports {csr_awvalid csr_awaddr[*] csr_wvalid csr_wdata[*] csr_wstrb[*]
                            csr_bready csr_arvalid csr_araddr[*] csr_rready}]
set csr_outputs [get_ports {csr_awready csr_wready csr_bvalid csr_bresp[*] csr_arready
                            csr_rvalid csr_rdata[*] csr_rresp[*]}]
set_input_delay  {*}$cfg_outside -max $csr_budget $csr_inputs
set_input_delay  {*}$cfg_outside -min 0.0         $csr_inputs
set_output_delay {*}$cfg_outside -max $csr_budget $csr_outputs
set_output_delay {*}$cfg_outside -min 0.0         $csr_outputs

# Scan and test controls
# Chains 0 to 6 hold core_clk registers and chain 7 the cfg_clk registers.
set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]
                                  scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]
                                  scan_out[4] scan_out[5] scan_out[6]}]
set cfg_scan_inputs   [get_ports {scan_in[7]}]
set cfg_scan_outputs  [get_ports {scan_out[7]}]
set test_inputs       [get_ports {scan_en test_mode}]
set_input_delay  {*}$core_outside -max $core_half [concat $core_scan_inputs $test_inputs]
set_input_delay  {*}$core_outside -min 0.0        [concat $core_scan_inputs $test_inputs]
set_output_delay {*}$core_outside -max $core_half $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0        $core_scan_outputs
set_input_delay  {*}$cfg_outside  -max $cfg_half  $cfg_scan_inputs
set_input_delay  {*}$cfg_outside  -min 0.0        $cfg_scan_inputs
set_output_delay {*}$cfg_outside  -max $cfg_half  $cfg_scan_outputs
set_output_delay {*}$cfg_outside  -min 0.0        $cfg_scan_outputs

# ------------------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------------------
# core_rst_n and cfg_rst_n come from outside without a clock and may change at
# any time. Each is sampled as data by the first stage of its own two-flop
# synchronizer (and, in test mode, bypasses it to reach the registers), so its
# paths get no input delay and are bounded instead from the port itself to one
# functional core period of the grade, without clock latency.
set_max_delay -ignore_clock_latency $grade_period -from [get_ports {core_rst_n cfg_rst_n}]
# The synchronizer resolves any arrival, so the same paths take no hold check.
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]

# ------------------------------------------------------------------------------
# Test controls in the flow
# ------------------------------------------------------------------------------
# func and shift hold scan_en and test_mode by case analysis. The flow leaves
# both free and times them as the signed-off modes do, so that repair works
# on the paths that those modes have.
if {$sdc_mode eq "flow"} {
  # test_mode changes only while the clocks are stopped, and no signed-off
  # mode starts a path at it.
  set_false_path -from [get_ports test_mode]
  # scan_en is low in func and switches only in shift, whose period is
  # 40 ns. Its setup gets the cycles of the capturing clock that fit in that
  # period, and its hold stays on the launching edge for the hold repair of
  # shift paths. Both counts are in capturing clock cycles (-end), because
  # the input delay refers to core_clk and cfg_clk registers capture too.
  foreach {clock period} [list core_clk $core_period cfg_clk $cfg_period] {
    set shift_cycles [expr {int(40.0 / $period)}]
    set_multicycle_path -setup -end $shift_cycles \
      -from [get_ports scan_en] -to [get_clocks $clock]
    set_multicycle_path -hold -end [expr {$shift_cycles - 1}] \
      -from [get_ports scan_en] -to [get_clocks $clock]
  }
}
