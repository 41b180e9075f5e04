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
# Register tree
# ----------------------------------------------------------------------------
# Leaf clusters are kept under 14 um across: wider ones spanned a macro
# column, and their routed wires went round it with 70 ps of slew.
set tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set max_skew     25
set max_diameter 14
hook_clock_tree $tree_buffers BUFx12_ASAP7_75t_L $max_skew $max_diameter
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Ungated memories
# ----------------------------------------------------------------------------
# Each memory clock pin is traced back through the tree to core_clk. A
# memory reached through a clock gate stays where the tree put it, behind
# its gate, and the others get an early branch.
set early_memories {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]} {
      lappend pins $iterm
    }
  }
  set gated 0
  foreach iterm $pins {
    set net [$iterm getNet]
    while {[$net getName] ne "core_clk"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        error "cts: clock of [$inst getName] does not come from core_clk"
      }
      set cell [[[$driver getInst] getMaster] getName]
      if {[string match ICG* $cell]} {
        set gated 1
        set net [[[$driver getInst] findITerm CLK] getNet]
      } elseif {[string match BUF* $cell]} {
        set net [[[$driver getInst] findITerm A] getNet]
      } else {
        error "cts: clock of [$inst getName] passes $cell"
      }
    }
  }
  if {$gated} {
    puts "cts: [$inst getName] is clocked behind a gate and stays on the tree"
    continue
  }
  lappend early_memories [list $inst $pins]
}

# ----------------------------------------------------------------------------
# Early memory branches
# ----------------------------------------------------------------------------
# Each memory is clocked about 50 ps ahead of the registers that feed it, at
# TT, so that the clock rather than hold buffers pays its 50 ps hold. Its
# branch is a feed buffer beside the driver of an ungated tree net and a
# driver beside the memory's clock pin, on the side the pins face. The feed
# keeps the long wire off the tree, and the driver keeps the pin's slew near
# the registers'. The walk stops at clock gates, so no branch comes from a
# gated subtree.
set dbu          [$block getDefUnits]
set branch_cell  BUFx12_ASAP7_75t_L
set feed_cell    BUFx8_ASAP7_75t_L
set target_lead  50.0
set reach        80.0
set attempts     8
set feeds_a_net  2

