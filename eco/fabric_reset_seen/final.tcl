# ============================================================================
# final.tcl  Changed top: checks, netlist, parasitics and timing
# ============================================================================

source flow/technology.tcl
source flow/top/corners.tcl
set results $::env(RESULTS_DIR)

read_lef $tech_lef
foreach lef [concat $cell_lefs [list $::env(SLICE_LEF)]] {
  read_lef $lef
}
read_top_corners
read_def $results/patched.def
set ::clock_tree_built 1
read_sdc constraints/tfm_top.func.sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Route checks on the whole layout
# ----------------------------------------------------------------------------
hook_check_routes $results/final_drc.rpt
set wiring_faults [hook_wiring_faults]

write_def $results/final.def
write_db $results/final.odb

# Taps and fillers of every flavour carry no logic
set physical_cells [list $tap_cell]
foreach tag $lef_tags {
  foreach cell $filler_cells {
    lappend physical_cells [regsub {_L$} $cell _$tag]
  }
}
write_verilog -remove_cells $physical_cells $results/final.v

# ----------------------------------------------------------------------------
# Parasitics, constraints and timing
# ----------------------------------------------------------------------------
hook_extract $platform_dir/rcx_patterns.rules
write_spef $results/final.spef
write_sdc $results/final.sdc

source eco/fabric_reset_seen/slack.tcl
set report [open $results/final.rpt w]
puts $report [format "%-28s %d" wiring_faults $wiring_faults]
puts $report [format "%-28s %d" drc_markers [count_markers $results/final_drc.rpt]]
write_change_slacks $report $results/route.list
close $report
