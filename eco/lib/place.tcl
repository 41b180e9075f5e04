# ============================================================================
# place.tcl  New cells placed in fill beside their pins
# ============================================================================

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
# Points that pull a new cell: the drivers of its inputs and the loads of
# its output, at their places or, for new cells, at the positions given.
# Clock, scan enable and scan input are left out, since their nets reach
# every corner of the unit.
proc change::anchors {inst positions} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {$net eq "NULL" || $pin in {CLK SE SI} || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal]} {
      set others [list [net_driver $net]]
    } else {
      set others [net_loads $net]
    }
    foreach other $others {
      if {$other eq "NULL"} continue
      set owner [$other getInst]
      if {[dict exists $positions $owner]} {
        lappend points [dict get $positions $owner]
      } elseif {[$owner getPlacementStatus] ni {NONE UNPLACED}} {
        lappend points [centre $owner]
      }
    }
  }
  return $points
}

proc change::mean {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

# Each new cell starts at the mean of its placed anchors, or of every start
# found where it has none, and 20 rounds of relaxation settle cells that
# pull on each other.
proc change::new_cell_targets {} {
  variable cells
  set positions {}
  set known {}
  foreach inst $cells {
    set points [anchors $inst {}]
    if {[llength $points]} {
      dict set positions $inst [mean $points]
      lappend known [mean $points]
    }
  }
  if {[llength $cells] && ![llength $known]} {
    error "change: no new cell has a placed driver or load"
  }
  foreach inst $cells {
    if {![dict exists $positions $inst]} {
      dict set positions $inst [mean $known]
    }
  }
  for {set round 0} {$round < 20} {incr round} {
    foreach inst $cells {
      dict set positions $inst [mean [anchors $inst $positions]]
    }
  }
  return $positions
}

proc change::target_of {inst} {
  dict get [new_cell_targets] $inst
}

# ----------------------------------------------------------------------------
# Fill runs
# ----------------------------------------------------------------------------
# Fill cells within a square around a point, grouped by row: row y, then
# x start, x end and instance, in database units
proc change::fill_rows_near {fills x y radius} {
  set rows {}
  foreach inst $fills {
    set box [$inst getBBox]
    if {abs([microns [$box yMin]] - $y) > $radius || abs([microns [$box xMin]] - $x) > $radius} continue
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  return $rows
}

# The run of abutting fill in one row, wide enough for the width given,
# whose centre lies nearest to a point. Returns x, row y, orientation and
# the fill cells of the run.
proc change::nearest_fill_run {fills x y width radius} {
  set best {}
  set best_cost 1e9
  dict for {row_y runs} [fill_rows_near $fills $x $y $radius] {
    set runs [lsort -integer -index 0 $runs]
    for {set first 0} {$first < [llength $runs]} {incr first} {
      lassign [lindex $runs $first] run_x end fill
      set members [list $fill]
      set next [expr {$first + 1}]
      while {$end - $run_x < $width && $next < [llength $runs] && [lindex $runs $next 0] == $end} {
        set end [lindex $runs $next 1]
        lappend members [lindex $runs $next 2]
        incr next
      }
      if {$end - $run_x < $width} continue
      set cost [distance [list [microns [expr {$run_x + $width / 2.0}]] [microns $row_y]] [list $x $y]]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $run_x $row_y [[lindex $members 0] getOrient] $members]
      }
    }
  }
  return $best
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Each new cell takes the fill run nearest to its target, the run is
# removed and the cell is placed at its start. The new cells are then
# legalised with every other cell locked, which moves none of them when the
# runs were exact, and the gaps are filled again under fill_prefix. Returns
# the number of new cells that the legaliser moved.
proc change::place_new_cells {fillers fill_prefix {radius 15.0}} {
  variable cells
  if {![llength $cells]} {
    return 0
  }
  set block [ord::get_db_block]
  set positions [new_cell_targets]

  set fills {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fillers} {
      lappend fills $inst
    }
  }

  set removed {}
  foreach inst $cells {
    lassign [dict get $positions $inst] x y
    set run [nearest_fill_run $fills $x $y [[$inst getMaster] getWidth] $radius]
    if {![llength $run]} {
      error "change: no fill run within $radius um of $x $y holds [$inst getName]"
    }
    lassign $run run_x row_y orient members
    foreach fill $members {
      lappend removed [list [$fill getName] [[$fill getMaster] getName]]
      set fills [lsearch -all -inline -not -exact $fills $fill]
      odb::dbInst_destroy $fill
    }
    $inst setOrient $orient
    $inst setLocation $run_x $row_y
    $inst setPlacementStatus PLACED
  }
  foreach item [lsort -index 0 $removed] {
    note removed {*}$item
  }

  # Legalise with the start locked
  set held {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $cells $inst] >= 0} continue
    lappend held $inst [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] in {PLACED SUGGESTED}} {
      $inst setPlacementStatus LOCKED
    }
  }
  set placed [lmap inst $cells { $inst getLocation }]
  detailed_placement
  foreach {inst status} $held {
    $inst setPlacementStatus $status
  }

  filler_placement -prefix $fill_prefix $fillers
  global_connect

  # Record
  set moved 0
  foreach inst $cells location $placed {
    lassign [dict get $positions $inst] x y
    lassign [$inst getLocation] px py
    if {[list $px $py] ne $location} {
      note moved_by_legaliser [$inst getName]
      incr moved
    }
    note added [format "%s %s at %.3f %.3f (target %.1f %.1f)" \
                  [$inst getName] [[$inst getMaster] getName] [microns $px] [microns $py] $x $y]
  }
  foreach inst [$block getInsts] {
    if {[string match $fill_prefix* [$inst getName]]} {
      note added_fill [$inst getName] [[$inst getMaster] getName]
    }
  }
  return $moved
}
