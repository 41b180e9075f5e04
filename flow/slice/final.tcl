# ============================================================================
# final.tcl  Slice final database, netlist, parasitics and constraints
# ============================================================================

source flow/technology.tcl
set results $::env(RESULTS_DIR)

foreach lib [concat [cell_libs TT] $macro_libs] {
  read_liberty $lib
}
read_db $results/eco.odb
read_sdc constraints/tfm_slice.func.sdc
set_propagated_clock [all_clocks]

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
# Parasitics and constraints for the hand-off
# ----------------------------------------------------------------------------
# One extraction serves every corner: the rules have a single process model.
hook_extract $platform_dir/rcx_patterns.rules
write_spef $results/final.spef
write_sdc $results/final.sdc
