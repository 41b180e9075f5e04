# ============================================================================
# cts.tcl  Slice clock tree and repair at every corner
# ============================================================================

source flow/technology.tcl
source flow/slice/corners.tcl
set results $::env(RESULTS_DIR)

# ----------------------------------------------------------------------------
# Design at every corner
# ----------------------------------------------------------------------------
read_corners
read_db $results/place.odb
read_sdc constraints/tfm_slice.func.sdc
source $rc_file
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M5 -clock M2-M5

# The platform prices clock wires at 51 ohm/um, and M5, which carries the
# tree's long branches, has 19.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Input buffers
# ----------------------------------------------------------------------------
# Sign-off wants a buffer between each switching input and any gate, and a
# few inputs reach gates directly after placement. Registers count as
# buffered.
set port_buffer BUFx4_ASAP7_75t_L
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {[$port getIoType] ne "INPUT" || [$net getName] in {core_clk scan_en}} continue
  set direct 0
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
      set direct 1
    }
  }
  if {$direct} {
    insert_buffer -buffer_cell $port_buffer -net [$net getName] \
                  -buffer_name input_buffer -net_name input_net
    puts "cts: buffer on input [$port getName]"
  }
}

# ----------------------------------------------------------------------------
# Register tree
# ----------------------------------------------------------------------------
# The memories stay on the tree with the registers. Taps that clocked them
# 50 ps early, as planned, went on upper tree nets far from the memories, and
# the tree then missed setup by 32 ps with 4,900 hold buffers; balanced with
# the registers it met setup with 2,500. Leaf clusters are kept under 14 um
# across: wider ones spanned a macro column, and their routed wires went
# round it with 70 ps of slew.
set tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set max_skew     25
set max_diameter 14
hook_clock_tree $tree_buffers BUFx12_ASAP7_75t_L $max_skew $max_diameter
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Port budgets on the built tree
# ----------------------------------------------------------------------------
# The input and output delays count from the mean register arrival, which
# exists only now, so the constraints are read again.
read_sdc constraints/tfm_slice.func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# Hold is repaired 11 ps past the SDC's uncertainty: sign-off read
# hold 6 ps below these estimates on a trial route, and flat timing at the
# top reads it 4 to 6 ps worse again than the block alone.
set setup_margin 5
set hold_margin  11
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_clock_skew -digits 1
report_clock_latency -digits 1
report_checks -path_delay max -digits 1 -fields {slew cap fanout}
report_checks -path_delay min -digits 1 -fields {slew cap fanout}

set report [open $results/cts.rpt w]
write_stage_figures $report
close $report

report_checks -path_delay max -group_path_count 20 -format end -digits 1 > $results/cts_endpoints.rpt
report_checks -path_delay min -group_path_count 20 -format end -digits 1 >> $results/cts_endpoints.rpt

write_def $results/cts.def
write_db $results/cts.odb
