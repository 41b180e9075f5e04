# ============================================================================
# synth.tcl  Synthesis of one level with gatesyn
# ============================================================================
# Environment: DESIGN, RTL_LIST, SDC_FILE, RESULTS_DIR, BLOCK_LIBS, PLATFORM_DIR,
# THREADS

source flow/technology.tcl

set design  $::env(DESIGN)
set results $::env(RESULTS_DIR)
set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The SS cell views go first, since the first library sets the time unit
# (ps); the macro views are in ns.
read_liberty [cell_libs SS]
read_liberty $macro_libs
foreach lib $::env(BLOCK_LIBS) {
  read_liberty $lib
}
read_lef $tech_lef
read_lef $cell_lefs
read_lef $macro_lefs
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
set sources {}
set list_file [open $::env(RTL_LIST)]
foreach line [split [read $list_file] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line]} {
    lappend sources $line
  }
}
close $list_file
# Units that placement finds by path keep their own module
if {[info exists ::env(KEEP_MODULES)] && $::env(KEEP_MODULES) ne ""} {
  set_keep_hierarchy -in_place {*}$::env(KEEP_MODULES)
}
# Modules held whole, with the ports of the text and nothing passing their
# borders (the revision wrapper), so their constants stay in them
if {[info exists ::env(WHOLE_MODULES)] && $::env(WHOLE_MODULES) ne ""} {
  set_keep_hierarchy -ports {*}$::env(WHOLE_MODULES)
}
read_rtl -top $design {*}$sources

# ----------------------------------------------------------------------------
# Register and clock-gate policy
# ----------------------------------------------------------------------------
# Registers keep the names and the polarity of the source, so the RTL checks
# and the equivalence check pair them; constant and equal registers stay.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros
# With modules held whole, each constant output gets its own tie cell, so
# each revision bit has a tie of its own that a metal-only change can swap.
if {[info exists ::env(WHOLE_MODULES)] && $::env(WHOLE_MODULES) ne ""} {
  set_tie_cells -high $tie_high -low $tie_low -per_port
} else {
  set_tie_cells -high $tie_high -low $tie_low
}

# ----------------------------------------------------------------------------
# Constraints and synthesis
# ----------------------------------------------------------------------------
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

# Clock gates come only from the clock_gate wrapper instances.
set_clock_gating -off

set_layout_estimate -figures {leak_price 0.25}

# The stages guide the equivalence check and leave the netlist as it is.
synthesize -effort medium -stages $results/stages

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
report_results
report_results > $results/synth_results.rpt
report_cell_usage -flat > $results/synth_cells.rpt
report_design_area > $results/synth_area.rpt
report_checks -path_count 20 > $results/synth_paths.rpt
write_netlist $results/synth.v
