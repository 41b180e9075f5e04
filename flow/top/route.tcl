# ============================================================================
# route.tcl  Top global and detailed routing, fillers
# ============================================================================

source flow/technology.tcl
source flow/top/corners.tcl
set results $::env(RESULTS_DIR)

# ----------------------------------------------------------------------------
# Design at every corner
# ----------------------------------------------------------------------------
read_top_design $results/cts.odb
set ::clock_tree_built 1
read_sdc constraints/tfm_top.func.sdc
set_propagated_clock [all_clocks]
source $rc_file
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------
# Signals use M2 to M7 and cross the slices on M6 and M7 only, since the
# slices hold M1 to M5. M8 and M9 carry the grid.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.30
set_global_routing_layer_adjustment M6 0.20
set_global_routing_layer_adjustment M7 0.20

set congestion_file $results/route_congestion.rpt
if {[catch {global_route -congestion_report_file $congestion_file -verbose} message]} {
  set report [open $results/route.rpt w]
  puts $report [format "overflow_gcells         %d" [count_markers $congestion_file]]
  puts $report "global_route            failed"
  close $report
  error $message
}

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------
# Hold is not repaired on global routes, which read it several ps below
# extraction, so padding here went to ends that met. The ECO stage repairs
# hold on extracted wires.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 3
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_file

estimate_parasitics -global_routing
set global_setup [corner_slack SS max]
set global_hold  [corner_slack FF min]
puts "route: global WNS SS $global_setup FF hold $global_hold"

# ----------------------------------------------------------------------------
# Detailed routing and fillers
# ----------------------------------------------------------------------------
detailed_route -output_drc $results/route_drc.rpt -verbose 1

filler_placement [top_fillers]
global_connect
check_placement -verbose

write_def $results/route.def
write_db $results/route.odb

# ----------------------------------------------------------------------------
# Reports on extracted wires
# ----------------------------------------------------------------------------
hook_extract $platform_dir/rcx_patterns.rules
report_checks -path_delay max -digits 1 -fields {slew cap fanout}
report_checks -path_delay min -digits 1 -fields {slew cap fanout}

set report [open $results/route.rpt w]
write_top_figures $report
write_top_route_figures $report $results/route_drc.rpt $congestion_file
puts $report [format "global_wns_ss_ps        %.1f" $global_setup]
puts $report [format "global_hold_wns_ff_ps   %.1f" $global_hold]
close $report
report_checks -path_delay max -group_path_count 20 -format end -digits 1 > $results/route_endpoints.rpt
report_checks -path_delay min -group_path_count 20 -format end -digits 1 >> $results/route_endpoints.rpt
