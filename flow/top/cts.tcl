# ============================================================================
# cts.tcl  Top clock trees and timing repair at every corner
# ============================================================================

source flow/technology.tcl
source flow/top/corners.tcl
set results $::env(RESULTS_DIR)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
read_top_design $results/placed.odb
read_sdc constraints/tfm_top.func.sdc
source $rc_file
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
# core_clk rises from its pin below the middle gap into the channel and
# reaches the eight slice pins and the top's registers. Each slice view
# carries the slice's own insertion delay, which the tree builder balances,
# so the slice pins are clocked early by that much. fabric_clk and pass_clk
# get trees of their own over their registers. Long clock wires are
# estimated on M7, where the trunks run.
set_wire_rc -clock -layer M7
set tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set max_skew     25
set max_diameter 40
hook_clock_tree $tree_buffers BUFx12_ASAP7_75t_L $max_skew $max_diameter
set_propagated_clock [all_clocks]
set ::clock_tree_built 1

# ----------------------------------------------------------------------------
# Scan chains by clock leaf
# ----------------------------------------------------------------------------
source flow/scan_reorder.tcl

# Port budgets count from the mean register arrival, which exists only now
read_sdc constraints/tfm_top.func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
set setup_margin 5
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_clock_skew -digits 1
report_checks -path_delay max -digits 1 -fields {slew cap fanout}
report_checks -path_delay min -digits 1 -fields {slew cap fanout}

write_def $results/cts.def
write_db $results/cts.odb

set report [open $results/cts.rpt w]
write_top_figures $report
close $report
report_checks -path_delay max -group_path_count 20 -format end -digits 1 > $results/cts_endpoints.rpt
report_checks -path_delay min -group_path_count 20 -format end -digits 1 >> $results/cts_endpoints.rpt
