# ============================================================================
# cts.tcl  Slice clock tree, macro clock taps and repair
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
set clock_net [[$block findBTerm core_clk] getNet]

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
# Macro clock pins off the tree
# ----------------------------------------------------------------------------
# The tree builder would put the memories on a macro tree of their own,
# clocked well apart from the registers. They are taken off the clock here
# and hung on taps of the register tree once it is built.
set macro_clock_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend macro_clock_pins $iterm
  }
}
foreach iterm $macro_clock_pins {
  $iterm disconnect
}
puts "cts: [llength $macro_clock_pins] macro clock pins taken off $clock_net"

# ----------------------------------------------------------------------------
# Register tree
# ----------------------------------------------------------------------------
set tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set max_skew     25
hook_clock_tree $tree_buffers BUFx12_ASAP7_75t_L $max_skew
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Macro clock taps
# ----------------------------------------------------------------------------
# Each memory gets a buffer of its own near its clock pin, fed from the tree
# net that brings the pin 50 ps (TT) ahead of the mean register leaf. The
# memories then need little hold padding, and their read paths gain that time.
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
set macro_lead 50.0
set tap_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set dbu        [$block getDefUnits]

# Tree nets and the arrival at their drivers, taps left out
proc tree_nets {block buffers} {
  set found {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $buffers [[$inst getMaster] getName]] < 0} continue
    if {[string match clk_macro_tap_* [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} continue
    set pin [get_pins [$inst getName]/Y]
    if {![sta::is_clock $pin]} continue
    set arrival [rise_arrival $pin TT]
    if {$arrival eq ""} continue
    lassign [$inst getLocation] x y
    lappend found [list $net $arrival $x $y]
  }
  return $found
}

# Moves each tap's input to the nearest tree net within 8 ps of its target,
# with the tap's own delay as it now stands.
proc hang_taps {block taps buffers lead} {
  global dbu
  set nets [tree_nets $block $buffers]
  set leaf_mean [mean_clock_arrival core_clk TT]
  foreach tap $taps {
    set name [$tap getName]
    set delay [expr {[rise_arrival [get_pins $name/Y] TT] - [rise_arrival [get_pins $name/A] TT]}]
    set target [expr {$leaf_mean - $lead - $delay}]
    lassign [$tap getLocation] tap_x tap_y
    set best ""
    set best_cost 1e30
    foreach entry $nets {
      lassign $entry net arrival x y
      set miss [expr {abs($arrival - $target)}]
      set distance [expr {(abs($x - $tap_x) + abs($y - $tap_y)) / double($dbu)}]
      set cost [expr {$miss <= 8.0 ? $distance : 1e6 + $miss}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best $entry
      }
    }
    lassign $best net arrival
    set input [$tap findITerm A]
    $tap setDoNotTouch 0
    $input disconnect
    $input connect $net
    $tap setDoNotTouch 1
    puts [format "cts: %s on %s (arrival %.1f ps, tap %.1f ps, leaf mean %.1f ps)" \
            $name [$net getName] $arrival $delay $leaf_mean]
  }
  estimate_parasitics -placement
}

# First on the first tree net, then twice on the measured tap delay
set tap_nets [tree_nets $block $tree_buffers]
set first_net [lindex $tap_nets 0 0]
set taps {}
set tap_index 0
foreach iterm $macro_clock_pins {
  set macro [$iterm getInst]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set name "clk_macro_tap_[incr tap_index]"
  set tap [odb::dbInst_create $block $tap_master $name]
  set tap_net [odb::dbNet_create $block "${name}_net"]
  $tap_net setSigType CLOCK
  set box [$macro getBBox]
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    set tap_x [expr {max(0, [$box xMin] - 3 * $dbu)}]
  } else {
    set tap_x [expr {[$box xMax] + 2 * $dbu}]
  }
  $tap setLocation $tap_x $pin_y
  $tap setPlacementStatus PLACED
  [$tap findITerm A] connect $first_net
  [$tap findITerm Y] connect $tap_net
  $iterm connect $tap_net
  lappend taps $tap
}
global_connect
detailed_placement
estimate_parasitics -placement
hang_taps $block $taps $tree_buffers $macro_lead
hang_taps $block $taps $tree_buffers $macro_lead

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
# Setup repair may retune the tree, so the taps are hung again before hold
# repair. Hold is repaired 11 ps past the SDC's uncertainty: sign-off read
# hold 6 ps below these estimates on a trial route, and flat timing at the
# top reads it 4 to 6 ps worse again than the block alone.
set setup_margin 5
set hold_margin  11
repair_design
repair_timing -setup -setup_margin $setup_margin
hang_taps $block $taps $tree_buffers $macro_lead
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
