# ============================================================================
# spares.tcl  Spare cells taken from the nearest island
# ============================================================================

# Spares are named spare_<island>_<role>: g00 for grid islands, c1 for the
# slice's control registers and h1 for the top's host registers. Every input
# sits on spare_<island>_lo, which the island's tielo drives, and every
# output is open. The revision ties (spare_rev3_tiehi) belong to no island
# and are not taken here.
namespace eval change {
  variable spare_name {^spare_([gch][0-9]+)_([a-z0-9]+)$}
}

# ----------------------------------------------------------------------------
# Islands
# ----------------------------------------------------------------------------
# Spares by island, each as a list of role and instance. Island patterns
# (h*, g0?) narrow the search.
proc change::spare_islands {{patterns *}} {
  variable spare_name
  set islands {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp $spare_name [plain_name [$inst getName]] -> island role]} continue
    foreach pattern $patterns {
      if {[string match $pattern $island]} {
        dict lappend islands $island $role $inst
        break
      }
    }
  }
  return $islands
}

# A spare is free while every input is on its island's tie net and every
# output is open
proc change::spare_is_free {inst island} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} {
        return 0
      }
    } elseif {$net eq "NULL" || [plain_name [$net getName]] ne "spare_${island}_lo"} {
      return 0
    }
  }
  return 1
}

# A role answers to its own name or to its kind, the role without the letter
# or digit that numbers the copies (nand2 takes nand2a or nand2b, sdf takes
# sdf0 or sdf1)
proc change::role_is {role kind} {
  expr {$role eq $kind || [regexp "^${kind}\[ab01\]$" $role]}
}

proc change::free_spares {{patterns *}} {
  set free {}
  dict for {island members} [spare_islands $patterns] {
    dict set free $island {}
    foreach {role inst} $members {
      if {[spare_is_free $inst $island]} {
        dict lappend free $island $role
      }
    }
  }
  return $free
}

# ----------------------------------------------------------------------------
# Ties
# ----------------------------------------------------------------------------
# The island's tiehi drives spare_<island>_hi once a taken spare needs a 1
proc change::spare_tie_high {island} {
  set inst [find_inst spare_${island}_tiehi]
  set iterm [$inst findITerm H]
  if {[$iterm getNet] ne "NULL"} {
    return [$iterm getNet]
  }
  set net [odb::dbNet_create [ord::get_db_block] spare_${island}_hi]
  connect $inst H $net
  note spare_tie_high [$inst getName]
  return $net
}

proc change::spare_tie_low {island} {
  find_net spare_${island}_lo
}

# ----------------------------------------------------------------------------
# Taking a spare
# ----------------------------------------------------------------------------
# The free spare of a kind nearest to a point, from the islands that match
# the patterns given. Returns the instance and its island.
proc change::nearest_spare {kind x y {patterns *}} {
  set best {}
  set best_distance 1e9
  dict for {island members} [spare_islands $patterns] {
    foreach {role inst} $members {
      if {![role_is $role $kind] || ![spare_is_free $inst $island]} continue
      set gap [distance [centre $inst] [list $x $y]]
      if {$gap < $best_distance} {
        set best [list $inst $island]
        set best_distance $gap
      }
    }
  }
  if {![llength $best]} {
    error "change: no free spare $kind in islands $patterns"
  }
  return $best
}

# Takes the nearest free spare of a kind: each input named in pins leaves the
# tie net for the net given (or for the island's tiehi where the value is 1),
# inputs not named stay tied low, and the output drives a new net. The point
# defaults to the mean of the cells that drive the nets given, clock and scan
# pins left out as for placement. Options:
#   -near {x y}     point to search from, in um
#   -islands list   island patterns, nearest first within them
proc change::take_spare {kind output pins args} {
  variable spares
  variable prefix
  if {[llength $args] % 2 || [llength [lmap key [dict keys $args] { expr {$key in {-near -islands} ? [continue] : $key} }]]} {
    error "change: take_spare options are -near and -islands, not $args"
  }
  if {[[ord::get_db_block] findNet $prefix$output] ne "NULL"} {
    error "change: net $prefix$output exists already"
  }
  set options [dict merge {-near {} -islands *} $args]

  set near [dict get $options -near]
  if {![llength $near]} {
    set points {}
    foreach {pin net} $pins {
      if {$net in {0 1} || $pin in {CLK SE SI} || [net_driver $net] eq "NULL"} continue
      lappend points [driver_location $net]
    }
    if {![llength $points]} {
      error "change: spare $kind for $output needs -near, no input has a driving cell"
    }
    set near [mean $points]
  }
  lassign $near x y
  lassign [nearest_spare $kind $x $y [dict get $options -islands]] inst island

  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
      error "change: [$inst getName] has no input $pin"
    }
  }
  foreach {pin net} $pins {
    if {$net eq "0"} continue
    if {$net eq "1"} {
      set net [spare_tie_high $island]
    }
    connect $inst $pin $net
  }

  set outputs [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
  if {[llength $outputs] != 1} {
    error "change: [$inst getName] has [llength $outputs] outputs"
  }
  connect $inst [[[lindex $outputs 0] getMTerm] getName] [new_net $output]
  lappend spares $inst
  note spare_taken [format "%s for %s, %.1f um from %.1f %.1f" \
                      [$inst getName] [plain_name [[cell_output $inst] getName]] \
                      [distance [centre $inst] $near] $x $y]
  return $inst
}

proc change::taken_spares {} {
  variable spares
  return $spares
}
