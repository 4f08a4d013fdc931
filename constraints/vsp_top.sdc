# =============================================================================
# vsp_top.sdc : timing constraints of the shader array top
# =============================================================================

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
if {$mode eq "func"} {
  set core_period       7.5
  set peripheral_period 20.0
} else {
  set core_period       40.0
  set peripheral_period 40.0
}
create_clock -name clk  -period $core_period       [get_ports clk]
create_clock -name pclk -period $peripheral_period [get_ports pclk]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# -----------------------------------------------------------------------------
# Test modes
# -----------------------------------------------------------------------------

# Test mode and scan enable are held for the whole of each test mode. In func
# scan enable stays free, so that shift paths are timed and repaired for hold
# at the functional clocks. Test mode only selects the resets' bypass of
# their synchronizers and is high in shift and capture alone (Bayou-VSP
# specification, sections 6.2 and 6.4), so func holds it at 0: the raw
# resets then reach only their synchronizers.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_en]
} elseif {$mode eq "capture"} {
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
}

# -----------------------------------------------------------------------------
# Environment
# -----------------------------------------------------------------------------
set_load 0.010 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# -----------------------------------------------------------------------------
# Clock domain crossing
# -----------------------------------------------------------------------------

# The register port hands requests and replies between clk and pclk through
# two-flop synchronizers, and holds the data buses stable until the handshake
# has crossed. A bound of one core period keeps every bit of a bus within the
# synchronizer's settling time. Hold does not apply between unrelated clocks.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks pclk]
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]  -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# -----------------------------------------------------------------------------
# Core clock ports
# -----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]

set_input_delay  {*}$core_outside -max 4.9 [get_ports {vin_valid vin_data[*]}]
set_input_delay  {*}$core_outside -min 0.0 [get_ports {vin_valid vin_data[*]}]
set_output_delay {*}$core_outside -max 4.9 [get_ports vin_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports vin_ready]

set_input_delay  {*}$core_outside -max 3.0 [get_ports vout_ready]
set_input_delay  {*}$core_outside -min 0.0 [get_ports vout_ready]
set_output_delay {*}$core_outside -max 3.0 [get_ports {vout_valid vout_data[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {vout_valid vout_data[*]}]

set_input_delay  {*}$core_outside -max 2.5 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set_input_delay  {*}$core_outside -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set_output_delay {*}$core_outside -max 2.5 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]

# -----------------------------------------------------------------------------
# Peripheral clock ports
# -----------------------------------------------------------------------------
set peripheral_outside [at_mean_arrival pclk]

set_input_delay  {*}$peripheral_outside -max 9.0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay  {*}$peripheral_outside -min 0.0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$peripheral_outside -max 9.0 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$peripheral_outside -min 0.0 [get_ports {reg_ack reg_rdata[*]}]

set_input_delay  {*}$peripheral_outside -max 2.5 [get_ports {scan_in[5]}]
set_input_delay  {*}$peripheral_outside -min 0.0 [get_ports {scan_in[5]}]
set_output_delay {*}$peripheral_outside -max 2.5 [get_ports {scan_out[5]}]
set_output_delay {*}$peripheral_outside -min 0.0 [get_ports {scan_out[5]}]

# -----------------------------------------------------------------------------
# Test and reset ports
# -----------------------------------------------------------------------------

# Scan enable and test mode reach both domains and every tile, whose budget
# for scan enable assumes 2.5 ns at its pin.
set_input_delay  {*}$core_outside -max 1.0 [get_ports {scan_en test_mode}]
set_input_delay  {*}$core_outside -min 0.0 [get_ports {scan_en test_mode}]
set_input_delay  {*}$peripheral_outside -max 1.0 -add_delay [get_ports {scan_en test_mode}]
set_input_delay  {*}$peripheral_outside -min 0.0 -add_delay [get_ports {scan_en test_mode}]

# The resets assert without a clock and are released through synchronizers, so
# their delay is counted from the pin alone. A bound of one core period keeps
# the assertion within a cycle at every flip-flop, and in test mode, where the
# synchronizers are bypassed, it bounds the release by one test clock period. Hold does not apply
# to an input that is asynchronous to both clocks.
set_input_delay {*}$core_outside 0.0 [get_ports rst_n]
set_input_delay {*}$peripheral_outside 0.0 [get_ports prst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n prst_n}]
set_false_path -hold -from [get_ports {rst_n prst_n}]
