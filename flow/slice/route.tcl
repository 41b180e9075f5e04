# ============================================================================
# route.tcl  Slice global and detailed routing, fillers
# ============================================================================

source flow/technology.tcl
source flow/slice/corners.tcl
set results $::env(RESULTS_DIR)

# ----------------------------------------------------------------------------
# Design at every corner
# ----------------------------------------------------------------------------
read_corners
read_db $results/cts.odb
set ::clock_tree_built 1
read_sdc constraints/tfm_slice.func.sdc
set_propagated_clock [all_clocks]
source $rc_file
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------
# M2 carries the rails' vias and most pin access, and M5 the straps, so
# both give up more capacity than M3. About 940 nets enter the centre columns
# from the lanes, through the two routing gaps on M2 and M4 only: at 0.45 and
# 0.25 the router counted 882 tracks for them and overflowed, so M2 and M4
# keep more of their tracks.
set_routing_layers -signal M2-M5 -clock M2-M5
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.30

# A route that ends with overflow stops the stage, once its figures are kept.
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
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 3
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_file

estimate_parasitics -global_routing
set global_figures [dict create]
foreach corner {SS FF} {
  dict set global_figures $corner max [corner_slack $corner max]
  dict set global_figures $corner min [corner_slack $corner min]
}
puts "route: global WNS SS [dict get $global_figures SS max] FF hold [dict get $global_figures FF min]"

# Detailed routing starts only near closure, since each later repair costs
# another detailed route of the whole slice. Routed trials ended 3 to 6 ps
# above their global-route slack, and the ECO stage repairs the rest, so 2%
# of the period may still be missing here.
set global_setup_floor -15.0
if {[dict get $global_figures SS max] < $global_setup_floor} {
  set report [open $results/route.rpt w]
  puts $report [format "global_wns_ss_ps        %.1f" [dict get $global_figures SS max]]
  puts $report "detailed_route          not_started"
  close $report
  error "route: setup at global route is below $global_setup_floor ps"
}

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------
detailed_route -output_drc $results/route_drc.rpt -verbose 1

# ----------------------------------------------------------------------------
# Fillers
# ----------------------------------------------------------------------------
# Fillers close every gap between cells, and the floorplan's taps stay.
filler_placement [slice_fillers]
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
write_stage_figures $report
write_route_figures $report $results/route_drc.rpt $congestion_file
puts $report [format "global_wns_ss_ps        %.1f" [dict get $global_figures SS max]]
puts $report [format "global_hold_wns_ff_ps   %.1f" [dict get $global_figures FF min]]
close $report
report_checks -path_delay max -group_path_count 20 -format end -digits 1 > $results/route_endpoints.rpt
report_checks -path_delay min -group_path_count 20 -format end -digits 1 >> $results/route_endpoints.rpt
