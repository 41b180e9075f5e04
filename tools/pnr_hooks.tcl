# ============================================================================
# pnr_hooks.tcl  Place-and-route steps beyond OpenROAD's commands
# ============================================================================
# The layout scripts call these procedures wherever the router has its own
# command or option for a step. Another tool set supplies its own file.

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The skew limit keeps the tree builder from trading skew for slack. The
# cluster diameter keeps a leaf net from spanning a macro column.
proc hook_clock_tree {buffers root skew diameter} {
  clock_tree_synthesis -buf_list $buffers -root_buf $root -max_skew $skew -apply_ndr none \
                       -sink_clustering_max_diameter $diameter
}

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
proc hook_extract {rules} {
  extract_parasitics -for_timing -ext_model_file $rules
}

# ----------------------------------------------------------------------------
# Routed timing repair
# ----------------------------------------------------------------------------
# Rounds of repair, incremental routing and extraction on a routed layout
proc hook_routed_repair {rounds setup_margin hold_margin rules drc_file} {
  repair_routed_timing -rounds $rounds -setup_margin $setup_margin -hold_margin $hold_margin \
                       -extract_args [list -ext_model_file $rules] \
                       -route_args [list -output_drc $drc_file] -skip_antennas
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
# Shapes within the edge distance are kept as drawn, so that the top reaches
# the pins on their own layer; the rest of each busy layer is closed. The
# writer's default growth of ten spacings merged the wires between the pins
# into one block that covered the pins, so shapes keep their drawn size.
proc hook_abstract {file edge} {
  write_abstract_lef -bloat_factor 0 -edge_detail $edge $file
}

# ----------------------------------------------------------------------------
# Route checks
# ----------------------------------------------------------------------------
proc hook_check_routes {drc_file} {
  detailed_route -check_only -output_drc $drc_file
}

# Opens, loops and dangling wires that the router's own check counts
proc hook_wiring_faults {} {
  check_wiring
}
