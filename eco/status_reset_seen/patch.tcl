# ============================================================================
# patch.tcl  Netlist, placement and routing edits of a small ECO
# ============================================================================

set patch_cells   {}
set patch_touched {}
set patch_prefix  u_host_if/

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------
proc plain_name {name} {
  string map {\\ {}} $name
}

proc index_registers {prefix} {
  global registers
  array unset registers
  foreach inst [[ord::get_db_block] getInsts] {
    set name [plain_name [$inst getName]]
    if {![string match $prefix* $name] || [$inst findITerm CLK] eq "NULL"} continue
    set key [string range $name [string length $prefix] end]
    regsub {\$.*$} $key {} key
    set registers($key) $inst
  }
}

proc register_output {name} {
  global registers
  if {![info exists registers($name)]} {
    error "patch: register $name is not in the layout"
  }
  set net [[$registers($name) findITerm QN] getNet]
  if {$net eq "NULL"} {
    error "patch: register $name has no output net"
  }
  return $net
}

proc is_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The logic net behind a port, past the buffers that repair placed
proc port_source {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  while {[set driver [net_driver $net]] ne "NULL" && [is_buffer [$driver getInst]]} {
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$driver eq "NULL"} {
    error "patch: no logic drives port $port"
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]
}

# The copy of an input port, among its buffer tree, driven nearest to x, y
proc port_copy {port x y} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set best [$bterm getNet]
  set box [$bterm getBBox]
  set best_distance [expr {hypot([$box xMin] / 1000.0 - $x, [$box yMin] / 1000.0 - $y)}]
  set nets [list $best]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![is_buffer $inst]} continue
      set out [[$inst findITerm Y] getNet]
      lassign [centre $inst] cx cy
      set distance [expr {hypot($cx - $x, $cy - $y)}]
      if {$distance < $best_distance} {
        set best $out
        set best_distance $distance
      }
      lappend nets $out
    }
  }
  return $best
}

proc driver_location {net} {
  centre [[net_driver $net] getInst]
}

# ----------------------------------------------------------------------------
# Netlist edits
# ----------------------------------------------------------------------------
proc touch_net {net} {
  global patch_touched
  if {[lsearch -exact $patch_touched $net] < 0} {
    lappend patch_touched $net
  }
}

proc new_net {name} {
  global patch_prefix
  set net [odb::dbNet_create [ord::get_db_block] $patch_prefix$name]
  touch_net $net
  return $net
}

proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "patch: [$inst getName] has no pin $pin"
  }
  $iterm connect $net
  touch_net $net
}

