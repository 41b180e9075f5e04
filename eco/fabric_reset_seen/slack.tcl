# ============================================================================
# slack.tcl  Slack of the paths that the change touches
# ============================================================================

# Worst slack in ps of the paths through a net or to pins, or "-" for none
proc worst_through {side corner args} {
  set paths [find_timing_paths {*}$args -path_delay $side -sort_by_slack -group_path_count 200 -scene $corner]
  if {![llength $paths]} {
    return "-"
  }
  format %.1f [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]
}

# Whole-layout figures, then each routed net of the change and the clock
# leaf's own registers, setup at SS and TT and hold at every corner
proc write_change_slacks {report route_list} {
  global corners
  foreach corner $corners {
    puts $report [format "%-28s %s setup %.1f hold %.1f" worst $corner \
                    [corner_slack $corner max] [corner_slack $corner min]]
  }
  set block [ord::get_db_block]
  foreach name [split [string trim [read [open $route_list]]] "\n"] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      puts $report [format "%-28s %s absent" net $name]
      continue
    }
    if {[string match clknet_* $name]} {
      set sinks {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
          set inst [[$iterm getInst] getName]
          if {[[$iterm getMTerm] getName] eq "CLK"} {
            lappend sinks $inst
          }
        }
      }
      set captures [get_pins -quiet [lmap inst $sinks { string cat $inst/D }]]
      set launches [get_pins -quiet [lmap inst $sinks { string cat $inst/CLK }]]
      foreach corner $corners {
        puts $report [format "%-28s %s %s sinks %d capture setup %s hold %s launch setup %s hold %s" \
                        leaf $name $corner [llength $sinks] \
                        [worst_through max $corner -to $captures] [worst_through min $corner -to $captures] \
                        [worst_through max $corner -from $launches] [worst_through min $corner -from $launches]]
      }
      continue
    }
    foreach corner $corners {
      puts $report [format "%-28s %s %s setup %s hold %s" net $name $corner \
                      [worst_through max $corner -through [get_nets $name]] \
                      [worst_through min $corner -through [get_nets $name]]]
    }
  }
}
