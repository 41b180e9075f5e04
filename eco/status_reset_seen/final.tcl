# ============================================================================
# final.tcl  Final database, netlist and parasitics after the ECO
# ============================================================================

source flow/technology.tcl
source flow/top/corners.tcl
set results $::env(RESULTS_DIR)

read_top_design $results/patch.odb
read_sdc constraints/tfm_top.func.sdc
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
hook_extract $platform_dir/rcx_patterns.rules
write_spef $results/final.spef
write_sdc $results/final.sdc
