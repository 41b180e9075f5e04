# ============================================================================
# cts.tcl  Top clock trees and timing repair at every corner
# ============================================================================

source flow/technology.tcl
source flow/top/corners.tcl
set results $::env(RESULTS_DIR)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
read_top_design $results/placed.odb
read_sdc constraints/tfm_top.func.sdc
source $rc_file
set_dont_use $dont_use_cells
unset_dont_use $hold_cells
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
# core_clk rises from its pin below the middle gap into the channel and
# reaches the eight slice pins and the top's registers. Each slice view
# carries the slice's own insertion delay, which the tree builder balances,
# so the slice pins are clocked early by that much. fabric_clk and pass_clk
# get trees of their own over their registers. Long clock wires are
# estimated on M7, where the trunks run.
set_wire_rc -clock -layer M7

# pass_clk clocks the pass-through stages at the west and east edges only,
# and every path between them crosses the die. Balanced as one tree, the
# west stages waited 540 ps for the east trunk, and each pass input took the
# derate of that whole latency as hold shortfall. Each edge now gets a tree
# of its own: the west one hangs at the pin, and the east one at the end of
# a repeated trunk, so the forward stage is clocked after the data leaves.
set dbu [$block getDefUnits]
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set west_pins {}
set east_pins {}
set east_x 0
set east_y 0
foreach iterm [[$block findNet pass_clk] getITerms] {
  if {[$iterm isOutputSignal]} continue
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  lassign [[$iterm getInst] getLocation] x y
  if {$x < $middle} {
    lappend west_pins $pin
  } else {
    lappend east_pins $pin
    set east_x [expr {$east_x + $x}]
    set east_y [expr {$east_y + $y}]
  }
}
set east_x [expr {$east_x / [llength $east_pins] / double($dbu)}]
set east_y [expr {$east_y / [llength $east_pins] / double($dbu)}]
set pin_box [[lindex [[$block findBTerm pass_clk] getBPins] 0] getBBox]
set pin_x [expr {[$pin_box xMax] / double($dbu) + 2.0}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]

set trunk_cell BUFx12_ASAP7_75t_L
set west_root [insert_buffer -buffer_cell $trunk_cell -load_pins $west_pins -location [list $pin_x $pin_y] \
                 -buffer_name pass_clk_west -net_name pass_clk_west]
set east_root [insert_buffer -buffer_cell $trunk_cell -load_pins $east_pins -location [list $east_x $pin_y] \
                 -buffer_name pass_clk_east -net_name pass_clk_east]

# Trunk repeaters every 100 um along the pin's height
set step 100.0
set load [get_pins [get_full_name $east_root]/A]
for {set x [expr {$east_x - $step}]} {$x > $pin_x + $step / 2} {set x [expr {$x - $step}]} {
  set repeater [insert_buffer -buffer_cell $trunk_cell -load_pins $load -location [list $x $pin_y] \
                  -buffer_name pass_clk_trunk -net_name pass_clk_trunk]
  set load [get_pins [get_full_name $repeater]/A]
}
set_dont_touch [get_cells pass_clk_*]
set pass_nets [lmap root [list $west_root $east_root] { get_full_name [get_nets -of_objects [get_pins [get_full_name $root]/Y]] }]
puts "cts: pass_clk split into [llength $west_pins] west and [llength $east_pins] east sinks"

set tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set max_skew     25
set max_diameter 40
hook_clock_tree $tree_buffers BUFx12_ASAP7_75t_L $max_skew $max_diameter [concat core_clk fabric_clk $pass_nets]
set_propagated_clock [all_clocks]
set ::clock_tree_built 1

# ----------------------------------------------------------------------------
# Scan chains by clock leaf
# ----------------------------------------------------------------------------
source flow/scan_reorder.tcl

# Port budgets count from the mean register arrival, which exists only now
read_sdc constraints/tfm_top.func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
set setup_margin 5
repair_design
repair_timing -setup -setup_margin $setup_margin
hook_hold_repair $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_clock_skew -digits 1
report_checks -path_delay max -digits 1 -fields {slew cap fanout}
report_checks -path_delay min -digits 1 -fields {slew cap fanout}

write_def $results/cts.def
write_db $results/cts.odb

set report [open $results/cts.rpt w]
write_top_figures $report
close $report
report_checks -path_delay max -group_path_count 20 -format end -digits 1 > $results/cts_endpoints.rpt
report_checks -path_delay min -group_path_count 20 -format end -digits 1 >> $results/cts_endpoints.rpt
