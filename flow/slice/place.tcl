# ============================================================================
# place.tcl  Timing-driven placement of the slice at SS
# ============================================================================

source flow/technology.tcl
set results $::env(RESULTS_DIR)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
foreach lib [concat [cell_libs SS] $macro_libs] {
  read_liberty $lib
}
read_db $results/floorplan.odb
read_sdc constraints/tfm_slice.func.sdc
source $rc_file
set_dont_use $dont_use_cells

# Slice wires stay on M2 to M5; M6 and above belong to the top.
set_routing_layers -signal M2-M5 -clock M2-M5

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
# The free rows are about half filled after the scan swap. A target density
# of 0.72 keeps the logic of each column together and leaves the rest of the
# rows to repair, hold buffers and the clock tree.
set place_density 0.72
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

# ----------------------------------------------------------------------------
# Corner-turn inputs by their pins
# ----------------------------------------------------------------------------
# Each capture register of ct_in_* stands above its own pin, four rows deep
# so that neighbours in a row are four pins apart, and stays there. Placed
# freely they sat far from the pins and late in the tree; a region holding
# every port register overflowed the rows over the pins.
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set row_height 0.27
set turn_registers {}
set index 0
foreach port [get_ports {ct_in_valid ct_in_data[*]}] {
  set pin_x [expr {double([[[$block findBTerm [get_full_name $port]] getBBox] xMin]) / $dbu}]
  foreach pin [get_fanout -from $port -endpoints_only] {
    set inst [$block findInst [get_full_name [$pin instance]]]
    if {$inst eq "NULL" || $inst in $turn_registers} continue
    place_inst -name [$inst getName] -location [list $pin_x [expr {(3 + $index % 4) * $row_height}]]
    lappend turn_registers $inst
    incr index
  }
}
detailed_placement
foreach inst $turn_registers {
  $inst setPlacementStatus FIRM
}
puts "place: [llength $turn_registers] corner-turn input registers by their pins"

# Chains by location, on the first global placement
source flow/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Islands on a 5 x 4 grid over the logic, with more where a cell would stand
# over 28 um from one, and two at the control registers. They come after the
# stitch, so no chain takes a spare flop.
source flow/spares.tcl
set control_sites [spares::place_at_registers c 2 u_ctrl.* 12.0]
spares::place_grid 5 4 50 28.0 $control_sites
spares::hold

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------
# scan_en reaches every scan flop, so it gets its buffer tree here.
estimate_parasitics -placement
repair_design

# ----------------------------------------------------------------------------
# Setup repair and legalisation
# ----------------------------------------------------------------------------
# The margin of 1% of the period is kept for the clock tree and routing.
set setup_margin 7
repair_timing -setup -setup_margin $setup_margin
detailed_placement
spares::fix ""
spares::write_table $results/spares.rpt
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -format end -digits 1
report_checks -path_delay max -digits 1 -fields {slew cap fanout}

# SLVT share of all instances, against the 35% cap
set instances [[ord::get_db_block] getInsts]
set slvt 0
foreach inst $instances {
  if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
    incr slvt
  }
}

# Supply pins left without a net, macros included
set unconnected_supply 0
foreach inst $instances {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type == "POWER" || $type == "GROUND") && [$iterm getNet] == "NULL"} {
      incr unconnected_supply
    }
  }
}

# check_placement above stops the run on any illegal cell or macro
set placement_failures 0

set report [open $results/place.rpt w]
puts $report [format "utilisation_pct  %.1f" [expr {100.0 * [rsz::utilization]}]]
puts $report [format "wns_ps           %.1f" [sta::worst_slack -max]]
puts $report [format "tns_ps           %.1f" [sta::total_negative_slack -max]]
puts $report [format "hold_wns_ps      %.1f" [sta::worst_slack -min]]
puts $report [format "instances        %d" [llength $instances]]
puts $report [format "slvt_pct         %.1f" [expr {100.0 * $slvt / [llength $instances]}]]
puts $report [format "unconnected_supply_pins %d" $unconnected_supply]
puts $report [format "placement_failures      %d" $placement_failures]
close $report
report_checks -path_delay max -group_path_count 20 -format end -digits 1 > $results/place_endpoints.rpt
report_checks -path_delay max -group_path_count 5 -digits 1 -fields {slew cap fanout} > $results/place_paths.rpt

write_def $results/place.def
write_db $results/place.odb
