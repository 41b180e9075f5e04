# ============================================================================
# before.tcl  Slack of the change's nets on the release 1.3 top
# ============================================================================

source flow/technology.tcl
source flow/top/corners.tcl
set results $::env(RESULTS_DIR)

read_top_design $::env(START_DB)
set ::clock_tree_built 1
read_sdc constraints/tfm_top.func.sdc
set_propagated_clock [all_clocks]
hook_extract $platform_dir/rcx_patterns.rules

source eco/fabric_reset_seen/slack.tcl
set report [open $results/before.rpt w]
write_change_slacks $report $results/route.list
close $report
