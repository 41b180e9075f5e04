# ============================================================================
# eco.tcl  Top timing ECO on the routed, extracted layout
# ============================================================================

source flow/technology.tcl
source flow/top/corners.tcl
set results $::env(RESULTS_DIR)

# ----------------------------------------------------------------------------
# Design at every corner
# ----------------------------------------------------------------------------
read_top_design $results/route.odb
set ::clock_tree_built 1
read_sdc constraints/tfm_top.func.sdc
set_propagated_clock [all_clocks]
source $rc_file
set_dont_use $dont_use_cells
unset_dont_use $hold_cells
set_routing_layers -signal M2-M7 -clock M4-M7

set rc_rules $platform_dir/rcx_patterns.rules
hook_extract $rc_rules

# ----------------------------------------------------------------------------
# Repair rounds
# ----------------------------------------------------------------------------
# A round runs where setup lies within 25 ps of its check or hold under the
# hold margin, and the fillers make way for new cells first. Flat timing
# counts the port budgets from a reference register among the slices' too,
# and read the image stream's input paths 18.7 ps below this session.
set setup_floor 25
set setup_before [corner_slack SS max]
set hold_before  [expr {min([corner_slack SS min], [corner_slack FF min])}]
puts [format "eco: before, setup %.1f ps, hold %.1f ps" $setup_before $hold_before]

set rounds 0
if {$setup_before < $setup_floor || $hold_before < $hold_margin} {
  remove_fillers
  hook_routed_repair 5 $setup_floor $hold_margin $rc_rules $results/eco_drc.rpt
  filler_placement [top_fillers]
  global_connect
  check_placement -verbose
  set rounds 1
} else {
  puts "eco: timing met on extracted wires, nothing to repair"
}

# ----------------------------------------------------------------------------
# Router markers
# ----------------------------------------------------------------------------
source flow/reroute.tcl
hook_check_routes $results/eco_drc.rpt
set rerouted [reroute_marked $results/eco_drc.rpt $results/eco_drc.rpt]
puts "eco: [llength $rerouted] nets routed again for router markers"

write_def $results/eco.def
write_db $results/eco.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
hook_check_routes $results/eco_drc.rpt
hook_extract $rc_rules
report_checks -path_delay max -digits 1 -fields {slew cap fanout}
report_checks -path_delay min -digits 1 -fields {slew cap fanout}

set report [open $results/eco.rpt w]
write_top_figures $report
write_top_route_figures $report $results/eco_drc.rpt ""
puts $report [format "eco_rounds              %d" $rounds]
puts $report [format "eco_rerouted_nets       %d" [llength $rerouted]]
puts $report [format "eco_setup_before_ps     %.1f" $setup_before]
puts $report [format "eco_hold_before_ps      %.1f" $hold_before]
close $report
report_checks -path_delay max -group_path_count 20 -format end -digits 1 > $results/eco_endpoints.rpt
report_checks -path_delay min -group_path_count 20 -format end -digits 1 >> $results/eco_endpoints.rpt
