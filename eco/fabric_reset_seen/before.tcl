# ============================================================================
# before.tcl  Slack of the change's nets on the release 1.3 top
# ============================================================================

source flow/technology.tcl
source flow/top/corners.tcl
set results $::env(RESULTS_DIR)

# The start is read from its DEF, as the changed top is, so that both are
# extracted and timed from the same kind of input.
read_lef $tech_lef
foreach lef [concat $cell_lefs [list $::env(SLICE_LEF)]] {
  read_lef $lef
}
read_top_corners
read_def $::env(START_DEF)
set ::clock_tree_built 1
read_sdc constraints/tfm_top.func.sdc
set_propagated_clock [all_clocks]
hook_extract $platform_dir/rcx_patterns.rules

source eco/fabric_reset_seen/slack.tcl
set report [open $results/before.rpt w]
write_change_slacks $report $results/route.list
close $report
