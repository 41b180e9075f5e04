# ============================================================================
# eco_hooks.tcl  Router commands of the metal-only change
# ============================================================================

# Branches between held wires. The router's antenna cure would add cells,
# which a metal-only change must not, so it is left out; the sign-off's
# antenna check judges the result.
proc hook_route_branches {bottom top drc_file} {
  detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -skip_antennas \
    -output_drc $drc_file -verbose 1
}
