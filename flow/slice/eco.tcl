# ============================================================================
# eco.tcl  Slice timing ECO on the routed, extracted layout
# ============================================================================

source flow/technology.tcl
source flow/slice/corners.tcl
set results $::env(RESULTS_DIR)

# ----------------------------------------------------------------------------
# Design at every corner
# ----------------------------------------------------------------------------
read_corners
read_db $results/route.odb
set ::clock_tree_built 1
read_sdc constraints/tfm_slice.func.sdc
set_propagated_clock [all_clocks]
source $rc_file
set_dont_use $dont_use_cells
unset_dont_use $hold_cells
set_routing_layers -signal M2-M5 -clock M2-M5

set rc_rules $platform_dir/rcx_patterns.rules
hook_extract $rc_rules

# ----------------------------------------------------------------------------
# Repair rounds
# ----------------------------------------------------------------------------
# A round runs only where setup lies within 10 ps of its check or hold
# under the hold margin. Fillers are taken out first so that new cells find
# room, and laid again after the last route.
set setup_floor 10
set setup_before [corner_slack SS max]
set hold_before  [expr {min([corner_slack SS min], [corner_slack FF min])}]
puts [format "eco: before, setup %.1f ps, hold %.1f ps" $setup_before $hold_before]

set rounds 0
if {$setup_before < $setup_floor || $hold_before < $hold_margin} {
  remove_fillers
  hook_routed_repair 5 $setup_floor $hold_margin $rc_rules $results/eco_drc.rpt
  filler_placement [slice_fillers]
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
write_stage_figures $report
write_route_figures $report $results/eco_drc.rpt ""
puts $report [format "eco_rounds              %d" $rounds]
puts $report [format "eco_rerouted_nets       %d" [llength $rerouted]]
puts $report [format "eco_setup_before_ps     %.1f" $setup_before]
puts $report [format "eco_hold_before_ps      %.1f" $hold_before]
close $report
report_checks -path_delay max -group_path_count 20 -format end -digits 1 > $results/eco_endpoints.rpt
report_checks -path_delay min -group_path_count 20 -format end -digits 1 >> $results/eco_endpoints.rpt
