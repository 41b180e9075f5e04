# ============================================================================
# spares.tcl  Spare-cell islands and revision tie pairs
# ============================================================================

namespace eval spares {
  variable suffix _ASAP7_75t_L

  # Two rows of an island, left to right
  variable rows {
    {tielo TIELOx1 sdf0 SDFHx1 inv0 INVx2 buf0 BUFx2 nand2a NAND2x1 nor2a NOR2x1
     nand3 NAND3x1 aoi22 AOI22x1 ao21 AO21x1 xor2 XOR2x1 and2 AND2x2}
    {tiehi TIEHIx1 sdf1 SDFHx1 inv1 INVx2 buf1 BUFx2 nand2b NAND2x1 nor2b NOR2x1
     nor3 NOR3x1 oai22 OAI22x1 oa21 OA21x2 and4 AND4x1 or2 OR2x2}
  }
  variable row_height 0.27
  variable islands {}
  variable created {}
}

proc spares::um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDefUnits]}]
}

proc spares::dbu {um} {
  return [expr {round($um * [[ord::get_db_block] getDefUnits])}]
}

# Centres of the level's logic cells, spares, taps and fill left out
proc spares::logic_points {} {
  set points {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [string match spare_* [$inst getName]]} continue
    if {[string match *TAP* [$master getName]] || [string match *FILL* [$master getName]] ||
        [string match *DECAP* [$master getName]]} continue
    set box [$inst getBBox]
    lappend points [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
                         [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  return $points
}

# One island centred near (x, y); inputs on the island's TIELO, outputs open
proc spares::island {name x y} {
  variable suffix
  variable rows
  variable row_height
  variable islands
  variable created
  set block [ord::get_db_block]
  set db    [ord::get_db]

  set tie_net [odb::dbNet_create $block spare_${name}_lo]
  set row_y [expr {floor($y / $row_height) * $row_height}]
  set cells {}
  foreach row $rows {
    set width 0.0
    foreach {role cell} $row {
      set width [expr {$width + [um [[$db findMaster $cell$suffix] getWidth]]}]
    }
    set cursor [expr {$x - $width / 2}]
    foreach {role cell} $row {
      set master [$db findMaster $cell$suffix]
      set inst [odb::dbInst_create $block $master spare_${name}_$role]
      $inst setLocation [dbu $cursor] [dbu $row_y]
      $inst setPlacementStatus PLACED
      set cursor [expr {$cursor + [um [$master getWidth]]}]
      lappend cells $inst
    }
    set row_y [expr {$row_y + $row_height}]
  }

  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      if {[$mterm getIoType] eq "INPUT"} {
        $iterm connect $tie_net
      } elseif {[$inst getName] eq "spare_${name}_tielo"} {
        $iterm connect $tie_net
      }
    }
  }
  lappend islands [list $name $x $y]
  lappend created {*}$cells
  return $cells
}

# Grid of NX by NY boxes over the logic; each box that holds at least MINIMUM
# cells gets an island at its cell nearest the box's centroid
proc spares::grid {nx ny minimum} {
  set points [logic_points]
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  set pitch_x [expr {($x1 - $x0) / $nx}]
  set pitch_y [expr {($y1 - $y0) / $ny}]

  set boxes [dict create]
  foreach point $points {
    lassign $point x y
    set i [expr {min($nx - 1, int(($x - $x0) / $pitch_x))}]
    set j [expr {min($ny - 1, int(($y - $y0) / $pitch_y))}]
    dict lappend boxes "$j $i" $point
  }
  set sites {}
  foreach key [lsort -dictionary [dict keys $boxes]] {
    set members [dict get $boxes $key]
    if {[llength $members] < $minimum} continue
    set sum_x 0.0
    set sum_y 0.0
    foreach point $members {
      set sum_x [expr {$sum_x + [lindex $point 0]}]
      set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    set centre_x [expr {$sum_x / [llength $members]}]
    set centre_y [expr {$sum_y / [llength $members]}]
    set best ""
    set best_distance 1e12
    foreach point $members {
      set distance [expr {hypot([lindex $point 0] - $centre_x, [lindex $point 1] - $centre_y)}]
      if {$distance < $best_distance} {
        set best $point
        set best_distance $distance
      }
    }
    lappend sites $best
  }
  puts [format "spares: grid %d x %d at %.1f x %.1f um, %d boxes with logic" \
          $nx $ny $pitch_x $pitch_y [llength $sites]]
  return $sites
}

# Distance of every logic cell to its nearest island, and the farthest one
proc spares::reach {points sites} {
  set distances {}
  set worst 0.0
  set worst_point {}
  foreach point $points {
    lassign $point x y
    set nearest 1e12
    foreach site $sites {
      set distance [expr {hypot($x - [lindex $site 0], $y - [lindex $site 1])}]
      if {$distance < $nearest} {
        set nearest $distance
      }
    }
    lappend distances $nearest
    if {$nearest > $worst} {
      set worst $nearest
      set worst_point $point
    }
  }
  return [list $worst $worst_point $distances]
}

# Grid sites, then islands at the farthest cell until every logic cell is
# within LIMIT um (0 adds none)
# A site added for reach stands half the limit from the farthest cell toward
# the logic's centre, on the nearest cell there, so that it keeps out of the
# rows next to the pins, where the port registers stand
proc spares::place_grid {nx ny minimum limit extra_sites} {
  set points [logic_points]
  set sites [grid $nx $ny $minimum]
  set all [concat $sites $extra_sites]
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  set centre_x [expr {$sum_x / [llength $points]}]
  set centre_y [expr {$sum_y / [llength $points]}]
  if {$limit > 0} {
    while {1} {
      lassign [reach $points $all] worst worst_point
      if {$worst <= $limit} break
      lassign $worst_point x y
      set length [expr {hypot($centre_x - $x, $centre_y - $y)}]
      set share  [expr {min(1.0, 0.5 * $limit / max($length, 1e-3))}]
      set target_x [expr {$x + $share * ($centre_x - $x)}]
      set target_y [expr {$y + $share * ($centre_y - $y)}]
      set site $worst_point
      set nearest 1e12
      foreach point $points {
        set distance [expr {hypot([lindex $point 0] - $target_x, [lindex $point 1] - $target_y)}]
        if {$distance < $nearest} {
          set nearest $distance
          set site $point
        }
      }
      lappend sites $site
      lappend all $site
    }
  }
  lassign [reach $points $all] worst worst_point distances
  set sorted [lsort -real $distances]
  set p95 [lindex $sorted [expr {int(0.95 * [llength $sorted])}]]
  puts [format "spares: %d grid islands, largest distance %.1f um at (%.1f, %.1f), 95%% within %.1f um" \
          [llength $sites] $worst {*}$worst_point $p95]
  set index 0
  foreach site $sites {
    island [format g%02d $index] {*}$site
    incr index
  }
}

# COUNT islands around the registers whose names match PATTERN, set apart by
# SPACING um in x and in y
proc spares::place_at_registers {prefix count pattern spacing} {
  set sum_x 0.0
  set sum_y 0.0
  set registers 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $pattern [$inst getName]] || ![[$inst getMaster] isSequential]} continue
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + [um [expr {([$box xMin] + [$box xMax]) / 2}]]}]
    set sum_y [expr {$sum_y + [um [expr {([$box yMin] + [$box yMax]) / 2}]]}]
    incr registers
  }
  if {$registers == 0} {
    error "spares: no registers match $pattern"
  }
  set centre_x [expr {$sum_x / $registers}]
  set centre_y [expr {$sum_y / $registers}]
  set offsets {{-1 -1} {1 1} {-1 1} {1 -1}}
  set sites {}
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $offsets $index] sign_x sign_y
    lappend sites [list [expr {$centre_x + $sign_x * $spacing / 2}] [expr {$centre_y + $sign_y * $spacing / 2}]]
  }
  puts [format "spares: %d islands at %d registers %s, centre (%.1f, %.1f)" \
          $count $registers $pattern $centre_x $centre_y]
  set index 1
  foreach site $sites {
    island $prefix$index {*}$site
    incr index
  }
  return $sites
}

