# ============================================================================
# views.tcl  Abstract and timing view of the routed slice, one corner
# ============================================================================

source flow/technology.tcl
set results $::env(RESULTS_DIR)
set corner  $::env(CORNER)

# ----------------------------------------------------------------------------
# Design at one corner
# ----------------------------------------------------------------------------
# One corner a session: with several loaded, a view can take the slow
# clock-to-output at the fast corner and hide hold at the top. The
# constraints carry no driving cell, which would be counted into every arc.
foreach lib [concat [cell_libs $corner] $macro_libs] {
  read_liberty $lib
}
read_db $results/final.odb
read_sdc $results/views/views.sdc
set_propagated_clock [all_clocks]
read_spef $results/final.spef

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# The arcs hold the clock tree's insertion delay, so the top clocks each
# slice pin early by that much.
write_timing_model -library_name tfm_slice_[string tolower $corner] -cell_name tfm_slice \
                   $results/views/tfm_slice.$corner.lib
# A fully closed M5 covered the pins too, and the top's wires to them shorted
# with it, so the layers keep their drawn shapes 0.5 um into the slice.
hook_abstract $results/views/tfm_slice.lef 0.5
