# ============================================================================
# tfm_slice.func.sdc  Slice constraints, functional mode
# ============================================================================
# Units: ps and fF (ASAP7 Liberty)

# ----------------------------------------------------------------------------
# core_clk
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 714 [get_ports core_clk]
set_clock_uncertainty -setup 21 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Scan shift is off in functional mode, so the scan multiplexers and the test
# enables of the clock gates stay on their functional inputs.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------
set_load 5.0 [all_outputs]

# The clock port is driven by the same buffer as the data inputs.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

# ----------------------------------------------------------------------------
# Interfaces
# ----------------------------------------------------------------------------
# Every port is registered at the slice boundary. The top keeps 70% of the
# period, so 500 ps of each port path lies outside, counted from the mean
# clock arrival at the port registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Reset, already synchronised by the top
set reset_inputs   [get_ports core_rst_n]

# A-scan link and shot control
set link_inputs    [get_ports {ascan_valid ascan_data[*] ctl_start ctl_stall}]

# Corner-turn links
set turn_inputs    [get_ports {ct_in_valid ct_in_data[*]}]
set turn_outputs   [get_ports {ct_out_valid ct_out_data[*]}]

# Configuration bus and status
set config_inputs  [get_ports {cfg_valid cfg_sel[*] cfg_addr[*] cfg_data[*] cfg_slice_index[*]}]
set status_outputs [get_ports {sts_busy sts_ready}]

# Partial rows
set row_outputs    [get_ports {row_valid row_last row_data[*]}]

foreach ports [list $reset_inputs $link_inputs $turn_inputs $config_inputs] {
  set_input_delay {*}$outside -max 500 $ports
  set_input_delay {*}$outside -min 0   $ports
}
foreach ports [list $turn_outputs $status_outputs $row_outputs] {
  set_output_delay {*}$outside -max 500 $ports
  set_output_delay {*}$outside -min 0   $ports
}

# Scan chains carry data in shift mode only. In functional mode scan_in
# reaches only SI pins, which scan_en holds off, and nothing samples
# scan_out. Both still get a small outside budget of 50 ps, since an
# unbudgeted port would leave the top nothing to time against.
set scan_inputs    [get_ports {scan_in[*]}]
set scan_outputs   [get_ports {scan_out[*]}]
set_input_delay  {*}$outside -max 50 $scan_inputs
set_input_delay  {*}$outside -min 0  $scan_inputs
set_output_delay {*}$outside -max 50 $scan_outputs
set_output_delay {*}$outside -min 0  $scan_outputs

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The memory views exist only at the typical corner, so they take twice the
# derate of the characterised cells.
set typical_only [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late  1.10 -cell_delay $typical_only
