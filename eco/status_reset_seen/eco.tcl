# ============================================================================
# eco.tcl  STATUS[4] reset seen and ID 0x54464D02 on the routed top
# ============================================================================

source flow/technology.tcl
source flow/top/corners.tcl
source eco/status_reset_seen/patch.tcl
set results $::env(RESULTS_DIR)
set start   $::env(START_DB)
set start_chains [file dirname $start]/scan_chains.rpt

read_top_design $start
set ::clock_tree_built 1
read_sdc constraints/tfm_top.func.sdc
set_propagated_clock [all_clocks]
source $rc_file
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]
set rc_rules $platform_dir/rcx_patterns.rules
set record [open $results/patch.rpt w]

# ----------------------------------------------------------------------------
# Timing before the change
# ----------------------------------------------------------------------------
hook_extract $rc_rules
set before {}
foreach corner {SS FF TT} {
  lappend before [corner_slack $corner max] [corner_slack $corner min]
}
puts $record "slack_before_ps  [lmap value $before { format %.1f $value }]"
set wires_before [wire_signatures]
global_route -start_incremental

# ----------------------------------------------------------------------------
# Sources, found by the RTL's register and port names
# ----------------------------------------------------------------------------
index_registers u_host_if/

for {set bit 0} {$bit < 3} {incr bit} {
  set read_sel_n($bit) [register_output "u_fabric.read_sel\[$bit\]"]
  set phase_n($bit)    [register_output "u_fabric.phase\[$bit\]"]
}
for {set bit 0} {$bit < 17} {incr bit} {
  set addr_n($bit) [register_output "u_fabric.data_addr\[$bit\]"]
}
set fabric_rst_n_n [register_output u_fabric_reset_sync.stage2]
set alive_n        [register_output u_fabric.u_alive_sync.stage2]
set hreadyout      [port_source ahb_hreadyout]
foreach bit {0 1 4} {
  set rdata($bit) [port_source "ahb_hrdata\[$bit\]"]
}

# ----------------------------------------------------------------------------
# Reset seen register and its next state
# ----------------------------------------------------------------------------
# The clear is a completed STATUS write, that is the write phase with
# HREADYOUT high at data address 1, and bit 4 of the write data. A reset
# in effect on the fabric side (its own or the core's through u_alive_sync)
# sets the bit and wins over the clear.
set seen_n [new_net seen_n]
set flop   [new_cell u_host_if/u_fabric.reset_seen\$_SDFFE_PP1P_ SDFHx1_ASAP7_75t_L [list QN $seen_n]]

set addr_a [new_cell rs_addr_a AND4x1_ASAP7_75t_L [list A $addr_n(1)  B $addr_n(2)  C $addr_n(3)  D $addr_n(4)]]
set addr_b [new_cell rs_addr_b AND4x1_ASAP7_75t_L [list A $addr_n(5)  B $addr_n(6)  C $addr_n(7)  D $addr_n(8)]]
set addr_c [new_cell rs_addr_c AND4x1_ASAP7_75t_L [list A $addr_n(9)  B $addr_n(10) C $addr_n(11) D $addr_n(12)]]
set addr_d [new_cell rs_addr_d AND4x1_ASAP7_75t_L [list A $addr_n(13) B $addr_n(14) C $addr_n(15) D $addr_n(16)]]
set first  [new_cell rs_first  NOR2x1_ASAP7_75t_L [list A $addr_n(0) B $phase_n(0)]]
set status [new_cell rs_status AND5x1_ASAP7_75t_L \
             [list A [cell_output $addr_a] B [cell_output $addr_b] C [cell_output $addr_c] \
                   D [cell_output $addr_d] E [cell_output $first]]]
set write  [new_cell rs_write  AND4x1_ASAP7_75t_L \
             [list A $phase_n(1) B $phase_n(2) C $hreadyout D [port_copy ahb_hwdata\[4\] {*}[driver_location $hreadyout]]]]
set clear  [new_cell rs_clear  AND2x2_ASAP7_75t_L [list A [cell_output $status] B [cell_output $write]]]
set live   [new_cell rs_live   NOR2x1_ASAP7_75t_L [list A $fabric_rst_n_n B $alive_n]]
set next   [new_cell rs_next   OAI21x1_ASAP7_75t_L \
             [list A1 $seen_n A2 [cell_output $clear] B [cell_output $live]]]
connect_pin $flop D [cell_output $next]

# ----------------------------------------------------------------------------
# Read data
# ----------------------------------------------------------------------------
# Each changed bit gets one gate after the root of its read multiplexer,
# which keeps the buffering towards the port. Bit 4 adds reset seen under
# read_sel 2, bit 1 adds the ID's new 1 and bit 0 drops its old 1 under
# read_sel 7.
set seen_sel [new_cell rs_seen_sel NOR2x1_ASAP7_75t_L [list A $read_sel_n(1) B $seen_n]]
insert_after $rdata(4) rs_rdata4 AO31x2_ASAP7_75t_L \
  [list A1 $read_sel_n(0) A2 $read_sel_n(2) A3 [cell_output $seen_sel]] B
set id_sel [new_cell rs_id_sel NOR3x1_ASAP7_75t_L [list A $read_sel_n(0) B $read_sel_n(1) C $read_sel_n(2)]]
insert_after $rdata(1) rs_rdata1 OR2x2_ASAP7_75t_L [list B [cell_output $id_sel]] A
insert_after $rdata(0) rs_rdata0 OA31x2_ASAP7_75t_L \
  [list A1 $read_sel_n(0) A2 $read_sel_n(1) A3 $read_sel_n(2)] B1

# ----------------------------------------------------------------------------
# Clock and scan
# ----------------------------------------------------------------------------
# The register joins the fabric chain just ahead of the chain's flop
# nearest to it, on that flop's clock leaf and scan enable.
set flop_target [target_of $flop]
set next_flop [nearest_chain_flop fabric_clk {*}$flop_target]
set chain_in  [[$next_flop findITerm SI] getNet]
connect_pin $flop CLK [[$next_flop findITerm CLK] getNet]
connect_pin $flop SE  [[$next_flop findITerm SE] getNet]
connect_pin $flop SI  $chain_in
[$next_flop findITerm SI] disconnect
connect_pin $next_flop SI $seen_n
touch_net $chain_in
puts $record "chain_insert     [$flop getName] before [$next_flop getName]"
global_connect

# ----------------------------------------------------------------------------
# Placement in the space of the fill nearby
# ----------------------------------------------------------------------------
place_new_cells $record
check_placement -verbose

# ----------------------------------------------------------------------------
# Incremental routing of the touched nets
# ----------------------------------------------------------------------------
destroy_touched_wires $record
global_route -end_incremental
detailed_route -output_drc $results/patch_drc.rpt -verbose 1
report_rerouted $record $wires_before

# ----------------------------------------------------------------------------
# Timing after the change
# ----------------------------------------------------------------------------
hook_extract $rc_rules
set after {}
foreach corner {SS FF TT} {
  lappend after [corner_slack $corner max] [corner_slack $corner min]
}
puts $record "slack_after_ps   [lmap value $after { format %.1f $value }]"
report_patch_paths $record

write_def $results/patch.def
write_db $results/patch.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
hook_check_routes $results/patch_drc.rpt
set report [open $results/patch_figures.rpt w]
write_top_figures $report
write_top_route_figures $report $results/patch_drc.rpt ""
close $report
write_chain_report $start_chains $results/scan_chains.rpt fabric_clk
close $record
