# =============================================================================
# vsp_tile.sdc : timing constraints of the shader tile
# =============================================================================

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------
if {$mode eq "func"} {
  set period 7.5
} else {
  set period 40.0
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# -----------------------------------------------------------------------------
# Test modes
# -----------------------------------------------------------------------------

# Scan enable is held for the whole of each test mode. In func it stays free,
# so that shift paths are timed and repaired for hold at the core clock.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
} elseif {$mode eq "capture"} {
  set_case_analysis 0 [get_ports scan_en]
}

# -----------------------------------------------------------------------------
# Environment
# -----------------------------------------------------------------------------
set_load 0.010 [all_outputs]

# Timing views of the tile are written with an ideal clock port, since a
# driver there would be counted into every arc of the model.
if {[info exists ::timing_view]} {
  set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
} else {
  set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
}

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# -----------------------------------------------------------------------------
# Ports
# -----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set data_inputs [get_ports {
  fetch_valid fetch_data[*] fetch_repoch[*]
  const_ack const_gnt const_ack_id[*]
  load_valid load_const load_id[*] load_data[*]
  drain_req drain_reg[*]
  ctl_start ctl_entry[*]
  scan_in[*]
}]
set wide_inputs [get_ports {rst_n scan_en}]
set data_outputs [all_outputs]

# Every port is a flip-flop on both sides, so the top's wire takes the larger
# share of the cycle. Reset and scan enable fan out to the whole tile and get
# the larger share inside.
set_input_delay  {*}$outside -max 5.0 $data_inputs
set_input_delay  {*}$outside -min 0.0 $data_inputs
set_input_delay  {*}$outside -max 2.5 $wide_inputs
set_input_delay  {*}$outside -min 0.0 $wide_inputs
set_output_delay {*}$outside -max 5.0 $data_outputs
set_output_delay {*}$outside -min 0.0 $data_outputs