# Each driver stands under an M5 strap pair. Beside a macro the rails begin
# at the macro's edge and take their supply from the first strap on the
# logic side, and a driver at the edge drew its clock current along 3.2 um
# of rail: the slice's worst drop in sign-off (1.016% of VDD).
set driver_width [expr {[[[ord::get_db] findMaster $branch_cell] getWidth] / double($dbu)}]
set strap_centres {}
foreach swire [[$block findNet VDD] getSWires] {
  foreach wire [$swire getWires] {
    if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M5"} continue
    lappend strap_centres [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
  }
}
set strap_centres [lsort -real -unique $strap_centres]
if {![llength $strap_centres]} {
  error "cts: no M5 straps on VDD"
}

# Lower-left x of a driver for a pin at x whose logic lies on the side given
# (+1 right, -1 left): the nearest strap at least 0.5 um clear of the pin.
proc driver_x {x side} {
  global strap_centres driver_width
  set best ""
  foreach centre $strap_centres {
    set left [expr {$centre - $driver_width / 2.0}]
    if {$side > 0 && $left < $x + 0.5} continue
    if {$side < 0 && $left + $driver_width > $x - 0.5} continue
    if {$best eq "" || abs($left - $x) < abs($best - $x)} {
      set best $left
    }
  }
  if {$best eq "" || abs($best - $x) > 8.0} {
    error "cts: no M5 strap within 8 um of a memory clock pin at x $x"
  }
  return $best
}

proc center {object} {
  global dbu
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc gap {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Register arrivals, without the memories that the sink list keeps
proc register_arrivals {corner} {
  set kept {}
  dict for {pin time} [dict get [::clock_arrival::sinks core_clk] $corner] {
    if {![[[ord::get_db] findMaster [get_property [$pin instance] ref_name]] isBlock]} {
      dict set kept [get_full_name $pin] $time
    }
  }
  return $kept
}

# Each ungated memory leaves its leaf net, and tree buffers left without
# loads are removed. The tree is built with the memories on it, because
# without them the builder made it one level deeper.
set removed 0
foreach memory $early_memories {
  foreach iterm [lindex $memory 1] {
    set net [$iterm getNet]
    $iterm disconnect
    while {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      set driver [[lindex [$net getITerms] 0] getInst]
      if {![string match BUF* [[$driver getMaster] getName]]} break
      set upstream [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      incr removed
      set net $upstream
    }
  }
}
puts "cts: [llength $early_memories] memories off the tree, $removed tree buffers removed"
estimate_parasitics -placement

# Ungated tree nets with the places of their drivers
set tree_nets {}
set queue [list [$block findNet core_clk]]
while {[llength $queue]} {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set branch [[$inst findITerm Y] getNet]
    lappend tree_nets [list $branch [$inst getName]/Y [center $inst]]
    lappend queue $branch
  }
}

# Mean arrival of the registers that feed each memory
set register_times [register_arrivals TT]
set register_mean  [::clock_arrival::mean $register_times]
set branches {}
foreach memory $early_memories {
  lassign $memory inst pins
  set inputs {}
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
    if {![regexp {/[rw]?clk$} [get_full_name $pin]]} {
      lappend inputs $pin
    }
  }
  set times {}
  foreach start [get_fanin -to $inputs -startpoints_only] {
    set name [get_full_name $start]
    if {[dict exists $register_times $name]} {
      lappend times [dict get $register_times $name]
    }
  }
  set local_mean [expr {[llength $times] ? [tcl::mathop::+ {*}$times] / [llength $times] : $register_mean}]
  lappend branches [dict create inst $inst pins $pins place [center [lindex $pins 0]] \
                      local_mean $local_mean launches [llength $times]]
}

proc memory_arrival {branch corner} {
  rise_arrival [get_pins [pin_name [lindex [dict get $branch pins] 0]]] $corner
}

# Drivers of tree nets within reach, with their arrival
proc anchors {place} {
  global tree_nets reach
  set found {}
  foreach entry $tree_nets {
    lassign $entry net pin spot
    set distance [gap $spot $place]
    if {$distance <= $reach} {
      lappend found [list $net $distance $spot [rise_arrival [get_pins $pin] TT]]
    }
  }
  if {![llength $found]} {
    error "cts: no tree net within $reach um of $place"
  }
  return $found
}

# Nets are tried in the order of a rough delay estimate, corrected by each
# timed try. Of the tries, the one nearest the target lead is kept, with
# 1.5 ps counted for each 10 um of branch, and a tree net takes at most two
# feeds, since each slows the registers behind it.
set feed_count [dict create]
set index 0
foreach branch $branches {
  set name   [[dict get $branch inst] getName]
  set wanted [expr {[dict get $branch local_mean] - $target_lead}]
  lassign [dict get $branch place] x y
  set candidates [anchors [dict get $branch place]]
  foreach iterm [dict get $branch pins] {
    $iterm connect [lindex $candidates 0 0]
  }
  set side   [expr {$x > [lindex [center [dict get $branch inst]] 0] ? 1 : -1}]
  set loads  [lmap iterm [dict get $branch pins] { get_pins [pin_name $iterm] }]
  set driver [$block findInst [get_full_name [insert_buffer -buffer_cell $branch_cell -load_pins $loads \
               -location [list [driver_x $x $side] $y] -buffer_name memory_clock_driver -net_name memory_clock]]]
  set feed   [$block findInst [get_full_name [insert_buffer -buffer_cell $feed_cell \
               -load_pins [get_pins [$driver getName]/A] -location [lindex $candidates 0 2] \
               -buffer_name memory_clock_feed -net_name memory_clock_feed]]]
  set input  [$feed findITerm A]

  set correction 0.0
  set tried {}
  set best {}
  for {set attempt 0} {$attempt < $attempts} {incr attempt} {
    set pick ""
    foreach candidate $candidates {
      lassign $candidate net distance spot time
      set net_name [$net getName]
      if {$net_name in $tried || [dict exists $feed_count $net_name] && [dict get $feed_count $net_name] >= $feeds_a_net} {
        continue
      }
      set miss [expr {abs($time + 50.0 + 0.35 * $distance + $correction - $wanted) + 0.1 * $distance}]
      if {$pick eq "" || $miss < $pick_miss} {
        set pick_miss $miss
        set pick $candidate
      }
    }
    if {$pick eq ""} break
    lassign $pick net distance spot time
    lappend tried [$net getName]
    $input disconnect
    $input connect $net
    place_inst -name [$feed getName] -location $spot
    estimate_parasitics -placement

    set arrival    [memory_arrival $branch TT]
    set lead       [expr {[dict get $branch local_mean] - $arrival}]
    set correction [expr {$arrival - $time - 50.0 - 0.35 * $distance}]
    puts [format "cts: %s from %s, %.1f um, lead %.1f ps" $name [$net getName] $distance $lead]
    set score [expr {abs($lead - $target_lead) + 0.15 * $distance}]
    if {$best eq "" || $score < [lindex $best 3]} {
      set best [list $lead $net $spot $score]
    }
    if {abs($lead - $target_lead) <= 4.0} break
  }
  lassign $best lead net spot
  dict incr feed_count [$net getName]
  $input disconnect
  $input connect $net
  place_inst -name [$feed getName] -location $spot
  set_dont_touch [list [$feed getName] [$driver getName]]
  dict set branch feed $feed
  lset branches $index $branch
  incr index
}
estimate_parasitics -placement

# Leads against the registers that feed each memory and against all
proc report_branches {label} {
  global branches
  set means [dict create]
  foreach corner {TT FF SS} {
    dict set means $corner [::clock_arrival::mean [register_arrivals $corner]]
  }
  foreach branch $branches {
    set feed [dict get $branch feed]
    puts [format "cts: %-8s %-48s from %-26s lead TT %5.1f local %5.1f mean, FF %5.1f, SS %5.1f" $label \
            [[dict get $branch inst] getName] [[[$feed findITerm A] getNet] getName] \
            [expr {[dict get $branch local_mean] - [memory_arrival $branch TT]}] \
            [expr {[dict get $means TT] - [memory_arrival $branch TT]}] \
            [expr {[dict get $means FF] - [memory_arrival $branch FF]}] \
            [expr {[dict get $means SS] - [memory_arrival $branch SS]}]]
  }
}
report_branches built

# ----------------------------------------------------------------------------
# Scan chains by clock leaf
# ----------------------------------------------------------------------------
source flow/scan_reorder.tcl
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
# Input buffers
# ----------------------------------------------------------------------------
# Sign-off wants a buffer between each switching input and any cell,
# registers included. Hold repair pads most inputs with buffers at the port,
# so only the inputs that still drive other cells get one, after it, and
# setup is repaired again for their delay.
proc buffer_inputs {} {
  set block [ord::get_db_block]
  set buffers {}
  foreach port [$block getBTerms] {
    set net [$port getNet]
    if {[$port getIoType] ne "INPUT" || [$net getName] in {core_clk scan_en}} continue
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
      set master [[[lindex $loads 0] getInst] getMaster]
      if {[get_property [lindex [get_lib_cells */[$master getName]] 0] is_buffer]} continue
    }
    lappend buffers [get_full_name [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$net getName] \
                                     -buffer_name input_buffer -net_name input_net]]
  }
  if {[llength $buffers]} {
    set_dont_touch [get_cells $buffers]
  }
  puts "cts: [llength $buffers] inputs buffered"
}

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
set setup_margin 5
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
buffer_inputs
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_branches repaired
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