# Bit of each tie cell in the revision wrapper, read from the synthesised
# netlist, since the flat database keeps only the reader's net names
proc spares::revision_bits {netlist} {
  set stream [open $netlist]
  set text [read $stream]
  close $stream
  set start [string first "module revision" $text]
  if {$start < 0} {
    error "spares: no revision module in $netlist"
  }
  set module [string range $text $start [string first endmodule $text $start]]
  set bits [dict create]
  foreach {- name bit} [regexp -all -inline {TIE(?:HI|LO)x1_ASAP7_75t_L\s+(\S+)\s*\(\s*\.[HL]\(rev\[(\d+)\]\)} $module] {
    dict set bits $name $bit
  }
  return $bits
}

# The opposite tie beside each tie cell of the revision wrapper; both stay
# where they are and out of repair
proc spares::tie_pairs {pattern bits} {
  variable suffix
  variable created
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set pairs 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match $pattern $name]} continue
    set cell [[$inst getMaster] getName]
    if {[string match TIEHI* $cell]} {
      set other TIELO
    } elseif {[string match TIELO* $cell]} {
      set other TIEHI
    } else {
      continue
    }
    set local [lindex [split $name /] end]
    if {![dict exists $bits $local]} {
      error "spares: $name is not a tie of the revision netlist"
    }
    set bit [dict get $bits $local]
    set spare [odb::dbInst_create $block [$db findMaster ${other}x1$suffix] \
                 spare_rev${bit}_[string tolower $other]]
    set box [$inst getBBox]
    $spare setLocation [$box xMax] [$box yMin]
    $spare setPlacementStatus PLACED
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
    lappend created $spare
    puts "spares: revision bit $bit $name ($cell) with [$spare getName]"
    incr pairs
  }
  if {$pairs != [dict size $bits]} {
    error "spares: $pairs revision ties found in the layout, [dict size $bits] in the netlist"
  }
  return $pairs
}

# Gates and ties out of repair; flops stay free so that the tree builder
# passes over them
proc spares::hold {} {
  variable created
  foreach inst $created {
    if {![[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 1
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[string match spare_*_lo [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
  global_connect
}

# After legalising: spares and revision ties held where they are
proc spares::fix {pattern} {
  variable created
  set moved 0.0
  foreach inst $created {
    $inst setPlacementStatus FIRM
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {$pattern ne "" && [string match $pattern [$inst getName]] &&
        [string match TIE* [[$inst getMaster] getName]]} {
      $inst setPlacementStatus FIRM
    }
  }
  puts "spares: [llength $created] spare cells fixed"
}

# Spare table: instance, cell, place, island
proc spares::write_table {file} {
  variable created
  set stream [open $file w]
  puts $stream [format "%-28s %-20s %10s %10s  %s" instance cell x_um y_um island]
  foreach inst [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $created] {
    lassign [$inst getLocation] x y
    set name [$inst getName]
    regexp {^spare_([^_]+)_} $name -> island
    puts $stream [format "%-28s %-20s %10.3f %10.3f  %s" $name [[$inst getMaster] getName] [um $x] [um $y] $island]
  }
  close $stream
}
