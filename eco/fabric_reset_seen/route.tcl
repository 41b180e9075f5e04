# ============================================================================
# route.tcl  Scratch session routing the change's branches
# ============================================================================

source flow/technology.tcl
source $::env(ECO_HOOKS)
source eco/lib/held_route.tcl
set results $::env(RESULTS_DIR)

read_lef $tech_lef
foreach lef [concat $cell_lefs [list $::env(SLICE_LEF)]] {
  read_lef $lef
}
read_def $results/scratch.def

set route_nets [split [string trim [read [open $results/route.list]]] "\n"]
change::hold_wiring $route_nets

# New branches on M2 to M4 with M1 for pin access, so that V4 and above stay
change::route_branches M2 M4 $results/scratch_drc.rpt

write_def $results/scratch_routed.def