# A cell whose pins join the nets given; its output Y, unless given, gets a
# new net named after the cell.
proc new_cell {name master pins} {
  global patch_cells patch_prefix
  if {![string match */* $name]} {
    set name $patch_prefix$name
  }
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    error "patch: no cell $master"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $cell $name]
  lappend patch_cells $inst
  foreach {pin net} $pins {
    connect_pin $inst $pin $net
  }
  if {[$inst findITerm Y] ne "NULL" && [[$inst findITerm Y] getNet] eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] ${name}_out]
    touch_net $net
    connect_pin $inst Y $net
  }
  return $inst
}

proc cell_output {inst} {
  [$inst findITerm Y] getNet
}

# A gate between a net and all its loads: the net enters on root_pin
proc insert_after {net name master pins root_pin} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {![llength $loads] || [llength [$net getBTerms]]} {
    error "patch: [$net getName] has no loads to move, or drives a port"
  }
  set inst [new_cell $name $master [concat $pins [list $root_pin $net]]]
  set out [cell_output $inst]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $out
  }
  touch_net $net
  return $inst
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Where each new cell would sit: the mean of the drivers of its inputs and
# the loads of its output, new cells included, found by relaxation. Clock,
# scan enable and scan input are left out.
proc anchors {inst positions} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {$net eq "NULL" || $pin in {CLK SE SI} || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal]} {
      set others [list [net_driver $net]]
    } else {
      set others [lmap other [$net getITerms] { expr {[$other isInputSignal] ? $other : [continue]} }]
    }
    foreach other $others {
      if {$other eq "NULL"} continue
      set owner [$other getInst]
      if {[dict exists $positions $owner]} {
        lappend points [dict get $positions $owner]
      } elseif {[$owner getPlacementStatus] ne "NONE" && [$owner getPlacementStatus] ne "UNPLACED"} {
        lappend points [centre $owner]
      }
    }
  }
  return $points
}

proc mean {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

proc new_cell_targets {} {
  global patch_cells
  set positions {}
  set known {}
  foreach inst $patch_cells {
    set points [anchors $inst {}]
    if {[llength $points]} {
      dict set positions $inst [mean $points]
      lappend known [mean $points]
    }
  }
  foreach inst $patch_cells {
    if {![dict exists $positions $inst]} {
      dict set positions $inst [mean $known]
    }
  }
  for {set round 0} {$round < 20} {incr round} {
    foreach inst $patch_cells {
      dict set positions $inst [mean [anchors $inst $positions]]
    }
  }
  return $positions
}

proc target_of {inst} {
  dict get [new_cell_targets] $inst
}

proc is_fill {inst} {
  expr {[lsearch -exact [top_fillers] [[$inst getMaster] getName]] >= 0}
}

# Each new cell takes the run of abutting fill cells in one row that holds
# it nearest to its target: the run is removed, the cell is placed at its
# start, and the rest of the run is filled again. The new cells are then
# legalised with every other cell fixed, which moves none of them when the
# runs were exact.
proc fill_runs_near {fills x y radius} {
  set rows {}
  foreach inst $fills {
    set box [$inst getBBox]
    if {abs([$box yMin] / 1000.0 - $y) > $radius || abs([$box xMin] / 1000.0 - $x) > $radius} continue
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  return $rows
}

proc place_new_cells {record} {
  global patch_cells
  set block [ord::get_db_block]
  set positions [new_cell_targets]

  set fills {}
  foreach inst [$block getInsts] {
    if {[is_fill $inst]} {
      lappend fills $inst
    }
  }

  set removed {}
  foreach inst $patch_cells {
    lassign [dict get $positions $inst] x y
    set width [[$inst getMaster] getWidth]
    set best {}
    set best_cost 1e9
    dict for {row_y runs} [fill_runs_near $fills $x $y 15.0] {
      set runs [lsort -integer -index 0 $runs]
      for {set first 0} {$first < [llength $runs]} {incr first} {
        set run_x [lindex $runs $first 0]
        set end [lindex $runs $first 1]
        set members [list [lindex $runs $first 2]]
        set next [expr {$first + 1}]
        while {$end - $run_x < $width && $next < [llength $runs] && [lindex $runs $next 0] == $end} {
          set end [lindex $runs $next 1]
          lappend members [lindex $runs $next 2]
          incr next
        }
        if {$end - $run_x < $width} continue
        set cost [expr {hypot(($run_x + $width / 2.0) / 1000.0 - $x, $row_y / 1000.0 - $y)}]
        if {$cost < $best_cost} {
          set best_cost $cost
          set best [list $run_x $row_y [[lindex $members 0] getOrient] $members]
        }
      }
    }
    if {![llength $best]} {
      error "patch: no fill run near $x $y holds [$inst getName]"
    }
    lassign $best run_x row_y orient members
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
    puts $record "removed          [lindex $item 0] [lindex $item 1]"
  }

  set held {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $patch_cells $inst] >= 0} continue
    lappend held $inst [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] in {PLACED SUGGESTED}} {
      $inst setPlacementStatus LOCKED
    }
  }
  set placed [lmap inst $patch_cells { $inst getLocation }]
  detailed_placement
  foreach {inst status} $held {
    $inst setPlacementStatus $status
  }

  filler_placement -prefix RS_FILL_ [top_fillers]
  global_connect
  foreach inst $patch_cells location $placed {
    lassign [dict get $positions $inst] x y
    lassign [$inst getLocation] px py
    if {[list $px $py] ne $location} {
      puts $record "moved_by_legaliser [$inst getName]"
    }
    puts $record [format "added            %s %s at %.3f %.3f (target %.1f %.1f)" \
                    [$inst getName] [[$inst getMaster] getName] [expr {$px / 1000.0}] [expr {$py / 1000.0}] $x $y]
  }
  foreach inst [$block getInsts] {
    if {[string match RS_FILL_* [$inst getName]]} {
      puts $record "added_fill       [$inst getName] [[$inst getMaster] getName]"
    }
  }
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
proc chain_heads {report} {
  set heads {}
  set stream [open $report]
  gets $stream
  while {[gets $stream line] >= 0} {
    if {[llength $line] == 5} {
      lappend heads [lindex $line 3]
    }
  }
  close $stream
  return $heads
}

proc nearest_chain_flop {clock x y} {
  global start_chains patch_cells
  set heads [chain_heads $start_chains]
  set best NULL
  set best_distance 1e9
  foreach inst [[ord::get_db_block] getInsts] {
    set si [$inst findITerm SI]
    if {$si eq "NULL" || [$si getNet] eq "NULL" || [lsearch -exact $patch_cells $inst] >= 0} continue
    if {![string match *$clock* [[[$inst findITerm CLK] getNet] getName]]} continue
    if {[lsearch -exact $heads [plain_name [$inst getName]]] >= 0} continue
    lassign [centre $inst] cx cy
    set distance [expr {hypot($cx - $x, $cy - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

# The chain of the clock domain that gained the register is one flop longer
proc write_chain_report {source target domain} {
  set in [open $source]
  set out [open $target w]
  puts $out [gets $in]
  set found 0
  while {[gets $in line] >= 0} {
    if {[llength $line] == 5 && [lindex $line 1] eq $domain} {
      set words $line
      lset words 2 [expr {[lindex $words 2] + 1}]
      set line [format "%-14s %-14s %6d  %s  %s" {*}$words]
      incr found
    }
    puts $out $line
  }
  close $in
  close $out
  if {$found != 1} {
    error "patch: $found chains of $domain in $source"
  }
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
proc destroy_touched_wires {record} {
  global patch_touched
  foreach net $patch_touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts $record "rerouted         [$net getName]"
  }
}

# A wire's length, entry count and box, which rerouting changes
proc wire_signatures {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set box [$wire getBBox]
    dict set signatures [$net getName] [list [$wire getLength] [$wire length] [$wire count] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $signatures
}

# Nets whose wires differ from the start, the touched ones and the
# neighbours that the router moved
proc report_rerouted {record before} {
  global patch_touched
  set touched [lmap net $patch_touched { $net getName }]
  set after [wire_signatures]
  set changed 0
  dict for {name signature} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $signature} continue
    incr changed
    if {[lsearch -exact $touched $name] < 0} {
      puts $record "rerouted_neighbour [plain_name $name]"
    }
  }
  dict for {name signature} $before {
    if {![dict exists $after $name]} {
      incr changed
      puts $record "unrouted_now     [plain_name $name]"
    }
  }
  puts $record "nets_touched     [llength $touched]"
  puts $record "nets_rerouted    $changed"
}

# ----------------------------------------------------------------------------
# Timing of the changed paths
# ----------------------------------------------------------------------------
proc report_patch_paths {record} {
  global patch_cells
  set pins {}
  foreach inst $patch_cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  foreach corner {SS FF TT} {
    foreach side {max min} {
      set paths [find_timing_paths -through $pins -path_delay $side -sort_by_slack -group_path_count 1000 -scene $corner]
      set worst ""
      foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      puts $record [format "patch_paths_%s_%s  %d paths, worst %.1f ps" $corner $side [llength $paths] $worst]
    }
  }
  report_checks -through $pins -path_delay max -scene SS -digits 1 -group_path_count 5
  report_checks -through $pins -path_delay min -scene FF -digits 1 -group_path_count 5
}
