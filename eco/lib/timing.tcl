# ============================================================================
# timing.tcl  Worst slack and paths through the change
# ============================================================================

# Setup and hold worst slack of each corner, in ps, in the order given
proc change::corner_slacks {corners} {
  set slacks {}
  foreach corner $corners {
    foreach side {max min} {
      lappend slacks [format %.1f [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] $side]}]]
    }
  }
  return $slacks
}

# Output pins of the new cells and of the spares taken
proc change::changed_pins {} {
  variable cells
  variable spares
  set pins {}
  foreach inst [concat $cells $spares] {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $pins
}

# Worst setup and hold slack of the paths through the change at each
# corner. A corner where no path passes the change is recorded as such,
# since a change whose cells time no path has lost a connection.
proc change::report_changed_paths {corners} {
  set pins [changed_pins]
  if {![llength $pins]} {
    error "change: the change has no output pin to time"
  }
  foreach corner $corners {
    foreach side {max min} {
      set paths [find_timing_paths -through $pins -path_delay $side -sort_by_slack \
                   -group_path_count 1000 -scene $corner]
      if {![llength $paths]} {
        note changed_paths_${corner}_$side "no path"
        continue
      }
      set worst [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]
      note changed_paths_${corner}_$side [format "%d paths, worst %.1f ps" [llength $paths] $worst]
    }
  }
}
